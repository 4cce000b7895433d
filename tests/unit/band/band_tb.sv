`timescale 1ps / 1ps

module band_tb;

  localparam int BANDS = 3;
  localparam int MAX_BLOCKS = 256;
  localparam int START = 6;

  // stimulus and expected values
  logic [23:0] spectra [MAX_BLOCKS * 64];
  logic [11:0] gains [MAX_BLOCKS * BANDS];
  logic [0:0]  qams [MAX_BLOCKS * BANDS];
  logic [23:0] taps_a [BANDS * 32];
  logic [23:0] taps_b [BANDS * 32];
  logic [15:0] symbols_a [MAX_BLOCKS * BANDS * 8];
  logic [15:0] symbols_b [MAX_BLOCKS * BANDS * 8];
  logic [23:0] errors_a [MAX_BLOCKS * BANDS * 8];
  logic [23:0] errors_b [MAX_BLOCKS * BANDS * 8];
  int          blocks;
  string       folder;

  // a session runs from a reset; its block k is data block first_block + k
  int first_block = 0;
  int session_blocks = 0;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic enable = 1'b0;
  logic hold_enable_low = 1'b0;
  int   ecount = 0;
  int   failures = 0;

  always #354 clk = ~clk;

  // broadcast register
  logic [95:0] bin_data = '0;
  logic        bin_start = 1'b0;
  logic        bin_block_valid = 1'b0;

  // settings and lane-side inputs
  logic [BANDS*12-1:0] gain = '0;
  logic [BANDS-1:0]    qam64 = '0;
  logic [BANDS-1:0]    tap_commit = '0;
  logic [BANDS-1:0]    lanes_busy = '0;
  logic [BANDS-1:0]    host_request = '0;
  logic                host_write = 1'b0;
  logic [4:0]          host_bin = '0;
  logic [23:0]         host_write_data = '0;
  logic [BANDS-1:0]    host_frozen = '1;

  // band outputs
  logic [BANDS-1:0]    symbol_valid;
  logic [BANDS*8-1:0]  symbol_i;
  logic [BANDS*8-1:0]  symbol_q;
  logic [BANDS-1:0]    block_boundary;
  logic [BANDS-1:0]    boundary_block_valid;
  logic [BANDS-1:0]    tap_bank;
  logic [BANDS-1:0]    error_valid;
  logic [BANDS-1:0]    error_start;
  logic [BANDS-1:0]    error_block_valid;
  logic [BANDS*24-1:0] error_data;
  logic [BANDS-1:0]    host_done;
  logic [BANDS-1:0]    host_refused;
  logic [BANDS*24-1:0] host_read_data;

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    /* verilator lint_off PINCONNECTEMPTY */
    mf_band #(
      .BAND(b)
    ) u_band (
      .clk                  (clk),
      .reset                (reset),
      .enable               (enable),
      .output_enable        (enable),
      .scan_en              (1'b0),
      .bin_data             (bin_data),
      .bin_start            (bin_start),
      .bin_block_valid      (bin_block_valid),
      .gain                 (gain[12*b+:12]),
      .qam64                (qam64[b]),
      .symbol_valid         (symbol_valid[b]),
      .symbol_i             (symbol_i[8*b+:8]),
      .symbol_q             (symbol_q[8*b+:8]),
      .block_boundary       (block_boundary[b]),
      .boundary_block_valid (boundary_block_valid[b]),
      .tap_bank             (tap_bank[b]),
      .tap_commit           (tap_commit[b]),
      .error_valid          (error_valid[b]),
      .error_start          (error_start[b]),
      .error_block_valid    (error_block_valid[b]),
      .error_data           (error_data[24*b+:24]),
      .spectrum_read_enable (1'b0),
      .spectrum_read_address(7'd0),
      .spectrum_read_data   (),
      .accum_read_enable    (2'b00),
      .accum_read_address   (12'd0),
      .accum_read_data      (),
      .accum_write_enable   (2'b00),
      .accum_write_address  (12'd0),
      .accum_write_data     (128'd0),
      .tap_write_enable     (1'b0),
      .tap_write_address    (6'd0),
      .tap_write_data       (64'd0),
      .tap_write_mask       (64'd0),
      .lanes_busy           (lanes_busy[b]),
      .host_request         (host_request[b]),
      .host_write           (host_write),
      .host_bin             (host_bin),
      .host_write_data      (host_write_data),
      .host_frozen          (host_frozen[b]),
      .host_done            (host_done[b]),
      .host_refused         (host_refused[b]),
      .host_read_data       (host_read_data[24*b+:24])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // every input changes on the falling edge, so no gated clock races the bench
  // enable with single drops and short bursts
  int burst = 0;

  always @(negedge clk) begin
    if (burst > 0) begin
      burst <= burst - 1;
      enable <= 1'b0;
    end else if ($urandom % 50 == 0) begin
      burst <= 1 + $urandom % 6;
      enable <= 1'b0;
    end else begin
      enable <= !hold_enable_low && ($urandom % 9 != 0);
    end
  end

  // bins of broadcast cycle t
  function automatic logic [95:0] broadcast(int block, int t);
    int lane_bin [4];
    logic [95:0] word;
    if (t == 0) begin
      lane_bin = '{0, 32, 48, 16};
    end else begin
      lane_bin = '{t, 32 - t, 32 + t, 64 - t};
    end
    for (int lane = 0; lane < 4; lane++) begin
      word[24*lane+:24] = spectra[64*block+lane_bin[lane]];
    end
    return word;
  endfunction

  // the broadcast register advances after every enabled edge
  bit edge_enabled = 1'b0;
  int position = -START;

  always @(posedge clk) begin
    edge_enabled <= !reset && enable;
    if (!reset && enable) begin
      ecount <= ecount + 1;
    end
  end

  always @(negedge clk) begin
    if (reset) begin
      position <= -START;
      bin_start <= 1'b0;
      bin_block_valid <= 1'b0;
    end else if (edge_enabled) begin
      position <= position + 1;
      if (position + 1 >= 0 && position + 1 < 16 * session_blocks) begin
        bin_start <= ((position + 1) % 16) == 0;
        bin_block_valid <= ((position + 1) / 16) != 0;
        bin_data <= broadcast(first_block + (position + 1) / 16, (position + 1) % 16);
      end else begin
        bin_start <= 1'b0;
      end
    end
  end

  // tap load windows, in enabled cycles
  localparam int NEVER = 32'h7fff_ffff;
  int a_last_done = NEVER;
  int b_first_request = NEVER;
  int b_last_done = NEVER;

  // per band bookkeeping
  int  boundary_count [BANDS];
  int  boundary_cycle [BANDS][MAX_BLOCKS];
  int  start_count;
  int  start_cycle [MAX_BLOCKS];
  int  error_block [BANDS];
  int  error_index [BANDS];
  int  first_error_cycle [BANDS][MAX_BLOCKS];
  int  symbol_count [BANDS];
  int  first_symbol_cycle [BANDS][MAX_BLOCKS];
  int  last_symbol_cycle [BANDS];
  int  compared_blocks [BANDS][2];
  bit  expected_bank [BANDS];
  bit  commit_pending [BANDS];
  int  commits [BANDS];
  int  flips [BANDS];

  logic [11:0] next_gain [BANDS];
  logic        next_qam64 [BANDS];

  always @(negedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      gain[12*b+:12] <= next_gain[b];
      qam64[b] <= next_qam64[b];
    end
  end

  // 0 compares with tap set a, 1 with set b, -1 not at all
  function automatic int tap_set(int band, int block);
    int first_read;
    if (block < 1 || block >= boundary_count[band]) begin
      return -1;
    end
    first_read = boundary_cycle[band][block];
    if (first_read > b_last_done) begin
      return 1;
    end
    if (first_read > a_last_done && first_read + 15 < b_first_request) begin
      return 0;
    end
    return -1;
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at enabled cycle %0d: %s", ecount, text);
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      start_count = 0;
      for (int b = 0; b < BANDS; b++) begin
        boundary_count[b] = 0;
        error_block[b] = -1;
        error_index[b] = 0;
        symbol_count[b] = 0;
        expected_bank[b] = 1'b0;
        commit_pending[b] = 1'b0;
      end
    end else if (enable) begin
      if (bin_start) begin
        start_cycle[start_count] = ecount;
        start_count++;
      end

      for (int b = 0; b < BANDS; b++) begin
        int block;
        int set;
        int index;
        logic [15:0] want_symbol;
        logic [23:0] want_error;

        // boundaries, bank and gain for the next block
        if (block_boundary[b]) begin
          block = boundary_count[b];
          boundary_cycle[b][block] = ecount;
          boundary_count[b]++;
          if (boundary_block_valid[b] != (block != 0)) begin
            fail($sformatf("band %0d boundary %0d block_valid %0b", b, block, boundary_block_valid[b]));
          end
          if (commit_pending[b]) begin
            expected_bank[b] = !expected_bank[b];
            commit_pending[b] = 1'b0;
            flips[b]++;
          end
          next_gain[b] = gains[BANDS*(first_block+block+1)+b];
          if (block > 0 && boundary_cycle[b][block] != boundary_cycle[b][block-1] + 16) begin
            fail($sformatf("band %0d boundary %0d not 16 cycles after the last", b, block));
          end
        end
        if (tap_bank[b] != expected_bank[b]) begin
          fail($sformatf("band %0d tap bank %0b", b, tap_bank[b]));
        end
        if (tap_commit[b]) begin
          commit_pending[b] = 1'b1;
          commits[b]++;
        end

        // error words
        if (error_valid[b]) begin
          if (error_start[b]) begin
            error_block[b]++;
            error_index[b] = 0;
            first_error_cycle[b][error_block[b]] = ecount;
            next_qam64[b] = qams[BANDS*(first_block+error_block[b]+1)+b][0];
          end else begin
            error_index[b]++;
          end
          block = error_block[b];
          if (error_block_valid[b] != (block != 0)) begin
            fail($sformatf("band %0d error block %0d block_valid %0b", b, block, error_block_valid[b]));
          end
          if (ecount != first_error_cycle[b][block] + 2 * error_index[b]) begin
            fail($sformatf("band %0d error %0d of block %0d out of step", b, error_index[b], block));
          end
          set = tap_set(b, block);
          index = (BANDS * (first_block + block) + b) * 8 + error_index[b];
          want_error = (set == 1) ? errors_b[index] : errors_a[index];
          if (set >= 0 && error_data[24*b+:24] !== want_error) begin
            fail($sformatf("band %0d block %0d error %0d: %06h, model %06h", b, block, error_index[b],
                           error_data[24*b+:24], want_error));
          end
        end

        // symbols, one every two enabled cycles
        if (symbol_valid[b]) begin
          block = 1 + symbol_count[b] / 8;
          index = symbol_count[b] % 8;
          if (index == 0) begin
            first_symbol_cycle[b][block] = ecount;
          end
          if (symbol_count[b] > 0 && ecount != last_symbol_cycle[b] + 2) begin
            fail($sformatf("band %0d symbol %0d not two cycles after the last", b, symbol_count[b]));
          end
          last_symbol_cycle[b] = ecount;
          set = tap_set(b, block);
          want_symbol = (set == 1) ? symbols_b[(BANDS * (first_block + block) + b) * 8 + index]
                                   : symbols_a[(BANDS * (first_block + block) + b) * 8 + index];
          if (set >= 0 && {symbol_q[8*b+:8], symbol_i[8*b+:8]} !== want_symbol) begin
            fail($sformatf("band %0d block %0d symbol %0d: %04h, model %04h", b, block, index,
                           {symbol_q[8*b+:8], symbol_i[8*b+:8]}, want_symbol));
          end
          if (set >= 0 && index == 7) begin
            compared_blocks[b][set]++;
          end
          symbol_count[b]++;
        end
      end

      if (symbol_valid != '0 && symbol_valid != '1) begin
        fail($sformatf("bands out of step: symbol_valid %03b", symbol_valid));
      end
    end
  end

  // tap commits at random enabled cycles
  always @(negedge clk) begin
    if (reset) begin
      tap_commit <= '0;
    end else if (edge_enabled) begin
      for (int b = 0; b < BANDS; b++) begin
        tap_commit[b] <= ($urandom % 40) == 0;
      end
    end
  end

  // host accesses
  task automatic host_access(int band, bit write, int bin, logic [23:0] data, bit refused, output logic [23:0] read_data);
    int wait_cycles;
    @(negedge clk);
    host_request[band] <= 1'b1;
    host_write <= write;
    host_bin <= 5'(bin);
    host_write_data <= data;
    @(negedge clk);
    host_request[band] <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 1000) begin
        fail($sformatf("band %0d host access never done", band));
        break;
      end
    end while (!host_done[band]);
    if (host_refused[band] != refused) begin
      fail($sformatf("band %0d host access to bin %0d refused %0b", band, bin, host_refused[band]));
    end
    read_data = host_read_data[24*band+:24];
    @(posedge clk);
    if (host_done[band]) begin
      fail($sformatf("band %0d host_done longer than one cycle", band));
    end
  endtask

  task automatic load_taps(bit second);
    logic [23:0] unused;
    for (int m = 0; m < 32; m++) begin
      for (int b = 0; b < BANDS; b++) begin
        host_access(b, 1'b1, m, second ? taps_b[32*b+m] : taps_a[32*b+m], 1'b0, unused);
      end
      repeat ($urandom % 3) @(negedge clk);
    end
  endtask

  task automatic check_read(int band, int bin, logic [23:0] want);
    logic [23:0] got;
    host_access(band, 1'b0, bin, 24'h0, 1'b0, got);
    if (got !== want) begin
      fail($sformatf("band %0d host read of bin %0d: %06h, wrote %06h", band, bin, got, want));
    end
  endtask

  task automatic wait_boundaries(int count);
    while (boundary_count[0] < count) begin
      @(posedge clk);
    end
  endtask

  initial begin
    logic [23:0] unused;
    int          stall_done;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/band";
    end
    $readmemh({folder, "/spectra.hex"}, spectra);
    $readmemh({folder, "/gain.hex"}, gains);
    $readmemh({folder, "/qam64.hex"}, qams);
    $readmemh({folder, "/taps_a.hex"}, taps_a);
    $readmemh({folder, "/taps_b.hex"}, taps_b);
    $readmemh({folder, "/symbols_a.hex"}, symbols_a);
    $readmemh({folder, "/symbols_b.hex"}, symbols_b);
    $readmemh({folder, "/errors_a.hex"}, errors_a);
    $readmemh({folder, "/errors_b.hex"}, errors_b);
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 160;
    end
    session_blocks = blocks;
    for (int b = 0; b < BANDS; b++) begin
      next_gain[b] = gains[b];
      next_qam64[b] = qams[b][0];
    end

    // reset, partly with enable low
    repeat (12) @(negedge clk);
    reset <= 1'b0;
    repeat (3) @(negedge clk);
    if ($isunknown({symbol_valid, symbol_i, symbol_q, block_boundary, boundary_block_valid, tap_bank, error_valid,
                    error_start, error_block_valid, host_done, host_refused})) begin
      fail("control output unknown after reset");
    end

    // refusals while the lanes are busy and while not frozen
    lanes_busy[0] <= 1'b1;
    host_access(0, 1'b1, 3, 24'h123456, 1'b1, unused);
    lanes_busy[0] <= 1'b0;
    host_frozen[1] <= 1'b0;
    host_access(1, 1'b0, 7, 24'h0, 1'b1, unused);
    host_frozen[1] <= 1'b1;

    // first tap set, then read back every tap
    load_taps(1'b0);
    a_last_done = ecount;
    for (int b = 0; b < BANDS; b++) begin
      for (int m = 0; m < 32; m++) begin
        check_read(b, m, taps_a[32*b+m]);
      end
    end

    // refused writes leave the taps alone
    lanes_busy[2] <= 1'b1;
    host_access(2, 1'b1, 5, 24'h0f00f0, 1'b1, unused);
    lanes_busy[2] <= 1'b0;
    host_frozen[1] <= 1'b0;
    host_access(1, 1'b1, 17, 24'h0f00f0, 1'b1, unused);
    host_frozen[1] <= 1'b1;
    check_read(2, 5, taps_a[32*2+5]);
    check_read(1, 17, taps_a[32*1+17]);

    // an access waits while enable is low
    hold_enable_low <= 1'b1;
    do begin
      @(negedge clk);
    end while (burst > 0 || enable);
    host_request[0] <= 1'b1;
    host_write <= 1'b0;
    host_bin <= 5'd9;
    @(negedge clk);
    host_request[0] <= 1'b0;
    stall_done = 0;
    repeat (20) begin
      @(posedge clk);
      stall_done = stall_done | 32'(host_done[0]);
    end
    hold_enable_low <= 1'b0;
    if (stall_done != 0) begin
      fail("host access completed while enable was low");
    end
    while (!host_done[0]) begin
      @(posedge clk);
    end
    if (host_read_data[23:0] !== taps_a[9]) begin
      fail("host read across an enable gap");
    end

    // second tap set in mid-traffic
    wait_boundaries(blocks / 2 - 6);
    b_first_request = ecount;
    load_taps(1'b1);
    b_last_done = ecount;
    check_read(0, 31, taps_b[31]);
    check_read(2, 0, taps_b[64]);

    // latencies of block 10, before the reset clears the records
    wait_boundaries(blocks - 20);
    $display("latency, enabled cycles: broadcast start to boundary %0d, boundary to first error %0d, to first symbol %0d",
             boundary_cycle[0][10] - start_cycle[10], first_error_cycle[0][10] - boundary_cycle[0][10],
             first_symbol_cycle[0][10] - boundary_cycle[0][10]);
    for (int b = 0; b < BANDS; b++) begin
      $display("band %0d before the reset: %0d symbols", b, symbol_count[b]);
    end

    // reset in mid-block, then a new session from a later data block and a host read in its first cycle
    repeat (7) @(negedge clk);
    reset <= 1'b1;
    repeat (10) @(negedge clk);
    first_block = blocks - 18;
    session_blocks = 18;
    reset <= 1'b0;
    host_request[1] <= 1'b1;
    host_write <= 1'b0;
    host_bin <= 5'd4;
    @(negedge clk);
    host_request[1] <= 1'b0;
    while (!host_done[1]) begin
      @(posedge clk);
    end
    if (host_refused[1] || host_read_data[47:24] !== taps_b[36]) begin
      fail("host read in the first cycle after reset");
    end

    // drain
    wait_boundaries(session_blocks);
    repeat (200) @(posedge clk);
    for (int b = 0; b < BANDS; b++) begin
      $display("band %0d after the reset: %0d symbols; blocks compared with tap set a %0d, set b %0d; bank flips %0d",
               b, symbol_count[b], compared_blocks[b][0], compared_blocks[b][1], flips[b]);
      if (symbol_count[b] != 8 * (session_blocks - 1)) begin
        fail($sformatf("band %0d: %0d symbols, expected %0d", b, symbol_count[b], 8 * (session_blocks - 1)));
      end
      if (compared_blocks[b][0] < 10 || compared_blocks[b][1] < 20 || flips[b] < 4) begin
        fail($sformatf("band %0d: too little compared", b));
      end
    end
    if (failures == 0) begin
      $display("BAND UNIT PASS");
    end else begin
      $display("BAND UNIT FAIL (%0d mismatches)", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(709 * 40000);
    $display("BAND UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
