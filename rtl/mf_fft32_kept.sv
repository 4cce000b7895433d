module mf_fft32_kept (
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

  logic [2:0]  twiddle_phase;
  logic        swap4_select;
  logic        stage3_rotate;
  logic        swap2_select;
  logic        swap1_select;
  logic [1:0]  eighth_exponent;
  logic        gated_clk;
  logic [23:0] stage1_sum;
  logic [23:0] stage1_q;
  logic [23:0] partner_q [8];
  logic [23:0] stage2_sum;
  logic [23:0] stage2_difference;
  logic [23:0] stage2_q [2];
  logic [23:0] twiddle16;
  logic        unit16;
  logic [23:0] twiddle16_q;
  logic        unit16_q;
  logic [23:0] product16;
  logic [23:0] lane0_wait_q [2];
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
  logic [23:0] product8;
  logic [23:0] stage5_difference;
  logic [23:0] stage5_q;

  function automatic logic [11:0] full_sum(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] total;
    total = {a[11], a} + {b[11], b};
    if (total[12] != total[11]) begin
      return total[12] ? 12'h800 : 12'h7FF;
    end
    return total[11:0];
  endfunction

  function automatic logic [11:0] half_difference(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] half;
    half = 13'(({{2{a[11]}}, a} - {{2{b[11]}}, b} + 14'd1) >> 1);
    if (half[12] != half[11]) begin
      return half[12] ? 12'h800 : 12'h7FF;
    end
    return half[11:0];
  endfunction

  mf_fft32_kept_control #(
    .LATENCY(LATENCY)
  ) u_control (
    .clk            (clk),
    .reset          (reset),
    .enable         (enable),
    .scan_en        (scan_en),
    .in_start       (in_start),
    .in_block_valid (in_block_valid),
    .twiddle_phase  (twiddle_phase),
    .swap4_select   (swap4_select),
    .stage3_rotate  (stage3_rotate),
    .swap2_select   (swap2_select),
    .swap1_select   (swap1_select),
    .eighth_exponent(eighth_exponent),
    .out_start      (out_start),
    .out_block_valid(out_block_valid)
  );

  mf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // stage 1, span 16
  // the differences (addresses 16..31) feed only odd samples, which are discarded,
  // so only the full sums are formed
  assign stage1_sum[11:0] = full_sum(in_data[11:0], in_data[35:24]);
  assign stage1_sum[23:12] = full_sum(in_data[23:12], in_data[47:36]);

  always_ff @(posedge gated_clk) begin
    stage1_q <= stage1_sum;
  end

  // addresses 0..7 wait for their partners 8..15
  always_ff @(posedge gated_clk) begin
    partner_q[0] <= stage1_q;
    for (int i = 1; i < 8; i++) begin
      partner_q[i] <= partner_q[i-1];
    end
  end

  // stage 2, span 8, lanes (j, j + 8) in input cycles 8..15
  mf_fft_butterfly #(
    .INVERSE(1'b1)
  ) u_stage2 (
    .upper     (partner_q[7]),
    .lower     (stage1_q),
    .rotate    (1'b0),
    .sum       (stage2_sum),
    .difference(stage2_difference)
  );

  always_ff @(posedge gated_clk) begin
    stage2_q[0] <= stage2_sum;
    stage2_q[1] <= stage2_difference;
  end

  // twiddle W32^(2j) = W16^j of address j + 8, looked up a cycle ahead
  mf_fft_twiddle #(
    .SIZE(16)
  ) u_table (
    .exponent({3'b000, twiddle_phase}),
    .twiddle (twiddle16),
    .unit    (unit16)
  );

  always_ff @(posedge gated_clk) begin
    twiddle16_q <= twiddle16;
    unit16_q <= unit16;
  end

  mf_fft_multiplier #(
    .INVERSE(1'b1)
  ) u_multiplier (
    .clk     (clk),
    .reset   (reset),
    .enable  (enable),
    .scan_en (scan_en),
    .in_data (stage2_q[1]),
    .twiddle (twiddle16_q),
    .unit    (unit16_q),
    .out_data(product16)
  );

  // lane 0 has the unit twiddle, so it only waits out the multiplier latency
  always_ff @(posedge gated_clk) begin
    lane0_wait_q[0] <= stage2_q[0];
    lane0_wait_q[1] <= lane0_wait_q[0];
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
    .in_low  (lane0_wait_q[1]),
    .in_high (product16),
    .out_low (swap4_out[0]),
    .out_high(swap4_out[1])
  );

  // stage 3, span 4, quarter turn on addresses 6 and 7 of each 8
  mf_fft_butterfly #(
    .INVERSE(1'b1)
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
    .INVERSE(1'b1)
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
    .swap    (swap1_select),
    .in_low  (stage4_q[0]),
    .in_high (stage4_q[1]),
    .out_low (swap1_out[0]),
    .out_high(swap1_out[1])
  );

  // twiddles of the 8-point groups, on the odd addresses only
  always_ff @(posedge gated_clk) begin
    lane0_delay_q[0] <= swap1_out[0];
    lane0_delay_q[1] <= lane0_delay_q[0];
  end

  mf_fft_eighth_turn #(
    .INVERSE(1'b1)
  ) u_eighth_turn (
    .clk     (clk),
    .reset   (reset),
    .enable  (enable),
    .scan_en (scan_en),
    .in_data (swap1_out[1]),
    .exponent(eighth_exponent),
    .out_data(product8)
  );

  // stage 5, span 1
  // the odd address 2u + 1 holds sample 16 + bitrev4(u), so only the difference is kept
  assign stage5_difference[11:0] = half_difference(lane0_delay_q[1][11:0], product8[11:0]);
  assign stage5_difference[23:12] = half_difference(lane0_delay_q[1][23:12], product8[23:12]);

  always_ff @(posedge gated_clk) begin
    stage5_q <= stage5_difference;
  end

  // the kept samples leave on lane 1 in output cycles 0..7, as from mf_fft32
  assign out_data = {stage5_q, 24'd0};

endmodule
