module mf_band_weight (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        boundary,
  input  logic [4:1]  stage_active,
  input  logic [23:0] bin,
  input  logic [11:0] gain,
  input  logic [23:0] tap,
  output logic [23:0] weighted
);

  function automatic logic [11:0] saturate12(logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'h7ff;
    end
    if (value < -16'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  logic [4:1] stage_clk;

  for (genvar k = 1; k <= 4; k++) begin : g_stage
    mf_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (enable & stage_active[k] | reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[k])
    );
  end

  // gain of the block, one copy per product to keep the fanout of the gain bits low
  logic        gain_clk;
  logic [11:0] gain_re_q;
  logic [11:0] gain_im_q;

  mf_clock_gate u_gain_gate (
    .clk        (clk),
    .enable     (enable & boundary | reset),
    .test_enable(scan_en),
    .gated_clk  (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (reset) begin
      gain_re_q <= 12'h100;
      gain_im_q <= 12'h100;
    end else begin
      gain_re_q <= gain;
      gain_im_q <= gain;
    end
  end

  // gain products
  logic signed [23:0] gain_product_re_q;
  logic signed [23:0] gain_product_im_q;

  always_ff @(posedge stage_clk[1]) begin
    gain_product_re_q <= signed'(bin[11:0]) * signed'({1'b0, gain_re_q});
    gain_product_im_q <= signed'(bin[23:12]) * signed'({1'b0, gain_im_q});
  end

  // gain rounding
  logic signed [15:0] gain_rounded_re;
  logic signed [15:0] gain_rounded_im;
  logic signed [11:0] scaled_re_q;
  logic signed [11:0] scaled_im_q;

  assign gain_rounded_re = 16'((gain_product_re_q + 24'sd128) >>> 8);
  assign gain_rounded_im = 16'((gain_product_im_q + 24'sd128) >>> 8);

  always_ff @(posedge stage_clk[2]) begin
    scaled_re_q <= saturate12(gain_rounded_re);
    scaled_im_q <= saturate12(gain_rounded_im);
  end

  // tap products
  logic signed [11:0] tap_re;
  logic signed [11:0] tap_im;
  logic signed [23:0] product_rr_q;
  logic signed [23:0] product_ii_q;
  logic signed [23:0] product_ri_q;
  logic signed [23:0] product_ir_q;

  assign tap_re = tap[11:0];
  assign tap_im = tap[23:12];

  always_ff @(posedge stage_clk[3]) begin
    product_rr_q <= scaled_re_q * tap_re;
    product_ii_q <= scaled_im_q * tap_im;
    product_ri_q <= scaled_re_q * tap_im;
    product_ir_q <= scaled_im_q * tap_re;
  end

  // tap sums and rounding
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [15:0] tap_rounded_re;
  logic signed [15:0] tap_rounded_im;
  logic [11:0]        weighted_re_q;
  logic [11:0]        weighted_im_q;

  assign sum_re = 25'(product_rr_q) - 25'(product_ii_q) + 25'sd512;
  assign sum_im = 25'(product_ri_q) + 25'(product_ir_q) + 25'sd512;
  assign tap_rounded_re = 16'(sum_re >>> 10);
  assign tap_rounded_im = 16'(sum_im >>> 10);

  always_ff @(posedge stage_clk[4]) begin
    weighted_re_q <= saturate12(tap_rounded_re);
    weighted_im_q <= saturate12(tap_rounded_im);
  end

  assign weighted = {weighted_im_q, weighted_re_q};

endmodule
