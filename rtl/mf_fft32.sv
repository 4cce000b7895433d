module mf_fft32 #(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        in_start,
  input  logic        in_block_valid,
  input  logic [47:0] in_data,
  output logic        out_start,
  output logic        out_block_valid,
  output logic [47:0] out_data
);

  localparam int LATENCY = 24;

  logic        stage1_rotate;
  logic        swap8_select;
  logic [3:0]  early_phase;
  logic        swap4_select;
  logic        stage3_rotate;
  logic        swap2_select;
  logic [1:0]  late_phase;
  logic        gated_clk;
  logic [23:0] stage1_sum;
  logic [23:0] stage1_difference;
  logic [23:0] stage1_q [2];
  logic [23:0] swap8_out [2];
  logic [23:0] stage2_sum;
  logic [23:0] stage2_difference;
  logic [23:0] stage2_q [2];
  logic [23:0] twiddle32 [2];
  logic        unit32 [2];
  logic [23:0] twiddle32_q [2];
  logic        unit32_q [2];
  logic [23:0] product32 [2];
  logic [23:0] swap4_out [2];
  logic [23:0] stage3_sum;
  logic [23:0] stage3_difference;
  logic [23:0] stage3_q [2];
  logic [23:0] swap2_out [2];
  logic [23:0] stage4_sum;
  logic [23:0] stage4_difference;
  logic [23:0] stage4_q [2];
  logic [23:0] swap1_out [2];
  logic [23:0] lane0_delay_q [2];
  logic [1:0]  eighth_q;
  logic [23:0] product8;
  logic [23:0] stage5_sum;
  logic [23:0] stage5_difference;
  logic [23:0] stage5_q [2];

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

  // stage 1, span 16, quarter turn on addresses 24..31
  // the inverse keeps the full sum here, so its result is the IDFT over 16
  mf_fft_butterfly #(
    .INVERSE(INVERSE),
    .HALVE  (!INVERSE)
  ) u_stage1 (
    .upper     (in_data[23:0]),
    .lower     (in_data[47:24]),
    .rotate    (stage1_rotate),
    .sum       (stage1_sum),
    .difference(stage1_difference)
  );

  always_ff @(posedge gated_clk) begin
    stage1_q[0] <= stage1_sum;
    stage1_q[1] <= stage1_difference;
  end

  // address bit 4 to time, bit 3 to lane
  mf_fft_commutator #(
    .DELAY(8)
  ) u_swap8 (
    .clk     (clk),
    .reset   (reset),
    .enable  (enable),
    .scan_en (scan_en),
    .swap    (swap8_select),
    .in_low  (stage1_q[0]),
    .in_high (stage1_q[1]),
    .out_low (swap8_out[0]),
    .out_high(swap8_out[1])
  );

  // stage 2, span 8
  mf_fft_butterfly #(
    .INVERSE(INVERSE)
  ) u_stage2 (
    .upper     (swap8_out[0]),
    .lower     (swap8_out[1]),
    .rotate    (1'b0),
    .sum       (stage2_sum),
    .difference(stage2_difference)
  );

  always_ff @(posedge gated_clk) begin
    stage2_q[0] <= stage2_sum;
    stage2_q[1] <= stage2_difference;
  end

  // twiddles of the 32-point group, looked up a cycle ahead
  for (genvar q = 0; q < 2; q++) begin : g_twiddle32
    mf_fft_twiddle #(
      .SIZE(32)
    ) u_table (
      .exponent(exponent({1'b0, early_phase[2:0]}, {early_phase[3], 1'(q)})),
      .twiddle (twiddle32[q]),
      .unit    (unit32[q])
    );

    always_ff @(posedge gated_clk) begin
      twiddle32_q[q] <= twiddle32[q];
      unit32_q[q] <= unit32[q];
    end

    mf_fft_multiplier #(
      .INVERSE(INVERSE)
    ) u_multiplier (
      .clk     (clk),
      .reset   (reset),
      .enable  (enable),
      .scan_en (scan_en),
      .in_data (stage2_q[q]),
      .twiddle (twiddle32_q[q]),
      .unit    (unit32_q[q]),
      .out_data(product32[q])
    );
  end

  // address bit 3 to time, bit 2 to lane
  mf_fft_commutator #(
    .DELAY(4)
  ) u_swap4 (
    .clk     (clk),
    .reset   (reset),
    .enable  (enable),
    .scan_en (scan_en),
    .swap    (swap4_select),
    .in_low  (product32[0]),
    .in_high (product32[1]),
    .out_low (swap4_out[0]),
    .out_high(swap4_out[1])
  );

  // stage 3, span 4, quarter turn on addresses 6 and 7 of each 8
  mf_fft_butterfly #(
    .INVERSE(INVERSE)
  ) u_stage3 (
    .upper     (swap4_out[0]),
    .lower     (swap4_out[1]),
    .rotate    (stage3_rotate),
    .sum       (stage3_sum),
    .difference(stage3_difference)
  );

  always_ff @(posedge gated_clk) begin
    stage3_q[0] <= stage3_sum;
    stage3_q[1] <= stage3_difference;
  end

  // address bit 2 to time, bit 1 to lane
  mf_fft_commutator #(
    .DELAY(2)
  ) u_swap2 (
    .clk     (clk),
    .reset   (reset),
    .enable  (enable),
    .scan_en (scan_en),
    .swap    (swap2_select),
    .in_low  (stage3_q[0]),
    .in_high (stage3_q[1]),
    .out_low (swap2_out[0]),
    .out_high(swap2_out[1])
  );

  // stage 4, span 2
  mf_fft_butterfly #(
    .INVERSE(INVERSE)
  ) u_stage4 (
    .upper     (swap2_out[0]),
    .lower     (swap2_out[1]),
    .rotate    (1'b0),
    .sum       (stage4_sum),
    .difference(stage4_difference)
  );

  always_ff @(posedge gated_clk) begin
    stage4_q[0] <= stage4_sum;
    stage4_q[1] <= stage4_difference;
  end

  // address bit 1 to time, bit 0 to lane
  mf_fft_commutator #(
    .DELAY(1)
  ) u_swap1 (
    .clk     (clk),
    .reset   (reset),
    .enable  (enable),
    .scan_en (scan_en),
    .swap    (late_phase[0]),
    .in_low  (stage4_q[0]),
    .in_high (stage4_q[1]),
    .out_low (swap1_out[0]),
    .out_high(swap1_out[1])
  );

  // twiddles of the 8-point groups
  // lane 0 holds the even addresses, whose twiddle is 1, so it only waits out the multiplier latency
  always_ff @(posedge gated_clk) begin
    lane0_delay_q[0] <= swap1_out[0];
    lane0_delay_q[1] <= lane0_delay_q[0];
    eighth_q <= quarter_order(late_phase);
  end

  mf_fft_eighth_turn #(
    .INVERSE(INVERSE)
  ) u_eighth_turn (
    .clk     (clk),
    .reset   (reset),
    .enable  (enable),
    .scan_en (scan_en),
    .in_data (swap1_out[1]),
    .exponent(eighth_q),
    .out_data(product8)
  );

  // stage 5, span 1
  mf_fft_butterfly #(
    .INVERSE(INVERSE)
  ) u_stage5 (
    .upper     (lane0_delay_q[1]),
    .lower     (product8),
    .rotate    (1'b0),
    .sum       (stage5_sum),
    .difference(stage5_difference)
  );

  always_ff @(posedge gated_clk) begin
    stage5_q[0] <= stage5_sum;
    stage5_q[1] <= stage5_difference;
  end

  // lane 0 carries bin m, lane 1 bin m + 16, with m = bitrev4(u)
  assign out_data = {stage5_q[1], stage5_q[0]};

endmodule
