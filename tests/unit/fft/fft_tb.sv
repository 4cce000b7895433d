`timescale 1ns / 1ps

module fft_tb;

  parameter int POINTS = 64;
  parameter bit INVERSE = 1'b0;
  parameter bit KEPT = 1'b0;

  localparam int LANES = POINTS / 16;
  localparam int WIDTH = 24 * LANES;
  localparam int BLOCKS = 48;
  localparam int LATENCY = (POINTS == 64) ? 25 : 24;
  localparam int SLOTS = KEPT ? 8 : 16;

  logic             clk = 1'b0;
  logic             reset;
  logic             enable;
  logic             in_start;
  logic             in_block_valid;
  logic [WIDTH-1:0] in_data;
  logic             out_start;
  logic             out_block_valid;
  logic [WIDTH-1:0] out_data;

  logic [WIDTH-1:0] inputs [BLOCKS*16];
  logic [WIDTH-1:0] expected [BLOCKS*16];
  logic [31:0]      schedule [BLOCKS];

  string vectors;
  int    drop_percent;
  int    use_gaps;
  int    errors;
  int    checked;
  int    cycle;
  int    block_in;
  int    slot_in;
  int    idle_left;
  int    block_out;
  int    slot_out;
  int    compared;
  int    start_cycle [$];

  always #0.5 clk = ~clk;

  if (POINTS == 64) begin : g_fft64
    mf_fft64 dut (
      .clk            (clk),
      .reset          (reset),
      .enable         (enable),
      .scan_en        (1'b0),
      .in_start       (in_start),
      .in_block_valid (in_block_valid),
      .in_data        (in_data),
      .out_start      (out_start),
      .out_block_valid(out_block_valid),
      .out_data       (out_data)
    );
  end else if (KEPT) begin : g_kept
    mf_fft32_kept dut (
      .clk            (clk),
      .reset          (reset),
      .enable         (enable),
      .scan_en        (1'b0),
      .in_start       (in_start),
      .in_block_valid (in_block_valid),
      .in_data        (in_data),
      .out_start      (out_start),
      .out_block_valid(out_block_valid),
      .out_data       (out_data)
    );
  end else begin : g_fft32
    mf_fft32 #(
      .INVERSE(INVERSE)
    ) dut (
      .clk            (clk),
      .reset          (reset),
      .enable         (enable),
      .scan_en        (1'b0),
      .in_start       (in_start),
      .in_block_valid (in_block_valid),
      .in_data        (in_data),
      .out_start      (out_start),
      .out_block_valid(out_block_valid),
      .out_data       (out_data)
    );
  end

  // the reduced inverse delivers only lane 1 of output cycles 0..7 (samples 16, 18, ..., 30)
  function automatic logic [WIDTH-1:0] compared_bits();
    logic [WIDTH-1:0] mask;
    mask = '1;
    if (KEPT) begin
      mask[23:0] = '0;
    end
    return mask;
  endfunction

  function automatic logic [WIDTH-1:0] noise();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++) begin
      word[i] = 1'($urandom());
    end
    return word;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/unit/fft";
    if (!$value$plusargs("drop=%d", drop_percent)) drop_percent = 0;
    if (!$value$plusargs("gaps=%d", use_gaps)) use_gaps = 0;
    $readmemh({vectors, "/inputs.hex"}, inputs);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/schedule.hex"}, schedule);
    errors = 0;
    checked = 0;
    cycle = 0;
    block_in = 0;
    slot_in = 0;
    idle_left = 0;
    block_out = -1;
    slot_out = 0;
    compared = 0;
    reset = 1'b1;
    enable = 1'b0;
    in_start = 1'b0;
    in_block_valid = 1'b0;
    in_data = noise();
  end

  // drive and check at the falling edge; a cycle counts only when enable is high
  always @(negedge clk) begin
    cycle++;
    if (cycle < 4) begin
      reset = 1'b1;
      enable = 1'b0;
    end else if (cycle < 8) begin
      reset = 1'b1;
      enable = 1'b1;
    end else begin
      reset = 1'b0;
      enable = ($urandom_range(99) >= drop_percent);
    end

    if (!enable || reset) begin
      in_start = $urandom_range(1) == 1;
      in_data = noise();
    end else begin
      // outputs of this enabled cycle
      if (out_start) begin
        if (start_cycle.size() == 0) begin
          $display("FAIL: out_start without a block");
          errors++;
        end else if (checked - start_cycle.pop_front() != LATENCY) begin
          $display("FAIL: block %0d latency differs from %0d", block_out + 1, LATENCY);
          errors++;
        end
        block_out++;
        slot_out = 0;
      end
      if (block_out >= 0 && block_out < BLOCKS && slot_out < SLOTS) begin
        if ((out_data & compared_bits()) !== (expected[block_out*16+slot_out] & compared_bits())) begin
          if (errors < 10) begin
            $display("FAIL: block %0d cycle %0d: got %h expected %h", block_out, slot_out, out_data,
                     expected[block_out*16+slot_out]);
          end
          errors++;
        end
        if (out_block_valid !== schedule[block_out][0]) begin
          $display("FAIL: block %0d block_valid %b", block_out, out_block_valid);
          errors++;
        end
        slot_out++;
        compared++;
      end

      // inputs of this enabled cycle
      if (slot_in == 0 && idle_left == 0 && block_in < BLOCKS && use_gaps != 0) begin
        idle_left = int'(schedule[block_in] >> 1) + 1;
      end
      if (idle_left > 1) begin
        idle_left--;
        in_start = 1'b0;
        in_block_valid = $urandom_range(1) == 1;
        in_data = noise();
      end else if (block_in < BLOCKS) begin
        idle_left = 0;
        in_start = (slot_in == 0);
        in_block_valid = schedule[block_in][0];
        in_data = inputs[block_in*16+slot_in];
        if (slot_in == 0) start_cycle.push_back(checked);
        slot_in++;
        if (slot_in == 16) begin
          slot_in = 0;
          block_in++;
        end
      end else begin
        in_start = 1'b0;
        in_block_valid = 1'b0;
        in_data = noise();
      end
      checked++;
    end

    if (block_out == BLOCKS - 1 && slot_out == SLOTS) begin
      if (errors == 0) begin
        $display("BENCH PASS: %0d-point %0s%0s, %0d blocks, %0d words compared, drop %0d%%, gaps %0d, latency %0d",
                 POINTS, INVERSE ? "inverse" : "forward", KEPT ? " (kept samples)" : "", BLOCKS, compared,
                 drop_percent, use_gaps, LATENCY);
      end else begin
        $display("BENCH FAIL: %0d mismatches", errors);
      end
      $finish;
    end
    if (cycle > 40 * BLOCKS * 16) begin
      $display("BENCH FAIL: watchdog after %0d cycles, %0d blocks out", cycle, block_out + 1);
      $finish;
    end
  end

endmodule
