module mf_fft_control #(
  parameter int LATENCY = 25
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic       scan_en,
  input  logic       in_start,
  input  logic       in_block_valid,
  output logic       stage1_rotate,
  output logic       swap8_select,
  output logic [3:0] early_phase,
  output logic       swap4_select,
  output logic       stage3_rotate,
  output logic       swap2_select,
  output logic [1:0] late_phase,
  output logic       out_start,
  output logic       out_block_valid
);

  logic             gated_clk;
  logic [LATENCY:1] start_q;
  logic [LATENCY:1] block_valid_q;
  logic [3:0]       phase0;
  logic [3:0]       phase1_q;
  logic [3:0]       phase9_q;
  logic [2:0]       phase12_q;
  logic [1:0]       phase16_q;
  logic             phase17_q;
  logic [1:0]       phase20_q;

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

  // a block starts 16 enabled cycles after the one ahead of it, or 24 or more.
  // A start in between would mix both blocks in the first commutator.
  always_ff @(posedge gated_clk) begin
    if (!reset && enable && in_start) begin
      assert (start_q[15:1] == '0 && start_q[23:17] == '0);
    end
  end

  // phaseN is the time slot of the word N cycles behind the input, kept only as wide
  // as its users need. Each counter restarts from its own delayed start, so a block
  // that follows a gap never disturbs the block still draining ahead of it.
  assign phase0 = in_start ? 4'd0 : phase1_q + 4'd1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase1_q <= '0;
      phase9_q <= '0;
      phase12_q <= '0;
      phase16_q <= '0;
      phase17_q <= '0;
      phase20_q <= '0;
    end else begin
      phase1_q <= phase0;
      phase9_q <= start_q[8] ? 4'd0 : phase9_q + 4'd1;
      phase12_q <= start_q[11] ? 3'd0 : phase12_q + 3'd1;
      phase16_q <= start_q[15] ? 2'd0 : phase16_q + 2'd1;
      phase17_q <= phase16_q[1];
      phase20_q <= start_q[19] ? 2'd0 : phase20_q + 2'd1;
    end
  end

  assign stage1_rotate = phase0[3];
  assign swap8_select = phase1_q[3];
  assign early_phase = phase9_q;
  assign swap4_select = phase12_q[2];
  assign stage3_rotate = phase16_q[1];
  assign swap2_select = phase17_q;
  assign late_phase = phase20_q;

  assign out_start = start_q[LATENCY];
  assign out_block_valid = block_valid_q[LATENCY];

endmodule
