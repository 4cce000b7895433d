module mf_fft_eighth_turn #(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [23:0] in_data,
  input  logic [1:0]  exponent,
  output logic [23:0] out_data
);

  logic        gated_clk;
  logic [13:0] in_re;
  logic [13:0] in_im;
  logic [13:0] sum;
  logic [13:0] difference;
  logic [13:0] scaled_re;
  logic [13:0] scaled_im;
  logic [13:0] scaled_re_q;
  logic [13:0] scaled_im_q;
  logic        exact_q;
  logic [11:0] result_re;
  logic [11:0] result_im;
  logic [23:0] out_q;

  function automatic logic [11:0] saturate(input logic [13:0] value);
    if (value[13:11] != {3{value[13]}}) begin
      return value[13] ? 12'h800 : 12'h7FF;
    end
    return value[11:0];
  endfunction

  // 1448 = 1024 + 256 + 128 + 32 + 8 is the table entry of cos(pi/4), so every
  // eighth turn is 1448 times a sum or difference, shifted by 11 and rounded
  function automatic logic [11:0] scale(input logic [13:0] value);
    logic [24:0] wide;
    wide = {{11{value[13]}}, value};
    return saturate(14'(((wide << 10) + (wide << 8) + (wide << 7) + (wide << 5) + (wide << 3) + 25'd1024) >> 11));
  endfunction

  mf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  assign in_re = {{2{in_data[11]}}, in_data[11:0]};
  assign in_im = {{2{in_data[23]}}, in_data[23:12]};
  assign sum = in_re + in_im;
  assign difference = INVERSE ? in_re - in_im : in_im - in_re;

  // exponents 1 and 3 are scaled in the second cycle, 0 and 2 are exact
  always_comb begin
    case (exponent)
      2'd1: begin
        scaled_re = INVERSE ? difference : sum;
        scaled_im = INVERSE ? sum : difference;
      end
      2'd2: begin
        scaled_re = INVERSE ? -in_im : in_im;
        scaled_im = INVERSE ? in_re : -in_re;
      end
      2'd3: begin
        scaled_re = INVERSE ? -sum : difference;
        scaled_im = INVERSE ? difference : -sum;
      end
      default: begin
        scaled_re = in_re;
        scaled_im = in_im;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    scaled_re_q <= scaled_re;
    scaled_im_q <= scaled_im;
    exact_q <= ~exponent[0];
  end

  assign result_re = exact_q ? saturate(scaled_re_q) : scale(scaled_re_q);
  assign result_im = exact_q ? saturate(scaled_im_q) : scale(scaled_im_q);

  always_ff @(posedge gated_clk) begin
    out_q <= {result_im, result_re};
  end

  assign out_data = out_q;

endmodule
