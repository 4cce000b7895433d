module mf_fft32_kept_control #(
  parameter int LATENCY = 24
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic       scan_en,
  input  logic       in_start,
  input  logic       in_block_valid,
  output logic [2:0] twiddle_phase,
  output logic       swap4_select,
  output logic       stage3_rotate,
  output logic       swap2_select,
  output logic       swap1_select,
  output logic [1:0] eighth_exponent,
  output logic       out_start,
  output logic       out_block_valid
);

  logic             gated_clk;
  logic [LATENCY:1] start_q;
  logic [LATENCY:1] block_valid_q;
  logic [2:0]       phase;
  logic [2:0]       phase_q;
  logic             swap4_select_q;
  logic             stage3_rotate_q;

  mf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // start and block valid, delayed with the data
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_q <= '0;
      block_valid_q <= '0;
    end else begin
      start_q <= {start_q[LATENCY-1:1], in_start};
      block_valid_q <= {block_valid_q[LATENCY-1:1], in_block_valid};
    end
  end

  // a block starts 16 enabled cycles after the one ahead of it, or 24 or more;
  // a start in between would restart the phase while the block ahead still drains
  always_ff @(posedge gated_clk) begin
    if (!reset && enable && in_start) begin
      assert (start_q[15:1] == '0 && start_q[23:17] == '0);
    end
  end

  // phase_q counts the pairs of the span 8 butterfly, which starts 9 cycles behind the input;
  // every later stage runs a fixed number of cycles behind that butterfly, so all selects
  // are decoded from this one counter modulo 8
  assign phase = start_q[8] ? 3'd0 : phase_q + 3'd1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase_q <= '0;
      swap4_select_q <= 1'b0;
      stage3_rotate_q <= 1'b0;
    end else begin
      phase_q <= phase;
      swap4_select_q <= (phase < 3'd3) | (phase == 3'd7);
      stage3_rotate_q <= phase[1] ^ phase[0];
    end
  end

  assign twiddle_phase = phase_q;
  assign swap4_select = swap4_select_q;
  assign stage3_rotate = stage3_rotate_q;
  assign swap2_select = phase_q[1];
  assign swap1_select = ~phase_q[0];

  // r(q) = 0, 2, 1, 3 for the odd position 2q + 1 of each 8
  assign eighth_exponent = {phase_q[0], phase_q[1]};

  assign out_start = start_q[LATENCY];
  assign out_block_valid = block_valid_q[LATENCY];

endmodule
