module mf_lanes_gradient (
  input  logic               clk,
  input  logic               reset,
  input  logic               enable,
  input  logic               scan_en,
  input  logic               product_load,
  input  logic               sum_load,
  input  logic [23:0]        spectrum,
  input  logic [23:0]        error,
  output logic signed [24:0] gradient_re,
  output logic signed [24:0] gradient_im
);

  logic               product_clk;
  logic               sum_clk;
  logic signed [11:0] spectrum_re;
  logic signed [11:0] spectrum_im;
  logic signed [11:0] error_re;
  logic signed [11:0] error_im;
  logic signed [6:0]  error_re_low;
  logic signed [6:0]  error_im_low;
  logic signed [5:0]  error_re_high;
  logic signed [5:0]  error_im_high;
  logic signed [17:0] real_real_low_q;
  logic signed [17:0] real_real_high_q;
  logic signed [17:0] imag_imag_low_q;
  logic signed [17:0] imag_imag_high_q;
  logic signed [17:0] real_imag_low_q;
  logic signed [17:0] real_imag_high_q;
  logic signed [17:0] imag_real_low_q;
  logic signed [17:0] imag_real_high_q;
  logic signed [24:0] gradient_re_q;
  logic signed [24:0] gradient_im_q;

  mf_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (enable & product_load | reset),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  mf_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (enable & sum_load | reset),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  assign spectrum_re = spectrum[11:0];
  assign spectrum_im = spectrum[23:12];
  assign error_re = error[11:0];
  assign error_im = error[23:12];

  // each error component splits into an unsigned low and a signed high part of six bits
  assign error_re_low = {1'b0, error_re[5:0]};
  assign error_im_low = {1'b0, error_im[5:0]};
  assign error_re_high = error_re[11:6];
  assign error_im_high = error_im[11:6];

  // partial products
  always_ff @(posedge product_clk) begin
    real_real_low_q <= spectrum_re * error_re_low;
    real_real_high_q <= spectrum_re * error_re_high;
    imag_imag_low_q <= spectrum_im * error_im_low;
    imag_imag_high_q <= spectrum_im * error_im_high;
    real_imag_low_q <= spectrum_re * error_im_low;
    real_imag_high_q <= spectrum_re * error_im_high;
    imag_real_low_q <= spectrum_im * error_re_low;
    imag_real_high_q <= spectrum_im * error_re_high;
  end

  // conjugate spectrum times error, full precision
  always_ff @(posedge sum_clk) begin
    gradient_re_q <= (25'(real_real_high_q) <<< 6) + 25'(real_real_low_q)
                   + (25'(imag_imag_high_q) <<< 6) + 25'(imag_imag_low_q);
    gradient_im_q <= (25'(real_imag_high_q) <<< 6) + 25'(real_imag_low_q)
                   - (25'(imag_real_high_q) <<< 6) - 25'(imag_real_low_q);
  end

  assign gradient_re = gradient_re_q;
  assign gradient_im = gradient_im_q;

endmodule
