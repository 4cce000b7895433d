module mf_fft_multiplier #(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [23:0] in_data,
  input  logic [23:0] twiddle,
  input  logic        unit,
  output logic [23:0] out_data
);

  logic        gated_clk;
  logic [23:0] real_real_q;
  logic [23:0] imag_imag_q;
  logic [23:0] real_imag_q;
  logic [23:0] imag_real_q;
  logic        unit_q;
  logic [24:0] product_re;
  logic [24:0] product_im;
  logic [11:0] result_re;
  logic [11:0] result_im;
  logic [23:0] out_q;

  function automatic logic [23:0] multiply(input logic [11:0] a, input logic [11:0] b);
    logic signed [11:0] signed_a;
    logic signed [11:0] signed_b;
    logic signed [23:0] product;
    signed_a = a;
    signed_b = b;
    product = signed_a * signed_b;
    return product;
  endfunction

  // rshift by 11, then saturate to 12 bits
  function automatic logic [11:0] round_product(input logic [24:0] product);
    logic [13:0] rounded;
    rounded = 14'((product + 25'd1024) >> 11);
    if (rounded[13:11] != {3{rounded[13]}}) begin
      return rounded[13] ? 12'h800 : 12'h7FF;
    end
    return rounded[11:0];
  endfunction

  mf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // products
  always_ff @(posedge gated_clk) begin
    real_real_q <= multiply(in_data[11:0], twiddle[11:0]);
    imag_imag_q <= multiply(in_data[23:12], twiddle[23:12]);
    real_imag_q <= multiply(in_data[11:0], twiddle[23:12]);
    imag_real_q <= multiply(in_data[23:12], twiddle[11:0]);
    unit_q <= unit;
  end

  // inverse multiplies by the conjugate twiddle
  always_comb begin
    if (INVERSE) begin
      product_re = {real_real_q[23], real_real_q} + {imag_imag_q[23], imag_imag_q};
      product_im = {imag_real_q[23], imag_real_q} - {real_imag_q[23], real_imag_q};
    end else begin
      product_re = {real_real_q[23], real_real_q} - {imag_imag_q[23], imag_imag_q};
      product_im = {real_imag_q[23], real_imag_q} + {imag_real_q[23], imag_real_q};
    end
  end

  // a unit twiddle is 1024, so the input word sits exact in bits 21:10
  assign result_re = unit_q ? product_re[21:10] : round_product(product_re);
  assign result_im = unit_q ? product_im[21:10] : round_product(product_im);

  always_ff @(posedge gated_clk) begin
    out_q <= {result_im, result_re};
  end

  assign out_data = out_q;

endmodule
