module mf_split_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [23:0] operand,
  input  logic [23:0] mirror,
  input  logic [3:0]  index,
  output logic [23:0] bin
);

  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end else if (value < -15'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic signed [11:0] halve(input logic signed [13:0] value);
    logic signed [13:0] rounded;
    rounded = value + 14'sd1;
    return saturate(15'(rounded >>> 1));
  endfunction

  // radix-4 digits {negative, two, one} of a 13-bit twiddle, lowest digit first
  function automatic logic [20:0] recode(input logic [12:0] value);
    logic [14:0] bits;
    logic [20:0] digits;
    bits = {value[12], value, 1'b0};
    for (int i = 0; i < 7; i++) begin
      digits[3*i] = bits[2*i+1] ^ bits[2*i];
      digits[3*i+1] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      digits[3*i+2] = bits[2*i+2] & ~(bits[2*i+1] & bits[2*i]);
    end
    return digits;
  endfunction

  logic front_clk;
  logic back_clk;

  mf_clock_gate u_front_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (front_clk)
  );

  mf_clock_gate u_back_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (back_clk)
  );

  // sum and difference with the conjugate mirror bin
  logic signed [11:0] operand_real;
  logic signed [11:0] operand_imag;
  logic signed [11:0] mirror_real;
  logic signed [11:0] mirror_imag;
  logic signed [11:0] sum_real_q;
  logic signed [11:0] sum_imag_q;
  logic signed [11:0] difference_real_q;
  logic signed [11:0] difference_imag_q;
  logic signed [12:0] twiddle_real;
  logic signed [12:0] twiddle_imag;
  logic [20:0]        twiddle_real_q;
  logic [20:0]        twiddle_imag_q;

  assign operand_real = operand[11:0];
  assign operand_imag = operand[23:12];
  assign mirror_real = mirror[11:0];
  assign mirror_imag = mirror[23:12];

  mf_split_twiddle #(
    .LANE(LANE)
  ) u_twiddle (
    .index       (index),
    .twiddle_real(twiddle_real),
    .twiddle_imag(twiddle_imag)
  );

  always_ff @(posedge front_clk) begin
    sum_real_q <= halve(14'(operand_real) + 14'(mirror_real));
    sum_imag_q <= halve(14'(operand_imag) - 14'(mirror_imag));
    difference_real_q <= halve(14'(operand_real) - 14'(mirror_real));
    difference_imag_q <= halve(14'(operand_imag) + 14'(mirror_imag));
    twiddle_real_q <= recode(twiddle_real);
    twiddle_imag_q <= recode(twiddle_imag);
  end

  // twiddle products in carry-save form
  logic [24:0]        real_real_sum;
  logic [24:0]        real_real_carry;
  logic [24:0]        imag_imag_sum;
  logic [24:0]        imag_imag_carry;
  logic [24:0]        real_imag_sum;
  logic [24:0]        real_imag_carry;
  logic [24:0]        imag_real_sum;
  logic [24:0]        imag_real_carry;
  logic signed [11:0] sum_real_d1_q;
  logic signed [11:0] sum_imag_d1_q;
  logic [24:0]        real_real_sum_q;
  logic [24:0]        real_real_carry_q;
  logic [24:0]        imag_imag_sum_q;
  logic [24:0]        imag_imag_carry_q;
  logic [24:0]        real_imag_sum_q;
  logic [24:0]        real_imag_carry_q;
  logic [24:0]        imag_real_sum_q;
  logic [24:0]        imag_real_carry_q;

  mf_split_product u_real_real (
    .multiplicand(difference_real_q),
    .digits      (twiddle_real_q),
    .save_sum    (real_real_sum),
    .save_carry  (real_real_carry)
  );

  mf_split_product u_imag_imag (
    .multiplicand(difference_imag_q),
    .digits      (twiddle_imag_q),
    .save_sum    (imag_imag_sum),
    .save_carry  (imag_imag_carry)
  );

  mf_split_product u_real_imag (
    .multiplicand(difference_real_q),
    .digits      (twiddle_imag_q),
    .save_sum    (real_imag_sum),
    .save_carry  (real_imag_carry)
  );

  mf_split_product u_imag_real (
    .multiplicand(difference_imag_q),
    .digits      (twiddle_real_q),
    .save_sum    (imag_real_sum),
    .save_carry  (imag_real_carry)
  );

  always_ff @(posedge front_clk) begin
    sum_real_d1_q <= sum_real_q;
    sum_imag_d1_q <= sum_imag_q;
    real_real_sum_q <= real_real_sum;
    real_real_carry_q <= real_real_carry;
    imag_imag_sum_q <= imag_imag_sum;
    imag_imag_carry_q <= imag_imag_carry;
    real_imag_sum_q <= real_imag_sum;
    real_imag_carry_q <= real_imag_carry;
    imag_real_sum_q <= imag_real_sum;
    imag_real_carry_q <= imag_real_carry;
  end

  // rotated difference times -j, rounded
  // Its real part is Im(T). Its imaginary part is -round(Re(T)), formed as
  // floor((1023 - 2048 Re(T)) / 2048) and limited to +-2047 in the next stage. The sums are
  // taken modulo 2^25, which holds every product sum.
  logic [13:0]        rotated_imag_scaled;
  logic [13:0]        negated_real_scaled;
  logic signed [11:0] sum_real_d2_q;
  logic signed [11:0] sum_imag_d2_q;
  logic signed [13:0] rotated_imag_scaled_q;
  logic signed [13:0] negated_real_scaled_q;

  assign rotated_imag_scaled = 14'((real_imag_sum_q + real_imag_carry_q + imag_real_sum_q + imag_real_carry_q + 25'd1024) >> 11);
  assign negated_real_scaled = 14'((imag_imag_sum_q + imag_imag_carry_q - real_real_sum_q - real_real_carry_q + 25'd1023) >> 11);

  always_ff @(posedge back_clk) begin
    sum_real_d2_q <= sum_real_d1_q;
    sum_imag_d2_q <= sum_imag_d1_q;
    rotated_imag_scaled_q <= rotated_imag_scaled;
    negated_real_scaled_q <= negated_real_scaled;
  end

  // saturation
  logic signed [11:0] sum_real_d3_q;
  logic signed [11:0] sum_imag_d3_q;
  logic signed [11:0] turned_real_q;
  logic signed [11:0] turned_imag_q;

  always_ff @(posedge back_clk) begin
    sum_real_d3_q <= sum_real_d2_q;
    sum_imag_d3_q <= sum_imag_d2_q;
    turned_real_q <= saturate(15'(rotated_imag_scaled_q));
    if (negated_real_scaled_q < -14'sd2047) begin
      turned_imag_q <= -12'sd2047;
    end else begin
      turned_imag_q <= saturate(15'(negated_real_scaled_q));
    end
  end

  // final halving sum
  logic signed [11:0] bin_real_q;
  logic signed [11:0] bin_imag_q;

  always_ff @(posedge back_clk) begin
    bin_real_q <= halve(14'(sum_real_d3_q) + 14'(turned_real_q));
    bin_imag_q <= halve(14'(sum_imag_d3_q) + 14'(turned_imag_q));
  end

  assign bin = {bin_imag_q, bin_real_q};

endmodule
