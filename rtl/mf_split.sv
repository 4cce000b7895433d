module mf_split (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        in_start,
  input  logic        in_block_valid,
  input  logic [95:0] in_data,
  output logic        bin_start,
  output logic        bin_block_valid,
  output logic [95:0] bin_data
);

  localparam int LANES = 4;
  localparam int STAGES = 7;

  logic control_clk;
  logic operand_clk;
  logic broadcast_clk;

  mf_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  mf_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  mf_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  // position in the block and flags through the pipeline
  logic [3:0]        index_count_q;
  logic [3:0]        index;
  logic [STAGES-1:0] start_q;
  logic [STAGES-1:0] block_valid_q;

  assign index = in_start ? 4'd0 : index_count_q;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      index_count_q <= 4'd0;
      start_q <= '0;
      block_valid_q <= '0;
    end else begin
      index_count_q <= index + 4'd1;
      start_q <= {start_q[STAGES-2:0], in_start};
      block_valid_q <= {block_valid_q[STAGES-2:0], in_block_valid};
    end
  end

  // operand pairs per lane
  // Input points are Z[t], Z[t+32], Z[32-t], Z[64-t], or Z[0], Z[32], Z[16], Z[48] at t = 0.
  // Lane L forms bin k from Z[k] and the conjugate of Z[64-k].
  logic [23:0] point [LANES];
  logic [23:0] operand_q [LANES];
  logic [23:0] mirror_q [LANES];
  logic [3:0]  index_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_point
    assign point[lane] = in_data[24*lane+:24];
  end

  always_ff @(posedge operand_clk) begin
    index_q <= index;
    if (in_start) begin
      operand_q[0] <= point[0];
      mirror_q[0] <= point[0];
      operand_q[1] <= point[1];
      mirror_q[1] <= point[1];
      operand_q[2] <= point[3];
      mirror_q[2] <= point[2];
      operand_q[3] <= point[2];
      mirror_q[3] <= point[3];
    end else begin
      operand_q[0] <= point[0];
      mirror_q[0] <= point[3];
      operand_q[1] <= point[2];
      mirror_q[1] <= point[1];
      operand_q[2] <= point[1];
      mirror_q[2] <= point[2];
      operand_q[3] <= point[3];
      mirror_q[3] <= point[0];
    end
  end

  // lanes carry bins t, 32 - t, 32 + t, 64 - t
  logic [23:0] bin [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mf_split_lane #(
      .LANE(lane)
    ) u_lane (
      .clk    (clk),
      .reset  (reset),
      .enable (enable),
      .scan_en(scan_en),
      .operand(operand_q[lane]),
      .mirror (mirror_q[lane]),
      .index  (index_q),
      .bin    (bin[lane])
    );
  end

  // broadcast register
  logic [95:0] broadcast_q;

  always_ff @(posedge broadcast_clk) begin
    broadcast_q <= {bin[3], bin[2], bin[1], bin[0]};
  end

  assign bin_start = start_q[STAGES-1];
  assign bin_block_valid = block_valid_q[STAGES-1];
  assign bin_data = broadcast_q;

endmodule
