`timescale 1ns/1ps

module moira_fde_tb;

  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] CONFIG_ADDRESS = 10'h010;
  localparam logic [9:0] TAP_ADDRESS = 10'h100;
  localparam logic [31:0] ID_BASE = 32'h4d46_0000;
  localparam logic [31:0] CONFIG_FIELDS = 32'h10f1_0fff;
  localparam logic [31:0] CONFIG_RESET_FIELDS = 32'h1001_0fff;
  localparam logic [31:0] CONFIG_RESET = 32'h1000_0100;
  localparam int TAPS = 96;
  localparam int FAILURE_LIMIT = 20;
  localparam int RESET_EDGES = 3;

  // clocks
  real clk_period = 0.709;
  real period_main = 0.709;
  real clk_high = 0.355;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  function automatic void set_clk_period(input real period);
    clk_period = period;
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.709;
    set_clk_period(clk_period);
    period_main = clk_period;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // reg_clk is asynchronous to clk and starts out of phase with it
  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // design
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        adc_valid;
  logic [31:0] adc_data;
  logic        b0_valid;
  logic [7:0]  b0_sym_i;
  logic [7:0]  b0_sym_q;
  logic        b1_valid;
  logic [7:0]  b1_sym_i;
  logic [7:0]  b1_sym_q;
  logic        b2_valid;
  logic [7:0]  b2_sym_i;
  logic [7:0]  b2_sym_q;
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  moira_fde dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .b0_valid  (b0_valid),
    .b0_sym_i  (b0_sym_i),
    .b0_sym_q  (b0_sym_q),
    .b1_valid  (b1_valid),
    .b1_sym_i  (b1_sym_i),
    .b1_sym_q  (b1_sym_q),
    .b2_valid  (b2_valid),
    .b2_sym_i  (b2_sym_i),
    .b2_sym_q  (b2_sym_q),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // host and source
  logic host_busy;

  tb_register_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .busy      (host_busy)
  );

  tb_adc_source u_source (
    .clk       (clk),
    .request   (host_busy),
    .adc_valid (adc_valid),
    .adc_data  (adc_data)
  );

  bit armed = 1'b0;

  // the enable of a cycle at the outputs: adc_valid two cycles earlier
  logic valid_delay1 = 1'b0;
  logic valid_delay2 = 1'b0;
  int enabled_count = 0;

  always @(posedge clk) begin
    valid_delay1 <= adc_valid;
    valid_delay2 <= valid_delay1;
    if (valid_delay2 === 1'b1) enabled_count <= enabled_count + 1;
  end

  tb_band_checker #(.BAND(0)) u_band0 (
    .clk           (clk),
    .armed         (armed),
    .rst_n         (rst_n),
    .enabled       (valid_delay2),
    .enabled_count (enabled_count),
    .valid         (b0_valid),
    .sym_i         (b0_sym_i),
    .sym_q         (b0_sym_q)
  );

  tb_band_checker #(.BAND(1)) u_band1 (
    .clk           (clk),
    .armed         (armed),
    .rst_n         (rst_n),
    .enabled       (valid_delay2),
    .enabled_count (enabled_count),
    .valid         (b1_valid),
    .sym_i         (b1_sym_i),
    .sym_q         (b1_sym_q)
  );

  tb_band_checker #(.BAND(2)) u_band2 (
    .clk           (clk),
    .armed         (armed),
    .rst_n         (rst_n),
    .enabled       (valid_delay2),
    .enabled_count (enabled_count),
    .valid         (b2_valid),
    .sym_i         (b2_sym_i),
    .sym_q         (b2_sym_q)
  );

  // case
  string test_name = "workload";
  string case_name = "";
  logic [31:0] meta [0:16];
  logic [31:0] taps [0:TAPS-1];
  int word_count = 0;
  int block_count = 0;
  int compare_from = 0;
  int alternative_count = 1;
  int lanes = 0;
  int failures = 0;
  int clk_cycles = 0;
  int watchdog_cycles = 0;

  function automatic int total_failures();
    return failures + u_host.failures + u_band0.failures + u_band1.failures + u_band2.failures;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= FAILURE_LIMIT) $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
  endtask

  // port rules in every cycle
  bit stream_active = 1'b0;
  int reset_edges = 0;

  always @(posedge clk) begin
    logic any_valid;
    clk_cycles <= clk_cycles + 1;
    reset_edges = (rst_n === 1'b0) ? reset_edges + 1 : 0;
    if (armed) begin
      any_valid = b0_valid | b1_valid | b2_valid;
      if ($isunknown({b0_valid, b1_valid, b2_valid})) begin
        fail($sformatf("b*_valid unknown: %b%b%b", b0_valid, b1_valid, b2_valid));
      end else begin
        if (b0_valid !== b1_valid || b0_valid !== b2_valid)
          fail($sformatf("bands out of step: valid %b %b %b", b0_valid, b1_valid, b2_valid));
        if (any_valid && valid_delay2 !== 1'b1)
          fail("a band output is valid in a cycle that is not enabled");
        if (any_valid && reset_edges > RESET_EDGES)
          fail($sformatf("a band output is valid %0d cycles into rst_n", reset_edges));
        if (any_valid && !stream_active && reset_edges == 0)
          fail("a band output is valid before the first block after reset");
      end
    end
    if (total_failures() > FAILURE_LIMIT) begin
      $display("BENCH FAIL more than %0d failed checks, run stopped", FAILURE_LIMIT);
      $error("moira_fde_tb");
      $finish;
    end
  end

  bit reg_armed = 1'b0;
  bit forbid_ack = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_armed && $isunknown(reg_ack)) fail("reg_ack unknown");
    if (forbid_ack && reg_ack === 1'b1) fail("reg_ack high while no access may be acknowledged");
  end

  initial begin
    wait (watchdog_cycles > 0);
    while (clk_cycles < watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL watchdog: the run did not finish within %0d clk cycles", watchdog_cycles);
    $error("moira_fde_tb");
    $finish;
  end

  // register access
  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit ok;
    u_host.access(1'b1, address, data, ignored, ok);
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    bit ok;
    u_host.access(1'b0, address, 32'h0, data, ok);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  function automatic logic [31:0] tap_readback(input logic [31:0] value);
    return {{4{value[27]}}, value[27:16], {4{value[11]}}, value[11:0]};
  endfunction

  // case files
  task automatic open_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name};
    $readmemh({folder, "/meta.hex"}, meta, 0, 16);
    word_count = meta[0];
    block_count = meta[1];
    compare_from = meta[2];
    alternative_count = meta[3];
    if (word_count != 16 * block_count || compare_from < 1 || compare_from >= block_count) begin
      $display("BENCH FAIL case %s: meta gives %0d words, %0d blocks, comparison from block %0d",
               name, word_count, block_count, compare_from);
      $error("moira_fde_tb");
      $finish;
    end
    u_source.load({folder, "/adc.hex"}, word_count);
    $readmemh({folder, "/taps.hex"}, taps);
    u_band0.load({folder, "/expected_b0.hex"}, block_count, alternative_count);
    u_band1.load({folder, "/expected_b1.hex"}, block_count, alternative_count);
    u_band2.load({folder, "/expected_b2.hex"}, block_count, alternative_count);
    watchdog_cycles = 2 * word_count + 80000;
    $display("case %s: %0d blocks, compared from block %0d, %0d alternatives", name, block_count, compare_from,
             alternative_count);
  endtask

  // both resets from power-up, with adc_valid low
  task automatic power_up();
    repeat (5) @(posedge clk);
    armed = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_armed = 1'b1;
    #1.1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #0.37;
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic check_identity();
    logic [31:0] id;
    logic        adapts;
    read_register(ID_ADDRESS, id);
    lanes = id[7:0];
    if (id !== ID_BASE + 2 && id !== ID_BASE + 6) fail($sformatf("ID reads 0x%08h", id));
    // a case that never releases freeze gives the same symbols with either number of lanes
    adapts = 1'b0;
    for (int band = 0; band < 3; band++) begin
      if (!meta[10 + band][28]) adapts = 1'b1;
      if (meta[7 + band] != 32'hffff_ffff && !meta[13 + band][28]) adapts = 1'b1;
    end
    if (adapts && meta[16] != lanes)
      fail($sformatf("case %s is made for %0d lanes, the design has %0d", case_name, meta[16], lanes));
  endtask

  task automatic check_reset_registers();
    for (int band = 0; band < 3; band++)
      expect_register(CONFIG_ADDRESS + band, CONFIG_RESET, CONFIG_RESET_FIELDS, "BAND_CONFIG reset value");
    expect_register(STATUS_ADDRESS, 32'h0, 32'h7, "STATUS reset value");
  endtask

  task automatic configure_bands();
    for (int band = 0; band < 3; band++) begin
      write_register(CONFIG_ADDRESS + band, meta[10 + band]);
      expect_register(CONFIG_ADDRESS + band, meta[10 + band], CONFIG_FIELDS, "BAND_CONFIG");
    end
  endtask

  // a new stream: the next word presented is the first enabled cycle after reset
  task automatic start_stream(input int first_word, input int last_block);
    int hop;
    hop = first_word / 16;
    @(posedge clk);
    u_source.restart(first_word);
    @(posedge clk);
    u_band0.restart(enabled_count, hop, compare_from, last_block);
    u_band1.restart(enabled_count, hop, compare_from, last_block);
    u_band2.restart(enabled_count, hop, compare_from, last_block);
    stream_active = 1'b1;
  endtask

  task automatic stop_stream();
    u_band0.stop();
    u_band1.stop();
    u_band2.stop();
    stream_active = 1'b0;
  endtask

  // taps go in while adc_valid is mostly low, so that few words pass
  task automatic load_taps(input int traffic_mode);
    u_source.mode = 2;
    for (int index = 0; index < TAPS; index++) write_register(TAP_ADDRESS + index, taps[index]);
    u_source.mode = traffic_mode;
  endtask

  task automatic check_load_time();
    int limit;
    limit = 16 * compare_from;
    if (u_source.position > limit)
      fail($sformatf("taps in place only at word %0d, case %s needs them by word %0d", u_source.position, case_name, limit));
    $display("taps in place at word %0d (block %0d of the stream)", u_source.position, u_source.presented / 16);
  endtask

  task automatic issue_events();
    bit done [3];
    bit crowded;
    bit paused;
    int traffic_mode;
    paused = 1'b0;
    traffic_mode = 1;
    for (int band = 0; band < 3; band++) done[band] = (meta[7 + band] == 32'hffff_ffff);
    for (int round = 0; round < 3; round++) begin
      int next;
      next = -1;
      for (int band = 0; band < 3; band++) begin
        if (!done[band] && (next < 0 || meta[7 + band] < meta[7 + next])) next = band;
      end
      if (next < 0) break;
      while (u_source.position < meta[7 + next]) @(posedge clk);
      done[next] = 1'b1;

      // events closer together than one access are written with the traffic paused, so each lands at its own word
      crowded = 1'b0;
      for (int band = 0; band < 3; band++) begin
        if (!done[band] && meta[7 + band] < meta[7 + next] + 256) crowded = 1'b1;
      end
      if (crowded || paused) begin
        traffic_mode = u_source.mode;
        u_source.mode = 0;
        paused = 1'b1;
      end
      $display("band %0d event 0x%08h issued at word %0d (case: %0d)%s", next, meta[13 + next], u_source.position,
               meta[7 + next], paused ? ", traffic paused" : "");
      write_register(CONFIG_ADDRESS + next, meta[13 + next]);
      if (paused) begin
        u_source.mode = traffic_mode;
        paused = crowded;
      end
    end
  endtask

  function automatic int least_block_done();
    int least;
    least = u_band0.symbol_count / 8;
    if (u_band1.symbol_count / 8 < least) least = u_band1.symbol_count / 8;
    if (u_band2.symbol_count / 8 < least) least = u_band2.symbol_count / 8;
    return least;
  endfunction

  // present words until every band has given all of block last of the stream
  task automatic wait_block(input int last);
    int limit;
    limit = u_source.presented + 16 * (last - least_block_done()) + 400;
    while (least_block_done() < last && u_source.presented < limit) @(posedge clk);
    if (least_block_done() < last)
      fail($sformatf("block %0d of the stream not complete: bands reached %0d %0d %0d", last, u_band0.symbol_count / 8,
                     u_band1.symbol_count / 8, u_band2.symbol_count / 8));
  endtask

  task automatic check_compared(input int expected_blocks);
    if (u_band0.blocks_compared != expected_blocks || u_band1.blocks_compared != expected_blocks ||
        u_band2.blocks_compared != expected_blocks)
      fail($sformatf("compared %0d %0d %0d blocks, expected %0d", u_band0.blocks_compared, u_band1.blocks_compared,
                     u_band2.blocks_compared, expected_blocks));
  endtask

  task automatic finish_run();
    int worst;
    u_source.mode = 0;
    repeat (8) @(posedge clk);
    worst = u_band0.worst_latency;
    if (u_band1.worst_latency > worst) worst = u_band1.worst_latency;
    if (u_band2.worst_latency > worst) worst = u_band2.worst_latency;
    $display("blocks compared %0d %0d %0d, worst first-symbol latency %0d enabled cycles", u_band0.blocks_compared,
             u_band1.blocks_compared, u_band2.blocks_compared, worst);
    if (meta[7] != 32'hffff_ffff || meta[8] != 32'hffff_ffff || meta[9] != 32'hffff_ffff)
      $display("alternatives left: band 0:%s, band 1:%s, band 2:%s", u_band0.alive_list(), u_band1.alive_list(),
               u_band2.alive_list());
    $display("register accesses %0d, symbol ports first left 0 at most %0d %0d %0d enabled cycles before a first transfer",
             u_host.accesses, u_band0.lead_worst, u_band1.lead_worst, u_band2.lead_worst);
    $display("FIGURE cycles %0d", clk_cycles);
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, total_failures());
      $error("moira_fde_tb");
    end
    $finish;
  endtask

  // whole-case run: configuration before traffic, taps while frozen, events in traffic
  // the adapted case follows the number of lanes that the ID register gives
  task automatic open_adapt_case(input string name = "adapt");
    logic [31:0] id;
    read_register(ID_ADDRESS, id);
    open_case(id[7:0] == 8'd2 ? {name, "_lanes2"} : name);
  endtask

  task automatic run_case(input string name, input int drop_one_in);
    if (name == "adapt" || name == "adapt_qam" || name == "limits") begin
      power_up();
      open_adapt_case(name);
    end else begin
      open_case(name);
      power_up();
    end
    check_identity();
    configure_bands();
    u_source.drop_one_in = drop_one_in;
    start_stream(0, block_count);
    load_taps(1);
    check_load_time();
    issue_events();
    wait_block(block_count - 1);
    check_compared(block_count - compare_from);
  endtask

  task automatic test_workload();
    int symbols;
    int cycles;
    int worst;
    power_up();
    open_adapt_case();
    u_band0.rate_window(compare_from, block_count - 1);
    u_band1.rate_window(compare_from, block_count - 1);
    u_band2.rate_window(compare_from, block_count - 1);
    check_identity();
    configure_bands();
    u_source.drop_one_in = 64;
    start_stream(0, block_count);
    load_taps(1);
    check_load_time();
    issue_events();
    wait_block(block_count - 1);
    check_compared(block_count - compare_from);
    symbols = u_band0.rate_symbols + u_band1.rate_symbols + u_band2.rate_symbols;
    cycles = u_band0.rate_to - u_band0.rate_from;
    worst = u_band0.worst_latency;
    if (u_band1.worst_latency > worst) worst = u_band1.worst_latency;
    if (u_band2.worst_latency > worst) worst = u_band2.worst_latency;
    if (cycles > 0) $display("FIGURE sym_per_kcycle %0d", (symbols * 1000 + cycles / 2) / cycles);
    else fail("no steady-state blocks to measure the symbol rate over");
    $display("FIGURE sample_to_symbol_cycles %0d", worst);
    $display("FIGURE steady_start_ns %0d", int'(u_band0.rate_from_time));
    $display("FIGURE steady_end_ns %0d", int'(u_band0.rate_to_time));
  endtask

  // reset, configuration and a tap write while adc_valid is low
  task automatic test_valid_low();
    logic [31:0] data;
    bit acknowledged;
    bit released;
    int last;
    open_case("frozen");
    power_up();
    check_identity();
    check_reset_registers();
    configure_bands();
    if (u_source.presented != 0 || adc_valid !== 1'b0) fail("adc_valid rose during the configuration");

    last = (compare_from + 24 < block_count) ? compare_from + 24 : block_count;
    start_stream(0, last);
    u_host.raise(1'b1, TAP_ADDRESS, taps[0]);
    u_host.wait_ack(40, data, acknowledged);
    if (acknowledged) fail("TAP write acknowledged while adc_valid was low");
    u_source.mode = 2;
    u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
    if (!acknowledged) fail("TAP write not acknowledged once adc_valid returned");
    u_host.drop(released);
    if (!released) fail("reg_ack did not fall after the TAP write");
    expect_register(TAP_ADDRESS, tap_readback(taps[0]), 32'hffff_ffff, "TAP read while frozen");

    for (int index = 1; index < TAPS; index++) write_register(TAP_ADDRESS + index, taps[index]);
    u_source.mode = 0;
    u_host.raise(1'b0, TAP_ADDRESS + 40, 32'h0);
    u_host.wait_ack(40, data, acknowledged);
    if (acknowledged) fail("TAP read acknowledged while adc_valid was low");
    u_source.mode = 1;
    u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
    if (!acknowledged) fail("TAP read not acknowledged once adc_valid returned");
    else if (data !== tap_readback(taps[40]))
      fail($sformatf("TAP read of band 1 bin 8 gives 0x%08h, expected 0x%08h", data, tap_readback(taps[40])));
    u_host.drop(released);
    if (!released) fail("reg_ack did not fall after the TAP read");
    check_load_time();

    // a long stretch of adc_valid low in the middle of a block
    wait_block(compare_from + 2);
    repeat (7) @(posedge clk);
    u_source.mode = 0;
    repeat (300) @(posedge clk);
    u_source.mode = 1;
    wait_block(last - 1);
    check_compared(last - compare_from);
  endtask

  // rst_n alone, before traffic and in the middle of it
  task automatic test_reset_main();
    logic [31:0] data;
    bit acknowledged;
    bit released;
    int first_hop;
    int first_block;
    int last;
    int compared;
    open_case("frozen");

    // an access raised during rst_n waits for its end
    repeat (5) @(posedge clk);
    armed = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_armed = 1'b1;
    #1.1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #0.1;
    forbid_ack = 1'b1;
    u_host.raise(1'b0, ID_ADDRESS, 32'h0);
    repeat (12) @(posedge reg_clk);
    #0.37;
    rst_n = 1'b1;
    forbid_ack = 1'b0;
    u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
    if (!acknowledged) fail("ID read raised during rst_n not acknowledged after it");
    else if (data !== ID_BASE + 2 && data !== ID_BASE + 6) fail($sformatf("ID read after rst_n gives 0x%08h", data));
    u_host.drop(released);
    if (!released) fail("reg_ack did not fall after the ID read");
    check_identity();
    configure_bands();
    u_source.drop_one_in = 64;
    last = (compare_from + 12 < block_count) ? compare_from + 12 : block_count;
    start_stream(0, last);
    load_taps(1);
    check_load_time();
    wait_block(last - 1);
    check_compared(last - compare_from);
    compared = last - compare_from;

    // rst_n alone in traffic, no access in flight
    repeat (5) @(posedge clk);
    #0.21;
    forbid_ack = 1'b1;
    rst_n = 1'b0;
    stop_stream();
    repeat (60) @(posedge clk);
    u_source.mode = 0;
    repeat (6) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    forbid_ack = 1'b0;

    // an access in the first reg_clk cycle after rst_n
    u_host.access(1'b0, CONFIG_ADDRESS + 1, 32'h0, data, acknowledged);
    if (!acknowledged) fail("BAND_CONFIG read in the first reg_clk cycle after rst_n not acknowledged");
    else if ((data & CONFIG_RESET_FIELDS) !== CONFIG_RESET)
      fail($sformatf("BAND_CONFIG 1 after rst_n reads 0x%08h", data));
    check_reset_registers();
    configure_bands();

    // resume at a later hop, reload the taps and compare against the same case
    first_hop = 3;
    start_stream(16 * first_hop, last);
    load_taps(1);
    first_block = first_hop + u_source.presented / 16 + 2;
    if (first_block < compare_from) first_block = compare_from;
    if (first_block >= last) fail($sformatf("taps reloaded too late: block %0d, case ends at %0d", first_block, last));
    u_band0.first_compared = first_block;
    u_band1.first_compared = first_block;
    u_band2.first_compared = first_block;
    wait_block(last - 1 - first_hop);
    check_compared(compared + last - first_block);
  endtask

  // reg_rst_n for three reg_clk cycles, starting delay cycles after reg_ack rose
  task automatic reset_in_acknowledge(input int delay);
    repeat (delay) @(posedge reg_clk);
    #0.4;
    reg_rst_n = 1'b0;
    u_host.abandon();
    repeat (3) @(posedge reg_clk);
    #0.4;
    reg_rst_n = 1'b1;
  endtask

  // a read whose done level is still up when reg_rst_n ends, then an access in the first reg_clk cycle after it
  task automatic stale_done(input int delay, input int band);
    logic [31:0] data;
    logic [31:0] config_word;
    bit acknowledged;
    u_host.raise(1'b0, ID_ADDRESS, 32'h0);
    u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
    if (!acknowledged) fail("ID read before reg_rst_n not acknowledged");
    reset_in_acknowledge(delay);
    u_host.access(1'b0, CONFIG_ADDRESS + band, 32'h0, data, acknowledged);
    if (acknowledged && (data & CONFIG_FIELDS) !== (meta[10 + band] & CONFIG_FIELDS))
      fail($sformatf("BAND_CONFIG %0d read right after reg_rst_n in an acknowledge gives 0x%08h, expected 0x%08h", band,
                     data, meta[10 + band]));

    // a write in the same place lands; the step of a frozen band does not change its symbols
    u_host.raise(1'b0, ID_ADDRESS, 32'h0);
    u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
    reset_in_acknowledge(delay);
    config_word = meta[10 + band] ^ (32'(delay + 1) << 20);
    write_register(CONFIG_ADDRESS + band, config_word);
    expect_register(CONFIG_ADDRESS + band, config_word, CONFIG_FIELDS, "BAND_CONFIG written right after reg_rst_n");
    meta[10 + band] = config_word;
  endtask

  // a TAP read of band 1 dropped by reg_rst_n while it waits for adc_valid, then another access raised in the first
  // reg_clk cycle after the release with adc_valid still low
  task automatic dropped_tap(input int follow);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [9:0]  address;
    logic        write;
    string       what;
    bit acknowledged;
    bit released;
    int presented;
    u_source.mode = 0;
    u_host.raise(1'b0, TAP_ADDRESS + 32 + 5, 32'h0);
    u_host.wait_ack(20, data, acknowledged);
    if (acknowledged) fail("TAP read of band 1 acknowledged while adc_valid was low");
    presented = u_source.presented;
    reset_in_acknowledge(0);

    write = 1'b0;
    mask = 32'hffff_ffff;
    case (follow)
      0: begin
        address = CONFIG_ADDRESS + 1;
        expected = meta[11];
        mask = CONFIG_FIELDS;
        what = "BAND_CONFIG 1 read";
      end
      1: begin
        write = 1'b1;
        address = CONFIG_ADDRESS + 1;
        expected = meta[11] ^ 32'h0050_0000;
        what = "BAND_CONFIG 1 write";
      end
      2: begin
        address = ID_ADDRESS;
        expected = ID_BASE + lanes;
        what = "ID read";
      end
      3: begin
        address = TAP_ADDRESS + 32 + 8;
        expected = tap_readback(taps[32 + 8]);
        what = "TAP read of band 1";
      end
      default: begin
        address = TAP_ADDRESS + 4;
        expected = tap_readback(taps[4]);
        what = "TAP read of band 0";
      end
    endcase
    u_host.raise(write, address, expected);

    // configuration and ID never wait for adc_valid, a tap access waits for enabled cycles
    u_host.wait_ack(20, data, acknowledged);
    if (address < TAP_ADDRESS) begin
      if (!acknowledged) fail($sformatf("%s after a dropped TAP read not acknowledged with adc_valid low", what));
    end else begin
      if (acknowledged) fail($sformatf("%s after a dropped TAP read acknowledged with adc_valid low", what));
      u_source.mode = 1;
      u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
      if (!acknowledged) fail($sformatf("%s after a dropped TAP read not acknowledged once adc_valid returned", what));
    end
    if (acknowledged && !write && (data & mask) !== (expected & mask))
      fail($sformatf("%s after a dropped TAP read gives 0x%08h, expected 0x%08h", what, data, expected));
    if (acknowledged) begin
      u_host.drop(released);
      if (!released) fail($sformatf("reg_ack did not fall after the %s", what));
    end else begin
      u_host.abandon();
    end
    if (write) begin
      expect_register(address, expected, CONFIG_FIELDS, "BAND_CONFIG written after a dropped TAP read");
      meta[11] = expected;
    end
    if (address < TAP_ADDRESS && u_source.presented != presented)
      fail($sformatf("adc_valid rose during the %s after a dropped TAP read", what));

    // traffic returns and the dropped read finishes in its band
    u_source.mode = 1;
    repeat (40) @(posedge reg_clk);
  endtask

  // reg_rst_n alone, in traffic and in an access
  task automatic test_reset_reg();
    logic [31:0] data;
    bit acknowledged;
    bit released;
    int last;
    open_case("frozen");
    power_up();
    check_identity();
    configure_bands();
    u_source.drop_one_in = 64;
    last = (compare_from + 30 < block_count) ? compare_from + 30 : block_count;
    start_stream(0, last);
    load_taps(1);
    check_load_time();
    wait_block(compare_from + 2);

    // reset in the middle of an ID read; the host gives up the request
    u_host.raise(1'b0, ID_ADDRESS, 32'h0);
    repeat (2) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    u_host.abandon();
    repeat (2) @(posedge reg_clk);
    #0.1;
    forbid_ack = 1'b1;
    repeat (6) @(posedge reg_clk);
    #2.3;
    reg_rst_n = 1'b1;
    forbid_ack = 1'b0;

    // an access in the first reg_clk cycle after reg_rst_n
    u_host.access(1'b0, CONFIG_ADDRESS + 1, 32'h0, data, acknowledged);
    if (!acknowledged) fail("BAND_CONFIG read in the first reg_clk cycle after reg_rst_n not acknowledged");
    else if ((data & CONFIG_FIELDS) !== (meta[11] & CONFIG_FIELDS))
      fail($sformatf("BAND_CONFIG 1 after reg_rst_n reads 0x%08h, expected 0x%08h", data, meta[11]));
    write_register(CONFIG_ADDRESS, meta[10]);
    expect_register(CONFIG_ADDRESS, meta[10], CONFIG_FIELDS, "BAND_CONFIG after reg_rst_n");
    wait_block(compare_from + 8);

    // a request raised during reg_rst_n and still high at its end starts an access
    #0.9;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #0.1;
    forbid_ack = 1'b1;
    u_host.raise(1'b0, CONFIG_ADDRESS + 2, 32'h0);
    repeat (6) @(posedge reg_clk);
    #1.9;
    reg_rst_n = 1'b1;
    forbid_ack = 1'b0;
    u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
    if (!acknowledged) fail("request held across reg_rst_n not acknowledged after it");
    else if ((data & CONFIG_FIELDS) !== (meta[12] & CONFIG_FIELDS))
      fail($sformatf("BAND_CONFIG 2 read across reg_rst_n gives 0x%08h, expected 0x%08h", data, meta[12]));
    u_host.drop(released);
    if (!released) fail("reg_ack did not fall after the access across reg_rst_n");

    // the done level of the dropped access outlives a short reg_rst_n when clk is slower than reg_clk
    for (int trial = 0; trial < 6; trial++) begin
      if (trial == 3) set_clk_period(12.0);
      stale_done(trial % 3, trial % 3);
    end
    set_clk_period(period_main);

    // a tap read that reg_rst_n drops while it waits for adc_valid completes once traffic returns, unseen
    u_source.mode = 0;
    u_host.raise(1'b0, TAP_ADDRESS + 37, 32'h0);
    u_host.wait_ack(20, data, acknowledged);
    if (acknowledged) fail("TAP read acknowledged while adc_valid was low");
    reset_in_acknowledge(0);
    u_source.mode = 1;
    repeat (60) @(posedge reg_clk);
    u_host.access(1'b0, CONFIG_ADDRESS + 1, 32'h0, data, acknowledged);
    if (acknowledged && (data & CONFIG_FIELDS) !== (meta[11] & CONFIG_FIELDS))
      fail($sformatf("BAND_CONFIG 1 read after a dropped TAP read gives 0x%08h, expected 0x%08h", data, meta[11]));
    expect_register(ID_ADDRESS, ID_BASE + lanes, 32'hffff_ffff, "ID after a dropped TAP read");
    expect_register(TAP_ADDRESS + 37, tap_readback(taps[37]), 32'hffff_ffff, "TAP read after reg_rst_n");
    for (int follow = 0; follow < 5; follow++) dropped_tap(follow);
    $display("dropped TAP reads followed by five accesses, stream at word %0d", u_source.position);
    wait_block(last - 1);
    check_compared(last - compare_from);
  endtask

  // tap accesses refused while a band adapts, ID, STATUS and unmapped addresses
  task automatic test_refused();
    logic [9:0] unmapped [8];
    int last;
    int release_word;
    unmapped = '{10'h002, 10'h00f, 10'h013, 10'h01f, 10'h0ff, 10'h160, 10'h1ff, 10'h3ff};
    power_up();
    open_adapt_case();
    check_identity();
    configure_bands();
    u_source.drop_one_in = 64;
    start_stream(0, block_count);
    load_taps(1);

    // read back while frozen
    u_source.mode = 2;
    for (int index = 0; index < TAPS; index++)
      expect_register(TAP_ADDRESS + index, tap_readback(taps[index]), 32'hffff_ffff, "TAP read while frozen");
    u_source.mode = 1;
    check_load_time();
    expect_register(STATUS_ADDRESS, 32'h0, 32'h7, "STATUS after frozen accesses");
    issue_events();

    // every tap of every band while adapting
    release_word = u_source.position;
    while (u_source.position < release_word + 16 * 12) @(posedge clk);
    u_source.mode = 2;
    for (int band = 0; band < 3; band++) begin
      write_register(TAP_ADDRESS + 32 * band + 5, 32'h0123_0456);
      expect_register(STATUS_ADDRESS, (32'h1 << (band + 1)) - 1, 32'h7, "STATUS after a refused TAP write");
      for (int bin = 0; bin < 32; bin++) begin
        write_register(TAP_ADDRESS + 32 * band + bin, ~taps[32 * band + bin] & 32'h0fff_0fff);
        expect_register(TAP_ADDRESS + 32 * band + bin, 32'h0, 32'hffff_ffff, "TAP read while adapting");
      end
    end
    u_source.mode = 1;
    expect_register(ID_ADDRESS, ID_BASE + lanes, 32'hffff_ffff, "ID");
    write_register(ID_ADDRESS, 32'hffff_ffff);
    expect_register(ID_ADDRESS, ID_BASE + lanes, 32'hffff_ffff, "ID after a write");
    expect_register(STATUS_ADDRESS, 32'h7, 32'h7, "STATUS stays set");
    write_register(STATUS_ADDRESS, 32'h2);
    expect_register(STATUS_ADDRESS, 32'h5, 32'h7, "STATUS after clearing bit 1");
    write_register(STATUS_ADDRESS, 32'h5);
    expect_register(STATUS_ADDRESS, 32'h0, 32'h7, "STATUS after clearing bits 0 and 2");
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hffff_ffff);
      expect_register(unmapped[index], 32'h0, 32'hffff_ffff, "unmapped address");
    end
    for (int band = 0; band < 3; band++)
      expect_register(CONFIG_ADDRESS + band, meta[13 + band], CONFIG_FIELDS, "BAND_CONFIG after the refused accesses");

    // the adapted output stays exact for a while after
    last = u_source.position / 16 + 16;
    if (last > block_count) last = block_count;
    u_band0.end_compared = last;
    u_band1.end_compared = last;
    u_band2.end_compared = last;
    wait_block(last - 1);
    check_compared(last - compare_from);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    u_source.seed(32'h1);
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) u_source.seed(seed);
    end
    $display("test %s, clk %0.3f ns", test_name, clk_period);
    case (test_name)
      "workload": test_workload();
      "stalls": run_case("adapt_qam", 3);
      "noise": run_case("noise", 16);
      "limits": run_case("limits", 32);
      "frozen": run_case("frozen", 0);
      "config": run_case("config", 64);
      "saturate": run_case("saturate", 0);
      "valid_low": test_valid_low();
      "reset_main": test_reset_main();
      "reset_reg": test_reset_reg();
      "refused": test_refused();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
