module mf_fft64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        in_start,
  input  logic        in_block_valid,
  input  logic [95:0] in_data,
  output logic        out_start,
  output logic        out_block_valid,
  output logic [95:0] out_data
);

  localparam int LATENCY = 25;

  logic        stage1_rotate;
  logic        swap8_select;
  logic [3:0]  early_phase;
  logic        swap4_select;
  logic        stage3_rotate;
  logic        swap2_select;
  logic [1:0]  late_phase;
  logic        gated_clk;
  logic [23:0] lane_in [4];
  logic [23:0] stage1_sum [2];
  logic [23:0] stage1_difference [2];
  logic [23:0] stage1_q [4];
  logic [23:0] swap8_out [4];
  logic [23:0] stage2_sum [2];
  logic [23:0] stage2_difference [2];
  logic [23:0] stage2_q [4];
  logic [23:0] twiddle64 [4];
  logic        unit64 [4];
  logic [23:0] twiddle64_q [4];
  logic        unit64_q [4];
  logic [23:0] product64 [4];
  logic [23:0] swap4_out [4];
  logic [23:0] stage3_sum [2];
  logic [23:0] stage3_difference [2];
  logic [23:0] stage3_q [4];
  logic [23:0] swap2_out [4];
  logic [23:0] stage4_sum [2];
  logic [23:0] stage4_difference [2];
  logic [23:0] stage4_q [4];
  logic [23:0] swap1_out [4];
  logic [23:0] lane0_delay_q [2];
  logic [1:0]  eighth_q;
  logic [23:0] twiddle16 [2];
  logic        unit16 [2];
  logic [23:0] twiddle16_q [2];
  logic        unit16_q [2];
  logic [23:0] product16 [4];
  logic [23:0] stage5_sum [2];
  logic [23:0] stage5_difference [2];
  logic [23:0] stage5_q [4];
  logic [23:0] stage6_sum [2];
  logic [23:0] stage6_difference [2];
  logic [23:0] stage6_q [4];

  // r(q) = 0, 2, 1, 3
  function automatic logic [1:0] quarter_order(input logic [1:0] q);
    return {q[0], q[1]};
  endfunction

  // exponent n * r(q)
  function automatic logic [5:0] exponent(input logic [3:0] n, input logic [1:0] q);
    case (quarter_order(q))
      2'd1: return {2'b00, n};
      2'd2: return {1'b0, n, 1'b0};
      2'd3: return {1'b0, n, 1'b0} + {2'b00, n};
      default: return 6'd0;
    endcase
  endfunction

  mf_fft_control #(
    .LATENCY(LATENCY)
  ) u_control (
    .clk            (clk),
    .reset          (reset),
    .enable         (enable),
    .scan_en        (scan_en),
    .in_start       (in_start),
    .in_block_valid (in_block_valid),
    .stage1_rotate  (stage1_rotate),
    .swap8_select   (swap8_select),
    .early_phase    (early_phase),
    .swap4_select   (swap4_select),
    .stage3_rotate  (stage3_rotate),
    .swap2_select   (swap2_select),
    .late_phase     (late_phase),
    .out_start      (out_start),
    .out_block_valid(out_block_valid)
  );

  mf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // lane q carries address bits {5, 0} = q at the input
  for (genvar q = 0; q < 4; q++) begin : g_lane_in
    assign lane_in[q] = in_data[24*q+23:24*q];
  end

  // stage 1, span 32, quarter turn on addresses 48..63
  for (genvar k = 0; k < 2; k++) begin : g_stage1
    mf_fft_butterfly u_butterfly (
      .upper     (lane_in[k]),
      .lower     (lane_in[k+2]),
      .rotate    (stage1_rotate),
      .sum       (stage1_sum[k]),
      .difference(stage1_difference[k])
    );
  end

  always_ff @(posedge gated_clk) begin
    stage1_q[0] <= stage1_sum[0];
    stage1_q[1] <= stage1_sum[1];
    stage1_q[2] <= stage1_difference[0];
    stage1_q[3] <= stage1_difference[1];
  end

  // address bit 5 to time, bit 4 to lane
  for (genvar k = 0; k < 2; k++) begin : g_swap8
    mf_fft_commutator #(
      .DELAY(8)
    ) u_commutator (
      .clk     (clk),
      .reset   (reset),
      .enable  (enable),
      .scan_en (scan_en),
      .swap    (swap8_select),
      .in_low  (stage1_q[k]),
      .in_high (stage1_q[k+2]),
      .out_low (swap8_out[k]),
      .out_high(swap8_out[k+2])
    );
  end

  // stage 2, span 16
  for (genvar k = 0; k < 2; k++) begin : g_stage2
    mf_fft_butterfly u_butterfly (
      .upper     (swap8_out[k]),
      .lower     (swap8_out[k+2]),
      .rotate    (1'b0),
      .sum       (stage2_sum[k]),
      .difference(stage2_difference[k])
    );
  end

  always_ff @(posedge gated_clk) begin
    stage2_q[0] <= stage2_sum[0];
    stage2_q[1] <= stage2_sum[1];
    stage2_q[2] <= stage2_difference[0];
    stage2_q[3] <= stage2_difference[1];
  end

  // twiddles of the 64-point group, looked up a cycle ahead
  for (genvar q = 0; q < 4; q++) begin : g_twiddle64
    mf_fft_twiddle #(
      .SIZE(64)
    ) u_table (
      .exponent(exponent({early_phase[2:0], 1'(q % 2)}, {early_phase[3], 1'(q / 2)})),
      .twiddle (twiddle64[q]),
      .unit    (unit64[q])
    );

    always_ff @(posedge gated_clk) begin
      twiddle64_q[q] <= twiddle64[q];
      unit64_q[q] <= unit64[q];
    end

    mf_fft_multiplier #(
      .INVERSE(1'b0)
    ) u_multiplier (
      .clk     (clk),
      .reset   (reset),
      .enable  (enable),
      .scan_en (scan_en),
      .in_data (stage2_q[q]),
      .twiddle (twiddle64_q[q]),
      .unit    (unit64_q[q]),
      .out_data(product64[q])
    );
  end

  // address bit 4 to time, bit 3 to lane
  for (genvar k = 0; k < 2; k++) begin : g_swap4
    mf_fft_commutator #(
      .DELAY(4)
    ) u_commutator (
      .clk     (clk),
      .reset   (reset),
      .enable  (enable),
      .scan_en (scan_en),
      .swap    (swap4_select),
      .in_low  (product64[k]),
      .in_high (product64[k+2]),
      .out_low (swap4_out[k]),
      .out_high(swap4_out[k+2])
    );
  end

  // stage 3, span 8, quarter turn on addresses 12..15 of each 16
  for (genvar k = 0; k < 2; k++) begin : g_stage3
    mf_fft_butterfly u_butterfly (
      .upper     (swap4_out[k]),
      .lower     (swap4_out[k+2]),
      .rotate    (stage3_rotate),
      .sum       (stage3_sum[k]),
      .difference(stage3_difference[k])
    );
  end

  always_ff @(posedge gated_clk) begin
    stage3_q[0] <= stage3_sum[0];
    stage3_q[1] <= stage3_sum[1];
    stage3_q[2] <= stage3_difference[0];
    stage3_q[3] <= stage3_difference[1];
  end

  // address bit 3 to time, bit 2 to lane
  for (genvar k = 0; k < 2; k++) begin : g_swap2
    mf_fft_commutator #(
      .DELAY(2)
    ) u_commutator (
      .clk     (clk),
      .reset   (reset),
      .enable  (enable),
      .scan_en (scan_en),
      .swap    (swap2_select),
      .in_low  (stage3_q[k]),
      .in_high (stage3_q[k+2]),
      .out_low (swap2_out[k]),
      .out_high(swap2_out[k+2])
    );
  end

  // stage 4, span 4
  for (genvar k = 0; k < 2; k++) begin : g_stage4
    mf_fft_butterfly u_butterfly (
      .upper     (swap2_out[k]),
      .lower     (swap2_out[k+2]),
      .rotate    (1'b0),
      .sum       (stage4_sum[k]),
      .difference(stage4_difference[k])
    );
  end

  always_ff @(posedge gated_clk) begin
    stage4_q[0] <= stage4_sum[0];
    stage4_q[1] <= stage4_sum[1];
    stage4_q[2] <= stage4_difference[0];
    stage4_q[3] <= stage4_difference[1];
  end

  // address bit 2 to time, bit 1 to lane
  for (genvar k = 0; k < 2; k++) begin : g_swap1
    mf_fft_commutator #(
      .DELAY(1)
    ) u_commutator (
      .clk     (clk),
      .reset   (reset),
      .enable  (enable),
      .scan_en (scan_en),
      .swap    (late_phase[0]),
      .in_low  (stage4_q[k]),
      .in_high (stage4_q[k+2]),
      .out_low (swap1_out[k]),
      .out_high(swap1_out[k+2])
    );
  end

  // twiddles of the 16-point groups
  // lane q holds address bits 1:0 = q, so lane 0 only waits out the multiplier
  // latency and lane 2 needs no more than eighth turns
  always_ff @(posedge gated_clk) begin
    lane0_delay_q[0] <= swap1_out[0];
    lane0_delay_q[1] <= lane0_delay_q[0];
    eighth_q <= quarter_order(late_phase);
  end

  assign product16[0] = lane0_delay_q[1];

  mf_fft_eighth_turn #(
    .INVERSE(1'b0)
  ) u_eighth_turn (
    .clk     (clk),
    .reset   (reset),
    .enable  (enable),
    .scan_en (scan_en),
    .in_data (swap1_out[2]),
    .exponent(eighth_q),
    .out_data(product16[2])
  );

  for (genvar k = 0; k < 2; k++) begin : g_twiddle16
    mf_fft_twiddle #(
      .SIZE(16)
    ) u_table (
      .exponent(exponent(4'(2 * k + 1), late_phase)),
      .twiddle (twiddle16[k]),
      .unit    (unit16[k])
    );

    always_ff @(posedge gated_clk) begin
      twiddle16_q[k] <= twiddle16[k];
      unit16_q[k] <= unit16[k];
    end

    mf_fft_multiplier #(
      .INVERSE(1'b0)
    ) u_multiplier (
      .clk     (clk),
      .reset   (reset),
      .enable  (enable),
      .scan_en (scan_en),
      .in_data (swap1_out[2*k+1]),
      .twiddle (twiddle16_q[k]),
      .unit    (unit16_q[k]),
      .out_data(product16[2*k+1])
    );
  end

  // stage 5, span 2, quarter turn on addresses 3 of each 4
  for (genvar k = 0; k < 2; k++) begin : g_stage5
    mf_fft_butterfly u_butterfly (
      .upper     (product16[k]),
      .lower     (product16[k+2]),
      .rotate    (1'(k)),
      .sum       (stage5_sum[k]),
      .difference(stage5_difference[k])
    );
  end

  always_ff @(posedge gated_clk) begin
    stage5_q[0] <= stage5_sum[0];
    stage5_q[1] <= stage5_sum[1];
    stage5_q[2] <= stage5_difference[0];
    stage5_q[3] <= stage5_difference[1];
  end

  // stage 6, span 1
  for (genvar k = 0; k < 2; k++) begin : g_stage6
    mf_fft_butterfly u_butterfly (
      .upper     (stage5_q[2*k]),
      .lower     (stage5_q[2*k+1]),
      .rotate    (1'b0),
      .sum       (stage6_sum[k]),
      .difference(stage6_difference[k])
    );
  end

  always_ff @(posedge gated_clk) begin
    stage6_q[0] <= stage6_sum[0];
    stage6_q[1] <= stage6_difference[0];
    stage6_q[2] <= stage6_sum[1];
    stage6_q[3] <= stage6_difference[1];
  end

  // lane q carries address 4u + q at output cycle u
  assign out_data = {stage6_q[3], stage6_q[2], stage6_q[1], stage6_q[0]};

endmodule
