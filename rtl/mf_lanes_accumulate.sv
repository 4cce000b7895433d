module mf_lanes_accumulate (
  input  logic               clk,
  input  logic               reset,
  input  logic               enable,
  input  logic               scan_en,
  input  logic               term_load,
  input  logic               sum_load,
  input  logic [3:0]         step,
  input  logic signed [24:0] gradient_re,
  input  logic signed [24:0] gradient_im,
  input  logic [47:0]        accumulator,
  output logic [47:0]        result
);

  // the step term is G << (STEP_OFFSET - step), or G rounded right by step - STEP_OFFSET
  localparam int STEP_OFFSET = 8;
  localparam int WIDE = 25 + STEP_OFFSET + 1;
  localparam logic signed [WIDE-1:0] TERM_MAX = (WIDE'(1) <<< 24) - WIDE'(1);
  localparam logic signed [WIDE-1:0] TERM_MIN = -(WIDE'(1) <<< 24);
  localparam logic signed [25:0] ACCUMULATOR_MAX = 26'sd8388607;
  localparam logic signed [25:0] ACCUMULATOR_MIN = -26'sd8388608;

  logic term_clk;
  logic sum_clk;

  mf_clock_gate u_term_gate (
    .clk        (clk),
    .enable     (enable & term_load | reset),
    .test_enable(scan_en),
    .gated_clk  (term_clk)
  );

  mf_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (enable & sum_load | reset),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  // step term per component
  logic                   shift_right;
  logic [3:0]             left_amount;
  logic [3:0]             right_amount;
  logic signed [WIDE-1:0] left_re;
  logic signed [WIDE-1:0] left_im;
  logic signed [24:0]     halved_re;
  logic signed [24:0]     halved_im;
  logic signed [24:0]     quotient_re;
  logic signed [24:0]     quotient_im;
  logic signed [24:0]     rounded_re;
  logic signed [24:0]     rounded_im;
  logic signed [24:0]     term_re;
  logic signed [24:0]     term_im;
  logic signed [24:0]     term_re_q;
  logic signed [24:0]     term_im_q;

  assign shift_right = 32'(step) > STEP_OFFSET;
  assign left_amount = shift_right ? 4'd0 : 4'(STEP_OFFSET - 32'(step));
  assign right_amount = shift_right ? 4'(32'(step) - STEP_OFFSET - 1) : 4'd0;

  assign left_re = WIDE'(gradient_re) <<< left_amount;
  assign left_im = WIDE'(gradient_im) <<< left_amount;

  // rounding half up: shift by one bit less, then halve and add the bit shifted out
  assign halved_re = gradient_re >>> right_amount;
  assign halved_im = gradient_im >>> right_amount;
  assign quotient_re = halved_re >>> 1;
  assign quotient_im = halved_im >>> 1;
  assign rounded_re = quotient_re + 25'(halved_re[0]);
  assign rounded_im = quotient_im + 25'(halved_im[0]);

  // a term beyond 25 bits saturates the 24-bit sum either way, so it is clamped here
  always_comb begin
    if (shift_right) begin
      term_re = rounded_re;
      term_im = rounded_im;
    end else begin
      if (left_re > TERM_MAX) begin
        term_re = TERM_MAX[24:0];
      end else if (left_re < TERM_MIN) begin
        term_re = TERM_MIN[24:0];
      end else begin
        term_re = left_re[24:0];
      end
      if (left_im > TERM_MAX) begin
        term_im = TERM_MAX[24:0];
      end else if (left_im < TERM_MIN) begin
        term_im = TERM_MIN[24:0];
      end else begin
        term_im = left_im[24:0];
      end
    end
  end

  // the accumulator word is registered beside the term, before the adder
  logic [47:0] accumulator_q;

  always_ff @(posedge term_clk) begin
    term_re_q <= term_re;
    term_im_q <= term_im;
    accumulator_q <= accumulator;
  end

  // saturating accumulate
  logic signed [23:0] accumulator_re;
  logic signed [23:0] accumulator_im;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;
  logic [23:0]        result_re_q;
  logic [23:0]        result_im_q;

  assign accumulator_re = accumulator_q[23:0];
  assign accumulator_im = accumulator_q[47:24];
  assign sum_re = 26'(accumulator_re) + 26'(term_re_q);
  assign sum_im = 26'(accumulator_im) + 26'(term_im_q);

  always_ff @(posedge sum_clk) begin
    if (sum_re > ACCUMULATOR_MAX) begin
      result_re_q <= ACCUMULATOR_MAX[23:0];
    end else if (sum_re < ACCUMULATOR_MIN) begin
      result_re_q <= ACCUMULATOR_MIN[23:0];
    end else begin
      result_re_q <= sum_re[23:0];
    end
    if (sum_im > ACCUMULATOR_MAX) begin
      result_im_q <= ACCUMULATOR_MAX[23:0];
    end else if (sum_im < ACCUMULATOR_MIN) begin
      result_im_q <= ACCUMULATOR_MIN[23:0];
    end else begin
      result_im_q <= sum_im[23:0];
    end
  end

  assign result = {result_im_q, result_re_q};

endmodule
