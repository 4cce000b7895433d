module mf_fft_butterfly #(
  parameter bit INVERSE = 1'b0,
  parameter bit HALVE = 1'b1
) (
  input  logic [23:0] upper,
  input  logic [23:0] lower,
  input  logic        rotate,
  output logic [23:0] sum,
  output logic [23:0] difference
);

  function automatic logic [11:0] saturate(input logic [12:0] value);
    if (value[12] != value[11]) begin
      return value[12] ? 12'h800 : 12'h7FF;
    end
    return value[11:0];
  endfunction

  function automatic logic [11:0] add(input logic [11:0] a, input logic [11:0] b);
    if (HALVE) begin
      // the rounded half sum of two 12-bit words always fits in 12 bits
      return 12'(({{2{a[11]}}, a} + {{2{b[11]}}, b} + 14'd1) >> 1);
    end
    return saturate({a[11], a} + {b[11], b});
  endfunction

  function automatic logic [11:0] subtract(input logic [11:0] a, input logic [11:0] b);
    if (HALVE) begin
      return saturate(13'(({{2{a[11]}}, a} - {{2{b[11]}}, b} + 14'd1) >> 1));
    end
    return saturate({a[11], a} - {b[11], b});
  endfunction

  // a halved difference lies in -2047..2047, so only the full one can saturate here
  function automatic logic [11:0] negate(input logic [11:0] value);
    if (!HALVE && value == 12'h800) begin
      return 12'h7FF;
    end
    return -value;
  endfunction

  logic [11:0] difference_re;
  logic [11:0] difference_im;

  assign sum[11:0] = add(upper[11:0], lower[11:0]);
  assign sum[23:12] = add(upper[23:12], lower[23:12]);

  assign difference_re = subtract(upper[11:0], lower[11:0]);
  assign difference_im = subtract(upper[23:12], lower[23:12]);

  // quarter turn of the difference, by +j when inverse
  always_comb begin
    if (!rotate) begin
      difference = {difference_im, difference_re};
    end else if (INVERSE) begin
      difference = {difference_re, negate(difference_im)};
    end else begin
      difference = {negate(difference_re), difference_im};
    end
  end

endmodule
