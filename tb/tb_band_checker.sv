`timescale 1ns/1ps

module tb_band_checker #(
  parameter int BAND = 0,
  parameter int EXPECTED_MAX = 1 << 20,
  parameter int LATENCY_LIMIT = 136,
  parameter int PRINT_LIMIT = 8
) (
  input  logic        clk,
  input  logic        armed,
  input  logic        rst_n,
  input  logic        enabled,
  input  int          enabled_count,
  input  logic        valid,
  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q
);

  logic [15:0] expected [0:EXPECTED_MAX-1];
  int blocks = 0;
  int alternatives = 1;
  int failures = 0;

  // clip bits of the case (bit BAND of each symbol word) and the clk edges at which clipped symbols set the flag
  logic [3:0] clip_words [0:EXPECTED_MAX-1];
  bit clips_loaded = 1'b0;
  int clip_first = 1;
  realtime clip_times [$];
  realtime unknown_times [$];
  int last_enabled = -1;

  // stream state since the last restart
  bit active = 1'b0;
  int base = 0;
  int block_offset = 0;
  int first_compared = 0;
  int end_compared = 0;
  int symbol_count = 0;
  int last_relative = 0;
  logic [63:0] alive = '1;

  // outputs held between transfers
  logic [15:0] held = '0;
  int changes = 0;
  int reset_edges = 0;
  bit transferred = 1'b0;
  int first_change = -1;
  int lead_worst = 0;

  // results
  int blocks_compared = 0;
  int worst_latency = -1;
  int rate_from_block = 0;
  int rate_to_block = 0;
  int rate_from = -1;
  int rate_to = -1;
  int rate_symbols = 0;
  real rate_from_time = 0.0;
  real rate_to_time = 0.0;

  task automatic load(input string path, input int block_count, input int alternative_count);
    if (alternative_count < 1 || alternative_count > 64 || alternative_count * block_count * 8 > EXPECTED_MAX) begin
      $display("BENCH FAIL %s: %0d alternatives of %0d blocks do not fit the bench", path, alternative_count, block_count);
      $error("expected symbols");
      $finish;
    end
    $readmemh(path, expected, 0, alternative_count * block_count * 8 - 1);
    blocks = block_count;
    alternatives = alternative_count;
  endtask

  task automatic load_clips(input string path, input int first);
    $readmemh(path, clip_words, 0, blocks * 8 - 1);
    clip_first = first;
    clips_loaded = 1'b1;
  endtask

  function automatic bit symbol_clips(input int block, input int index);
    return block >= clip_first && block < blocks && clip_words[block * 8 + index][BAND] === 1'b1;
  endfunction

  // symbols from the next one on that come before the next clipped one, or -1 within the search
  function automatic int symbols_before_clip(input int search);
    int symbol;
    for (int ahead = 0; ahead < search; ahead++) begin
      symbol = symbol_count + ahead;
      if (symbol_clips(1 + symbol / 8 + block_offset, symbol % 8)) return ahead;
    end
    return -1;
  endfunction

  // clipped transfers from one edge to another, with those the case does not cover where asked
  function automatic bit clipped_within(input realtime from, input realtime to, input bit with_unknown);
    foreach (clip_times[n]) begin
      if (clip_times[n] >= from && clip_times[n] <= to) return 1'b1;
    end
    if (with_unknown) begin
      foreach (unknown_times[n]) begin
        if (unknown_times[n] >= from && unknown_times[n] <= to) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic realtime last_clip();
    return (clip_times.size() > 0) ? clip_times[$] : -1.0;
  endfunction

  // post-reset block k is compared with expected block k + offset, if it lies in [first, end)
  task automatic restart(input int enabled_base, input int offset, input int first, input int last);
    base = enabled_base;
    block_offset = offset;
    first_compared = first;
    end_compared = last;
    symbol_count = 0;
    alive = '0;
    for (int a = 0; a < alternatives; a++) alive[a] = 1'b1;
    active = 1'b1;
  endtask

  task automatic stop();
    active = 1'b0;
  endtask

  task automatic rate_window(input int from_block, input int to_block);
    rate_from_block = from_block;
    rate_to_block = to_block;
  endtask

  function automatic string alive_list();
    string text;
    text = "";
    for (int a = 0; a < alternatives; a++) begin
      if (alive[a]) text = {text, $sformatf(" %0d", a)};
    end
    return text;
  endfunction

  // the symbol ports are 0 in reset and change at most once between two transfers; before the first
  // transfer after a reset they may show the symbols of block 0
  always @(posedge clk) begin
    reset_edges = (rst_n === 1'b0) ? reset_edges + 1 : 0;
    if (armed) begin
      if ({sym_q, sym_i} !== held) begin
        changes++;
        if (!transferred && first_change < 0) first_change = enabled_count;
      end
      held = {sym_q, sym_i};
      if (reset_edges > 3 && held !== 16'h0) begin
        failures++;
        if (failures <= PRINT_LIMIT)
          $display("BENCH FAIL band %0d: symbol ports i %0d q %0d in reset, expected 0", BAND, $signed(sym_i),
                   $signed(sym_q));
      end
      if (reset_edges > 0) begin
        changes = 0;
        transferred = 1'b0;
        first_change = -1;
      end else if (valid === 1'b1) begin
        // before the first transfer only the symbols of block 0 may show, in the 16 enabled cycles before it
        if (!transferred && first_change >= 0) begin
          if (enabled_count - first_change > lead_worst) lead_worst = enabled_count - first_change;
          if (enabled_count - first_change > 16 || changes > 9) begin
            failures++;
            if (failures <= PRINT_LIMIT)
              $display("BENCH FAIL band %0d: symbol ports left 0 %0d enabled cycles before the first transfer after reset, %0d changes",
                       BAND, enabled_count - first_change, changes);
          end
        end
        if (transferred && changes > 1) begin
          failures++;
          if (failures <= PRINT_LIMIT)
            $display("BENCH FAIL band %0d symbol %0d: symbol ports changed %0d times since the previous transfer",
                     BAND, symbol_count, changes);
        end
        changes = 0;
        transferred = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    int relative;
    int block;
    int index;
    int latency;
    int expected_block;
    logic [63:0] agree;
    logic [15:0] got;
    if (active && valid === 1'b1) begin
      relative = enabled_count - base;
      block = 1 + symbol_count / 8;
      index = symbol_count % 8;
      got = {sym_q, sym_i};

      if (enabled !== 1'b1) begin
        failures++;
        if (failures <= PRINT_LIMIT)
          $display("BENCH FAIL band %0d block %0d symbol %0d: valid in a cycle that is not enabled", BAND, block, index);
      end

      // one symbol per two enabled cycles
      if (symbol_count > 0 && relative != last_relative + 2) begin
        failures++;
        if (failures <= PRINT_LIMIT)
          $display("BENCH FAIL band %0d block %0d symbol %0d: %0d enabled cycles after the previous symbol, expected 2",
                   BAND, block, index, relative - last_relative);
      end
      last_relative = relative;

      // first new sample of the block at the port to its first symbol
      if (index == 0) begin
        latency = relative - 16 * block + 2;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > LATENCY_LIMIT) begin
          failures++;
          if (failures <= PRINT_LIMIT)
            $display("BENCH FAIL band %0d block %0d: first symbol %0d enabled cycles after its first new sample, limit %0d",
                     BAND, block, latency, LATENCY_LIMIT);
        end
        if (block == rate_from_block) begin
          rate_from = relative;
          rate_from_time = $realtime;
          rate_symbols = 0;
        end
        if (block == rate_to_block) begin
          rate_to = relative;
          rate_to_time = $realtime;
        end
      end
      if (block >= rate_from_block && block < rate_to_block) rate_symbols++;

      expected_block = block + block_offset;
      last_enabled = enabled_count;
      if (clips_loaded) begin
        if (expected_block < clip_first || expected_block >= blocks) unknown_times.push_back($realtime);
        else if (symbol_clips(expected_block, index)) clip_times.push_back($realtime);
      end

      // compare against every alternative still in the running
      if (expected_block >= first_compared && expected_block < end_compared) begin
        agree = '0;
        for (int a = 0; a < alternatives; a++) begin
          if (alive[a] && expected[(a * blocks + expected_block) * 8 + index] === got) agree[a] = 1'b1;
        end
        if (agree == '0) begin
          failures++;
          if (failures <= PRINT_LIMIT) begin
            for (int a = 0; a < alternatives; a++) begin
              if (alive[a])
                $display("BENCH FAIL band %0d block %0d symbol %0d: got i %0d q %0d, alternative %0d expects i %0d q %0d",
                         BAND, expected_block, index, $signed(sym_i), $signed(sym_q), a,
                         $signed(expected[(a * blocks + expected_block) * 8 + index][7:0]),
                         $signed(expected[(a * blocks + expected_block) * 8 + index][15:8]));
            end
          end
        end else begin
          alive = agree;
        end
        if (index == 7) blocks_compared++;
      end

      symbol_count++;
    end
  end

endmodule
