`timescale 1ns/1ps

module moira_fde_tb;

  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] CONFIG_ADDRESS = 10'h010;
  localparam logic [9:0] TAP_ADDRESS = 10'h100;
  localparam logic [31:0] ID_BASE = 32'h4d46_0100;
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

  // The host's request, write, address and data reach the block's pins 100 ps after the reg_clk edge at which the host
  // changes them, as from a host register's clock-to-output delay; the interface's minimum input delay of 0 is met by
  // the block's hold timing. Changed in the same time step as the edge, they met the block's first register in a race
  // that the simulator decided one way for the RTL and the reference netlist, which then saw a change at that same edge,
  // one reg_clk cycle early in each phase of the handshake, and the other way for the routed netlist.
  wire         reg_req_pin;
  wire         reg_write_pin;
  wire  [9:0]  reg_addr_pin;
  wire  [31:0] reg_wdata_pin;
  assign #0.1 reg_req_pin = reg_req;
  assign #0.1 reg_write_pin = reg_write;
  assign #0.1 reg_addr_pin = reg_addr;
  assign #0.1 reg_wdata_pin = reg_wdata;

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
    .reg_req   (reg_req_pin),
    .reg_write (reg_write_pin),
    .reg_addr  (reg_addr_pin),
    .reg_wdata (reg_wdata_pin),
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

  // case files, under tests/cases unless +cases= names another folder
  function automatic string cases_folder();
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    return folder;
  endfunction

  task automatic open_case(input string name);
    string folder;
    case_name = name;
    folder = {cases_folder(), "/", name};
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
    expect_register(STATUS_ADDRESS, 32'h0, 32'hffff_ffff, "STATUS reset value");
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

  // STATUS flags
  localparam logic [31:0] REFUSED_BITS = 32'h07;
  localparam logic [31:0] CLIP_BITS = 32'h38;
  localparam int SETTLE_CYCLES = 49;
  localparam int OFFSET_LOW = 2;
  localparam int OFFSET_HIGH = 18;
  localparam realtime REG_CLK_PERIOD = 5.0;
  localparam realtime EDGE_MARGIN = 0.001;

  // handshake edges and the enabled cycles counted by then
  realtime ack_rose = 0.0;
  realtime request_rose = 0.0;
  int      ack_rose_enabled = 0;
  int      request_rose_enabled = 0;

  always @(posedge reg_ack) begin
    ack_rose = $realtime;
    ack_rose_enabled = enabled_count;
  end

  always @(posedge reg_req) begin
    request_rose = $realtime;
    request_rose_enabled = enabled_count;
  end

  // A read must show a clipped symbol whose flag edge lies between the acknowledge of the last clear and the read's
  // request, and may show one up to its own acknowledge that followed the last clear's request. Bands at a raised
  // gain are read with traffic held and take an exact expectation instead.
  bit          clip_checked [3] = '{default: 1'b0};
  bit          clip_seen [3] = '{default: 1'b0};
  realtime     clip_must_from [3] = '{default: 0.0};
  realtime     clip_may_from [3] = '{default: 0.0};
  logic [2:0]  clip_explicit = 3'b000;
  logic [2:0]  clip_expected = 3'b000;
  logic [2:0]  clip_either = 3'b000;
  bit          refused_checked = 1'b0;
  logic [2:0]  refused_expected = 3'b000;
  logic [2:0]  refused_either = 3'b000;
  int          clip_band = -1;
  int          status_reads = 0;
  int          status_must_reads = 0;

  function automatic bit band_clipped(input int band, input realtime from, input realtime to, input bit with_unknown);
    case (band)
      0: return u_band0.clipped_within(from, to, with_unknown);
      1: return u_band1.clipped_within(from, to, with_unknown);
      default: return u_band2.clipped_within(from, to, with_unknown);
    endcase
  endfunction

  function automatic realtime band_last_clip(input int band);
    case (band)
      0: return u_band0.last_clip();
      1: return u_band1.last_clip();
      default: return u_band2.last_clip();
    endcase
  endfunction

  function automatic int band_symbols_before_clip(input int band, input int search);
    case (band)
      0: return u_band0.symbols_before_clip(search);
      1: return u_band1.symbols_before_clip(search);
      default: return u_band2.symbols_before_clip(search);
    endcase
  endfunction

  task automatic status_reset();
    for (int band = 0; band < 3; band++) begin
      clip_must_from[band] = $realtime;
      clip_may_from[band] = $realtime;
      clip_seen[band] = 1'b0;
    end
    clip_expected = 3'b000;
    clip_either = 3'b000;
    refused_expected = 3'b000;
    refused_either = 3'b000;
  endtask

  task automatic check_status(input logic [31:0] data, input realtime raised, input realtime acknowledged,
                              input string what);
    bit must;
    bit may;
    logic flag;
    status_reads++;
    if (data[31:6] !== 26'h0) fail($sformatf("%s: STATUS reads 0x%08h, bits 31:6 set", what, data));
    if (refused_checked) begin
      for (int band = 0; band < 3; band++) begin
        if (refused_either[band]) refused_expected[band] = data[band];
        else if (data[band] !== refused_expected[band])
          fail($sformatf("%s: STATUS bit %0d (refused access, band %0d) reads %b, expected %b", what, band, band,
                         data[band], refused_expected[band]));
      end
      refused_either = 3'b000;
    end
    for (int band = 0; band < 3; band++) begin
      flag = data[3 + band];
      if (clip_explicit[band]) begin
        if (clip_either[band]) clip_expected[band] = flag;
        else if (flag !== clip_expected[band])
          fail($sformatf("%s: STATUS bit %0d (clip, band %0d) reads %b, expected %b", what, 3 + band, band, flag,
                         clip_expected[band]));
        clip_either[band] = 1'b0;
      end else if (clip_checked[band]) begin
        must = clip_seen[band] || band_clipped(band, clip_must_from[band], raised, 1'b0);
        may = band_clipped(band, clip_may_from[band] + EDGE_MARGIN, acknowledged - EDGE_MARGIN, 1'b1);
        if (must) status_must_reads++;
        if (must && flag !== 1'b1)
          fail($sformatf("%s: STATUS bit %0d (clip, band %0d) reads %b, but a clipped symbol left after the last clear and before the read",
                         what, 3 + band, band, flag));
        else if (!may && flag !== 1'b0)
          fail($sformatf("%s: STATUS bit %0d (clip, band %0d) reads %b, but no clipped symbol left between the last clear and the acknowledge",
                         what, 3 + band, band, flag));

        // a flag read as set stays set until cleared, one read as clear had seen every earlier symbol
        if (flag === 1'b1) clip_seen[band] = 1'b1;
        else if (raised > clip_may_from[band]) clip_may_from[band] = raised;
      end
    end
  endtask

  task automatic read_status(output logic [31:0] data, input string what);
    realtime raised;
    bit acknowledged;
    bit released;
    u_host.raise(1'b0, STATUS_ADDRESS, 32'h0);
    raised = $realtime;
    u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("%s: STATUS read not acknowledged", what));
      u_host.abandon();
      return;
    end
    check_status(data, raised, $realtime, what);
    u_host.drop(released);
    if (!released) fail($sformatf("%s: reg_ack did not fall after the STATUS read", what));
  endtask

  task automatic cleared(input logic [31:0] value, input realtime raised, input realtime acknowledged);
    for (int band = 0; band < 3; band++) begin
      if (value[3 + band]) begin
        clip_may_from[band] = raised;
        clip_must_from[band] = acknowledged;
        clip_seen[band] = 1'b0;
        clip_expected[band] = 1'b0;
      end
    end
    refused_expected = refused_expected & ~value[2:0];
  endtask

  task automatic write_status(input logic [31:0] value, input string what);
    logic [31:0] ignored;
    realtime raised;
    bit acknowledged;
    bit released;
    u_host.raise(1'b1, STATUS_ADDRESS, value);
    raised = $realtime;
    u_host.wait_ack(u_host.timeout_cycles, ignored, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("%s: STATUS write not acknowledged", what));
      u_host.abandon();
      return;
    end
    cleared(value, raised, $realtime);
    u_host.drop(released);
    if (!released) fail($sformatf("%s: reg_ack did not fall after the STATUS write", what));
  endtask

  // adc_valid low with every word already presented through the pipeline
  task automatic hold_traffic();
    @(negedge clk);
    u_source.budget = 0;
    u_source.mode = 3;
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (enabled_count != u_source.total)
      fail($sformatf("traffic held with %0d enabled cycles counted for %0d words", enabled_count, u_source.total));
  endtask

  task automatic present_words(input int count);
    int target;
    @(negedge clk);
    target = u_source.total + count;
    u_source.budget = count;
    while (u_source.total < target) @(posedge clk);
    repeat (4) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic resume_traffic();
    @(negedge clk);
    u_source.mode = 1;
  endtask

  // traffic held so that the next enabled cycle transfers a clipped symbol of the band
  task automatic hold_before_clip(input int band, output bit found);
    int ahead;
    int ordinal;
    hold_traffic();
    ahead = band_symbols_before_clip(band, 8 * 64);
    found = (ahead >= 0);
    if (!found) begin
      fail($sformatf("no clipped symbol of band %0d within 64 blocks of word %0d", band, u_source.position));
      return;
    end
    ordinal = u_band0.last_enabled + 2 + 2 * ahead;
    if (ordinal < u_source.total) begin
      fail($sformatf("next symbol due at enabled cycle %0d, %0d already presented", ordinal, u_source.total));
      found = 1'b0;
      return;
    end
    present_words(ordinal - u_source.total);
  endtask

  realtime last_clk_edge = 0.0;

  always @(posedge clk) last_clk_edge = $realtime;

  // One access raised against one clipped symbol whose flag edge falls offset clk edges after the first clk edge that
  // follows the reg_clk edge registering the request.
  task automatic meet_trial(input int band, input bit clear, input int offset, output logic flagged, output bit usable);
    logic [31:0] data;
    realtime raised;
    realtime registered;
    realtime anchor;
    realtime anchor_expected;
    realtime acknowledged_at;
    realtime flag_edge;
    bit found;
    bit acknowledged;
    bit released;
    usable = 1'b0;
    flagged = 1'b0;
    hold_before_clip(band, found);
    if (!found) return;
    write_status(CLIP_BITS, "clear before a meeting trial");
    read_status(data, "STATUS after a clear with traffic held");

    u_host.raise(clear, STATUS_ADDRESS, clear ? (32'h8 << band) : 32'h0);
    raised = $realtime;
    anchor_expected = last_clk_edge + clk_period * ($floor((raised + REG_CLK_PERIOD - last_clk_edge) / clk_period) + 1);
    fork
      begin
        @(posedge reg_clk);
        registered = $realtime;
        @(posedge clk);
        anchor = $realtime;
      end
      begin
        #(anchor_expected + clk_period * (offset - 4) + clk_high - $realtime);
        u_source.budget = 1;
      end
    join
    u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
    acknowledged_at = $realtime;
    if (!acknowledged) begin
      fail("STATUS access of a meeting trial not acknowledged");
      u_host.abandon();
      return;
    end
    u_host.drop(released);
    if (!released) fail("reg_ack did not fall after a meeting trial");
    while (u_source.budget != 0) @(posedge clk);
    repeat (4) @(posedge clk);

    flag_edge = band_last_clip(band);
    if (flag_edge <= raised) begin
      fail($sformatf("meeting trial: no clipped symbol of band %0d followed the request", band));
      return;
    end
    if (clear) begin
      cleared(32'h8 << band, raised, acknowledged_at);
      read_status(data, "STATUS after a clear that met a clipped symbol");
    end else begin
      check_status(data, raised, acknowledged_at, "STATUS read that met a clipped symbol");
    end
    flagged = data[3 + band];
    usable = (anchor - registered > 0.01) && (anchor - registered < clk_period - 0.01) &&
             (anchor - anchor_expected < 0.01) && (anchor_expected - anchor < 0.01) &&
             (flag_edge - anchor - clk_period * offset < 0.01) && (anchor + clk_period * offset - flag_edge < 0.01);
    $display("%s raised at %0.3f ns, clipped symbol %0d clk edges after the request reached clk: flag %s", clear ? "clear" : "read",
             raised, offset, flagged ? "set" : "clear");
    if (!usable) $display("meeting trial at offset %0d not used: clk edge at the reg_clk edge or symbol off its edge", offset);
  endtask

  // The first offset at which a read misses the symbol is searched for, and clears are aimed one edge before it and
  // at it. At that edge the clear and the set fall in the same clk cycle, so the flag must stay set.
  task automatic meet_search(input int band, output int missed_from);
    int low;
    int high;
    int middle;
    bit low_seen;
    bit high_seen;
    bit usable;
    logic flagged;
    low = OFFSET_LOW;
    high = OFFSET_HIGH;
    low_seen = 1'b0;
    high_seen = 1'b0;
    missed_from = -1;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      meet_trial(band, 1'b0, middle, flagged, usable);
      if (!usable) return;
      if (flagged) begin
        low = middle;
        low_seen = 1'b1;
      end else begin
        high = middle;
        high_seen = 1'b1;
      end
    end
    if (!low_seen) begin
      meet_trial(band, 1'b0, low, flagged, usable);
      if (!usable) return;
      if (!flagged) fail($sformatf("a read missed a clipped symbol %0d clk edges after the request reached clk", low));
    end
    if (!high_seen) begin
      meet_trial(band, 1'b0, high, flagged, usable);
      if (!usable) return;
      if (flagged) fail($sformatf("a read saw a clipped symbol %0d clk edges after the request reached clk", high));
    end
    missed_from = high;
    $display("reads see a clipped symbol up to offset %0d and miss it from offset %0d", low, high);
  endtask

  task automatic meet_check(input int band, input int missed_from, input bit with_reads);
    logic flagged;
    bit usable;
    if (missed_from < 0) begin
      fail("the read that meets a clipped symbol was not found");
      return;
    end
    if (with_reads) begin
      meet_trial(band, 1'b0, missed_from - 1, flagged, usable);
      if (usable && !flagged) fail($sformatf("a read at offset %0d missed the symbol this time", missed_from - 1));
      meet_trial(band, 1'b0, missed_from, flagged, usable);
      if (usable && flagged) fail($sformatf("a read at offset %0d saw the symbol this time", missed_from));
    end
    meet_trial(band, 1'b1, missed_from - 1, flagged, usable);
    if (!usable) fail("the clear before the meeting cycle was not placed");
    else if (flagged)
      fail($sformatf("a clear at offset %0d kept a symbol that a read there sees, so a clear cannot be aimed at the set",
                     missed_from - 1));
    meet_trial(band, 1'b1, missed_from, flagged, usable);
    if (!usable) fail("the clear in the meeting cycle was not placed");
    else if (!flagged)
      fail($sformatf("a clear at offset %0d removed a flag set in its own clk cycle, so the clear won over the set",
                     missed_from));
  endtask

  // a STATUS write whose request reg_rst_n drops, then a read in the first reg_clk cycle after the reset
  task automatic cut_status_write(input logic [31:0] value, input int delay, input string what);
    logic [31:0] data;
    if (delay < 0) begin
      #0.4;
      reg_rst_n = 1'b0;
      repeat (-delay) @(posedge reg_clk);
      u_host.raise(1'b1, STATUS_ADDRESS, value);
      @(posedge reg_clk);
    end else begin
      u_host.raise(1'b1, STATUS_ADDRESS, value);
      repeat (delay) @(posedge reg_clk);
      #0.4;
      reg_rst_n = 1'b0;
    end
    u_host.abandon();
    repeat (3) @(posedge reg_clk);
    #0.1;
    forbid_ack = 1'b1;
    @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
    forbid_ack = 1'b0;
    for (int band = 0; band < 3; band++) begin
      if (value[3 + band]) begin
        clip_must_from[band] = $realtime;
        clip_seen[band] = 1'b0;
        clip_either[band] = clip_explicit[band];
      end
    end
    refused_either = value[2:0];
    read_status(data, $sformatf("STATUS in the first reg_clk cycle after reg_rst_n cut a write of 0x%02h, %s", value,
                                what));
    $display("STATUS write of 0x%02h with reg_rst_n from reg_clk edge %0d of the request: reads 0x%02h", value, delay,
             data);
  endtask

  task automatic raise_gain(input int band);
    logic [31:0] config_word;
    int current;
    current = 1 + least_block_done();
    case (band)
      0: u_band0.end_compared = current;
      1: u_band1.end_compared = current;
      default: u_band2.end_compared = current;
    endcase
    clip_checked[band] = 1'b0;
    config_word = (meta[10 + band] & ~32'hfff) | 32'hfff;
    write_register(CONFIG_ADDRESS + band, config_word);
    meta[10 + band] = config_word;
  endtask

  task automatic refuse_tap(input int band);
    write_register(TAP_ADDRESS + 32 * band + 3, 32'h0);
    refused_expected[band] = 1'b1;
  endtask

  // traffic at full gain sets every clip flag, then holds
  task automatic set_every_flag(input int blocks);
    resume_traffic();
    repeat (16 * blocks) @(posedge clk);
    hold_traffic();
    clip_expected = 3'b111;
    clip_either = 3'b000;
  endtask

  // taps loaded with adc_valid gated, the flags cleared once they have settled, then reads in traffic
  task automatic status_stream(input string what);
    logic [31:0] data;
    bit acknowledged;
    bit released;
    int settle_from;
    check_identity();
    configure_bands();
    u_source.drop_one_in = 64;
    start_stream(0, block_count);
    clip_explicit = 3'b000;
    for (int band = 0; band < 3; band++) clip_checked[band] = 1'b0;

    // the last tap goes in at the full rate, so that blocks using its old value are in flight at the clear
    u_source.mode = 2;
    for (int index = 0; index < TAPS - 1; index++) write_register(TAP_ADDRESS + index, taps[index]);
    u_source.mode = 1;
    u_host.raise(1'b1, TAP_ADDRESS + TAPS - 1, taps[TAPS - 1]);
    u_host.wait_ack(u_host.timeout_cycles, data, acknowledged);
    settle_from = ack_rose_enabled;
    if (!acknowledged) fail("last TAP write not acknowledged");
    u_host.drop(released);
    check_load_time();
    while (enabled_count < settle_from + SETTLE_CYCLES) @(posedge clk);
    write_status(CLIP_BITS, "clear once the taps have settled");
    $display("%s: STATUS clear raised %0d enabled cycles after the last tap write's reg_ack rose, at word %0d", what,
             request_rose_enabled - settle_from, u_source.position);
    for (int band = 0; band < 3; band++) clip_checked[band] = 1'b1;

    for (int n = 0; n < 7; n++) begin
      read_status(data, {"STATUS read in traffic, ", what});
      if (n == 2) write_status(CLIP_BITS, "clear in traffic");
    end
    #0.9;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    read_status(data, "STATUS in the first reg_clk cycle after reg_rst_n in traffic");
  endtask

  task automatic reset_in_traffic();
    logic [31:0] data;
    resume_traffic();
    repeat (37) @(posedge clk);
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
    status_reset();
    clip_explicit = 3'b111;
    read_status(data, "STATUS in the first reg_clk cycle after rst_n in traffic");
  endtask

  // settle trials
  localparam int SETTLE_LIMIT = 48;
  localparam int SETTLE_SLOT = 0;
  localparam int SETTLE_WATCHDOG = 800000;
  localparam int FIRMWARE_CYCLES = 8;
  localparam int FIRMWARE_READS = 16;

  // a request can follow the previous reg_ack by no fewer reg_clk cycles, since reg_ack must fall first
  localparam int HANDSHAKE_CYCLES = 4;

  // the center tap at its most negative value clips about one symbol in five in bands 1 and 2 of the case
  localparam logic [31:0] SETTLE_TAP = 32'h0800_0800;

  int      settle_base = 0;
  // trial kinds: gain, tap, then both again with traffic held
  int      settle_waits [4][$];
  bit      settle_flags [4][$];
  int      settle_rates [4][$];

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "gain";
      1: return "tap";
      2: return "held gain";
      default: return "held tap";
    endcase
  endfunction

  function automatic string flag_name(input logic flag);
    if (flag === 1'b1) return "set";
    if (flag === 1'b0) return "clear";
    return "unknown";
  endfunction

  task automatic pass_blocks(input int blocks);
    int target;
    target = enabled_count + 16 * blocks;
    while (enabled_count < target) @(posedge clk);
  endtask

  // the case again from word 0, at a hop boundary, when fewer than the given blocks remain
  task automatic settle_refill(input int blocks);
    if (u_source.position + 16 * blocks <= word_count) return;
    hold_traffic();
    present_words((16 - (u_source.total - settle_base) % 16) % 16);
    u_source.restart(0);
    resume_traffic();
    pass_blocks(8);
  endtask

  task automatic settle_setup();
    logic [31:0] data;
    watchdog_cycles = clk_cycles + SETTLE_WATCHDOG;
    $readmemh({cases_folder(), "/clip/meta.hex"}, meta, 0, 16);
    configure_bands();
    u_source.drop_one_in = 64;
    start_stream(0, 0);
    settle_base = enabled_count;
    load_taps(1);
    pass_blocks(8);
    clip_explicit = 3'b111;
    write_status(CLIP_BITS, "clear before the settle trials");
    pass_blocks(4);
    clip_either = 3'b001 << clip_band;
    read_status(data, "STATUS at the case's gain and taps before the settle trials");
  endtask

  // An old gain or tap is written back at a hop phase, and the band's flag is cleared wait_cycles reg_clk cycles
  // after the write back's reg_ack, or after TAP reads of the band.
  task automatic settle_trial(input bit tap_kind, input int band, input int wait_cycles, input bit by_reads,
                              input int phase, output logic flag, output int enabled_wait, output int edges,
                              output int landed);
    logic [31:0] data;
    logic [31:0] ignored;
    logic [31:0] restored;
    logic [9:0]  address;
    realtime     written;
    int          written_enabled;
    bit          acknowledged;
    bit          released;
    string       what;
    flag = 1'bx;
    enabled_wait = -1;
    edges = -1;
    landed = -1;
    what = kind_name(tap_kind);
    address = tap_kind ? TAP_ADDRESS + 10'(32 * band + SETTLE_SLOT) : CONFIG_ADDRESS + 10'(band);
    restored = tap_kind ? taps[32 * band + SETTLE_SLOT] : meta[10 + band];
    // the TAP reads at one in 64 span about 70 blocks
    settle_refill(by_reads ? 100 : 32);

    // old value, seen to clip
    write_status(32'h8 << band, "clear before a settle trial");
    write_register(address, tap_kind ? SETTLE_TAP : restored | 32'hfff);
    pass_blocks(6);
    clip_either = 3'b111;
    read_status(data, $sformatf("STATUS with band %0d at an old %s", band, what));
    if (data[3 + band] !== 1'b1) fail($sformatf("band %0d at an old %s gave no clipped symbol", band, what));

    // write back
    while ((enabled_count - settle_base) % 16 != phase) @(posedge clk);
    u_host.raise(1'b1, address, restored);
    u_host.wait_ack(u_host.timeout_cycles, ignored, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("%s write back of band %0d not acknowledged", what, band));
      u_host.abandon();
      return;
    end
    written = ack_rose;
    written_enabled = ack_rose_enabled;
    landed = (request_rose_enabled - settle_base) % 16;
    u_host.drop(released);
    if (!released) fail($sformatf("reg_ack did not fall after the %s write back", what));

    // wait, clear, and read once every old block has left
    if (by_reads) begin
      for (int bin = 0; bin < FIRMWARE_READS; bin++)
        expect_register(TAP_ADDRESS + 10'(32 * band + bin), tap_readback(taps[32 * band + bin]), 32'hffff_ffff,
                        "TAP read after a write back");
    end else begin
      while (int'(($realtime - written) / REG_CLK_PERIOD) + 1 < wait_cycles) @(posedge reg_clk);
    end
    write_status(32'h8 << band, "clear after a write back");
    enabled_wait = request_rose_enabled - written_enabled;
    edges = int'((request_rose - written) / REG_CLK_PERIOD);
    pass_blocks(4);
    clip_either = 3'b111;
    read_status(data, $sformatf("STATUS after a %s write back and a clear", what));
    flag = data[3 + band];
    if ($isunknown(flag)) fail($sformatf("band %0d: clip flag unknown after a %s write back", band, what));
  endtask

  // Waits run from about 20 to 60 enabled cycles, each at two hop phases in each band. With every_phase set, the two
  // shortest waits take all 16 phases in both bands.
  task automatic settle_sweep(input bit tap_kind, input int rate, input bit every_phase);
    real  per_cycle;
    int   shortest;
    int   longest;
    int   band;
    int   phase;
    int   enabled_wait;
    int   edges;
    int   landed;
    logic flag;
    u_source.drop_one_in = rate;
    per_cycle = REG_CLK_PERIOD / clk_period * (1.0 - 1.0 / rate);
    shortest = int'($floor(20.0 / per_cycle));
    if (shortest < HANDSHAKE_CYCLES) shortest = HANDSHAKE_CYCLES;
    longest = int'($ceil(60.0 / per_cycle));
    for (int wait_cycles = shortest; wait_cycles <= longest; wait_cycles++) begin
      for (int step = 0; step < 32; step++) begin
        if ((!every_phase || wait_cycles > shortest + 1) && step % 8 != step / 16 * 4) continue;
        band = (clip_band + 1 + step / 16) % 3;
        phase = (step + 3 * wait_cycles) % 16;
        settle_trial(tap_kind, band, wait_cycles, 1'b0, phase, flag, enabled_wait, edges, landed);
        if (enabled_wait < 0) continue;
        settle_waits[tap_kind].push_back(enabled_wait);
        settle_flags[tap_kind].push_back(flag === 1'b1);
        settle_rates[tap_kind].push_back(rate);
        $display("settle %s band %0d, one in %0d, phase %0d: %0d reg_clk cycles, %0d enabled cycles, flag %s",
                 kind_name(tap_kind), band, rate, landed, edges, enabled_wait, flag_name(flag));
        if (enabled_wait >= SETTLE_LIMIT && flag !== 1'b0)
          fail($sformatf("settle %s band %0d, one in %0d, phase %0d: flag %b after a clear raised %0d enabled cycles (%0d reg_clk cycles) after the write back's reg_ack",
                         kind_name(tap_kind), band, rate, landed, flag, enabled_wait, edges));
      end
    end
  endtask

  // longest wait that read the flag set and the shortest longer one that read it clear, for one rate or all (0)
  task automatic settle_summary(input int kind, input int rate, output int longest_set);
    int    trials;
    int    first_clear;
    int    shortest;
    int    longest;
    string label;
    string clear_text;
    trials = 0;
    longest_set = -1;
    first_clear = -1;
    shortest = -1;
    longest = -1;
    foreach (settle_waits[kind][n]) begin
      if (rate != 0 && settle_rates[kind][n] != rate) continue;
      trials++;
      if (shortest < 0 || settle_waits[kind][n] < shortest) shortest = settle_waits[kind][n];
      if (settle_waits[kind][n] > longest) longest = settle_waits[kind][n];
      if (settle_flags[kind][n] && settle_waits[kind][n] > longest_set) longest_set = settle_waits[kind][n];
    end
    foreach (settle_waits[kind][n]) begin
      if (rate != 0 && settle_rates[kind][n] != rate) continue;
      if (!settle_flags[kind][n] && settle_waits[kind][n] > longest_set &&
          (first_clear < 0 || settle_waits[kind][n] < first_clear))
        first_clear = settle_waits[kind][n];
    end
    label = kind_name(kind);
    if (rate != 0) label = $sformatf("%s at one in %0d", label, rate);
    clear_text = (first_clear < 0) ? "none" : $sformatf("%0d", first_clear);
    if (longest_set < 0)
      $display("settle %s: flag never set, %0d trials, waits %0d to %0d enabled cycles", label, trials, shortest, longest);
    else
      $display("settle %s: flag set up to a wait of %0d enabled cycles, clear from %s, %0d trials, waits %0d to %0d",
               label, longest_set, clear_text, trials, shortest, longest);
  endtask

  // the two waits that firmware can time
  task automatic firmware_waits();
    int   band;
    int   enabled_wait;
    int   edges;
    int   landed;
    int   least [2];
    int   most [2];
    int   clear [2];
    int   trials [2];
    logic flag;
    string what;
    for (int kind = 0; kind < 2; kind++) begin
      least[kind] = -1;
      most[kind] = -1;
      clear[kind] = 0;
      trials[kind] = 0;
    end
    for (int trial = 0; trial < 16; trial++) begin
      bit by_reads;
      bit tap_kind;
      int rate;
      by_reads = trial >= 8;
      tap_kind = trial[0];
      rate = (by_reads && trial[2]) ? 3 : 64;
      band = (clip_band + 1 + trial[1]) % 3;
      u_source.drop_one_in = rate;
      settle_trial(tap_kind, band, FIRMWARE_CYCLES, by_reads, (5 * trial + 2) % 16, flag, enabled_wait, edges, landed);
      if (enabled_wait < 0) continue;
      trials[by_reads]++;
      if (flag === 1'b0) clear[by_reads]++;
      if (least[by_reads] < 0 || enabled_wait < least[by_reads]) least[by_reads] = enabled_wait;
      if (enabled_wait > most[by_reads]) most[by_reads] = enabled_wait;
      if (by_reads) what = $sformatf("%0d TAP reads", FIRMWARE_READS);
      else what = $sformatf("%0d reg_clk cycles", FIRMWARE_CYCLES);
      $display("firmware wait of %s, %s band %0d, one in %0d, phase %0d: %0d reg_clk cycles, %0d enabled cycles, flag %s",
               what, kind_name(tap_kind), band, rate, landed, edges, enabled_wait, flag_name(flag));
      if (flag !== 1'b0)
        fail($sformatf("firmware wait of %s after a %s write back of band %0d, one in %0d: flag %b, %0d enabled cycles",
                       what, kind_name(tap_kind), band, rate, flag, enabled_wait));
    end
    $display("firmware wait of %0d reg_clk cycles at one in 64: %0d to %0d enabled cycles, flag clear in %0d of %0d trials",
             FIRMWARE_CYCLES, least[0], most[0], clear[0], trials[0]);
    $display("firmware wait of %0d TAP reads at one in 3 and one in 64: %0d to %0d enabled cycles, flag clear in %0d of %0d trials",
             FIRMWARE_READS, least[1], most[1], clear[1], trials[1]);
  endtask

  // reg_clk cycles in which an access of the held trials must be acknowledged, or one more word is presented
  localparam int HELD_ACK_CYCLES = 10;

  // The held gain trials, and the held tap trials with every phase swept twice at the longer waits and twelve times
  // more at 44 and 45, read the flag set up to a wait of 45 enabled cycles, on the RTL and on both netlists alike. One
  // short of 45 is the least that each kind must reach, since a shorter longest wait means that its trials missed the
  // worst case.
  localparam int HELD_TIGHT = 44;

  // The old gain or tap is written back with traffic held at a hop phase, so that no enabled cycle passes between the
  // write and its reg_ack. A tap write gets its enabled cycles one word at a time, each once the last has had time
  // to raise reg_ack. Then exactly wait_cycles words pass at the full rate, and the band's flag is cleared with
  // traffic held again.
  task automatic held_trial(input bit tap_kind, input int band, input int wait_cycles, input int phase,
                            output logic flag, output int enabled_wait, output int edges, output int landed,
                            output int spent);
    logic [31:0] data;
    logic [31:0] ignored;
    logic [31:0] restored;
    logic [9:0]  address;
    realtime     written;
    int          written_enabled;
    int          requested;
    bit          acknowledged;
    bit          released;
    string       what;
    flag = 1'bx;
    enabled_wait = -1;
    edges = -1;
    landed = -1;
    spent = -1;
    what = kind_name(tap_kind);
    address = tap_kind ? TAP_ADDRESS + 10'(32 * band + SETTLE_SLOT) : CONFIG_ADDRESS + 10'(band);
    restored = tap_kind ? taps[32 * band + SETTLE_SLOT] : meta[10 + band];
    settle_refill(32);

    // old value in force for the last blocks before the write back
    write_register(address, tap_kind ? SETTLE_TAP : restored | 32'hfff);
    pass_blocks(2);

    // write back at the phase, traffic held
    hold_traffic();
    present_words((phase + 16 - (u_source.total - settle_base) % 16) % 16);
    requested = enabled_count;
    u_host.raise(1'b1, address, restored);
    u_host.wait_ack(HELD_ACK_CYCLES, ignored, acknowledged);
    for (int word = 0; word < 4 && !acknowledged; word++) begin
      present_words(1);
      u_host.wait_ack(HELD_ACK_CYCLES, ignored, acknowledged);
    end
    if (!acknowledged) begin
      fail($sformatf("held %s write back of band %0d not acknowledged", what, band));
      u_host.abandon();
      resume_traffic();
      return;
    end
    written = ack_rose;
    written_enabled = ack_rose_enabled;
    spent = written_enabled - requested;
    landed = (written_enabled - settle_base) % 16;
    u_host.drop(released);
    if (!released) fail($sformatf("reg_ack did not fall after the held %s write back", what));

    // exactly the wait, then the clear with traffic held
    present_words(written_enabled + wait_cycles - enabled_count);
    write_status(32'h8 << band, "clear after a held write back");
    enabled_wait = request_rose_enabled - written_enabled;
    edges = int'((request_rose - written) / REG_CLK_PERIOD);
    if (enabled_wait != wait_cycles)
      fail($sformatf("held %s trial cleared after %0d enabled cycles, meant %0d", what, enabled_wait, wait_cycles));
    resume_traffic();
    pass_blocks(4);
    clip_either = 3'b111;
    read_status(data, $sformatf("STATUS after a held %s write back and a clear", what));
    flag = data[3 + band];
    if ($isunknown(flag)) fail($sformatf("band %0d: clip flag unknown after a held %s write back", band, what));
  endtask

  // Every phase at the waits from every_from to every_to, and one phase in four at the others. The bands alternate, and
  // a sweep with swap set takes at each phase and wait the band that a sweep without it does not.
  task automatic held_sweep(input bit tap_kind, input int shortest, input int longest, input int every_from,
                            input int every_to, input bit swap);
    int   kind;
    int   band;
    int   enabled_wait;
    int   edges;
    int   landed;
    int   spent;
    logic flag;
    kind = 2 + tap_kind;
    u_source.drop_one_in = 64;
    for (int wait_cycles = shortest; wait_cycles <= longest; wait_cycles++) begin
      for (int phase = 0; phase < 16; phase++) begin
        if ((wait_cycles < every_from || wait_cycles > every_to) && phase % 4 != wait_cycles % 4) continue;
        band = (clip_band + 1 + (phase + phase / 4 + wait_cycles + swap) % 2) % 3;
        held_trial(tap_kind, band, wait_cycles, phase, flag, enabled_wait, edges, landed, spent);
        if (enabled_wait < 0) continue;
        settle_waits[kind].push_back(enabled_wait);
        settle_flags[kind].push_back(flag === 1'b1);
        settle_rates[kind].push_back(0);
        $display("settle %s band %0d, phase %0d, %0d enabled cycles in the write: %0d reg_clk cycles, %0d enabled cycles, flag %s",
                 kind_name(kind), band, landed, spent, edges, enabled_wait, flag_name(flag));
        if (enabled_wait >= SETTLE_LIMIT && flag !== 1'b0)
          fail($sformatf("settle %s band %0d, phase %0d: flag %b after a clear raised %0d enabled cycles (%0d reg_clk cycles) after the write back's reg_ack",
                         kind_name(kind), band, landed, flag, enabled_wait, edges));
      end
    end
  endtask

  task automatic settle_trials();
    logic [31:0] data;
    int longest_set;
    settle_setup();
    // the shortest wait at one in 64 already spans about 27 enabled cycles
    for (int tap_kind = 0; tap_kind < 2; tap_kind++) begin
      settle_sweep(tap_kind[0], 3, 1'b1);
      settle_sweep(tap_kind[0], 64, 1'b0);
    end
    firmware_waits();
    held_sweep(1'b0, 38, 51, 42, 49, 1'b0);
    // The old tap clips about one symbol in five, so shorter waits make sure that some trials meet it, and the longer
    // waits take every phase twice. A trial reads the flag set at a wait of 44 or more only where the last old block
    // clips one of its last symbols, so the waits 44 and 45 take every phase twelve times more, six times in each band.
    held_sweep(1'b1, 30, 49, 1, 0, 1'b0);
    held_sweep(1'b1, 38, 47, 38, 47, 1'b0);
    held_sweep(1'b1, 38, 47, 38, 47, 1'b0);
    for (int sweep = 0; sweep < 12; sweep++) held_sweep(1'b1, 44, 45, 44, 45, sweep[0]);
    for (int tap_kind = 0; tap_kind < 2; tap_kind++) begin
      settle_summary(tap_kind[0], 3, longest_set);
      settle_summary(tap_kind[0], 64, longest_set);
      settle_summary(tap_kind[0], 0, longest_set);
      if (longest_set < 0)
        fail($sformatf("no settle %s trial read the flag set, so none met a symbol of the old value",
                       kind_name(tap_kind)));
    end
    settle_summary(2, 0, longest_set);
    if (longest_set < HELD_TIGHT)
      fail($sformatf("no held gain trial read the flag set at a wait of %0d enabled cycles or more, so none reached the worst case",
                     HELD_TIGHT));
    settle_summary(3, 0, longest_set);
    if (longest_set < HELD_TIGHT)
      fail($sformatf("no held tap trial read the flag set at a wait of %0d enabled cycles or more, so none reached the worst case",
                     HELD_TIGHT));

    // traffic held, so nothing can set a flag after the clear
    hold_traffic();
    write_status(CLIP_BITS, "clear after the settle trials");
    clip_either = 3'b000;
    read_status(data, "STATUS after the settle trials, traffic held");
  endtask

  task automatic test_status();
    logic [31:0] data;
    logic [31:0] id;
    int clip_counts [3];
    bit acknowledged;
    int missed_from;
    int compared_end;
    int compared_before;
    int other;
    open_case("clip");
    u_band0.load_clips({cases_folder(), "/clip/clip.hex"}, 1);
    u_band1.load_clips({cases_folder(), "/clip/clip.hex"}, 1);
    u_band2.load_clips({cases_folder(), "/clip/clip.hex"}, 1);
    for (int band = 0; band < 3; band++) begin
      clip_counts[band] = 0;
      for (int word = 8; word < 8 * block_count; word++) clip_counts[band] += int'(u_band0.clip_words[word][band]);
      if (clip_counts[band] > 0) begin
        if (clip_band >= 0) fail($sformatf("case clip has clipped symbols in bands %0d and %0d", clip_band, band));
        clip_band = band;
      end
    end
    if (clip_band < 0) begin
      fail("case clip has no clipped symbol");
      return;
    end
    $display("case clip: band %0d clips %0d symbols, the others none", clip_band, clip_counts[clip_band]);

    // both resets, then a read in the first reg_clk cycle after rst_n ends
    repeat (5) @(posedge clk);
    armed = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_armed = 1'b1;
    #1.1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #0.37;
    rst_n = 1'b1;
    status_reset();
    clip_explicit = 3'b111;
    refused_checked = 1'b1;
    read_status(data, "STATUS in the first reg_clk cycle after both resets");
    read_register(ID_ADDRESS, id);
    $display("ID reads 0x%08h", id);
    if (id[15:8] !== 8'h01) fail($sformatf("ID reads 0x%08h, revision %0d, expected 1", id, id[15:8]));

    // first pass: the read that meets a clipped symbol, and clears aimed at it
    status_stream("first pass");
    meet_search(clip_band, missed_from);
    meet_check(clip_band, missed_from, 1'b0);

    // rst_n with the flag set, then a second pass that repeats the meeting
    reset_in_traffic();
    compared_before = u_band0.blocks_compared;
    status_stream("second pass");
    meet_check(clip_band, missed_from, 1'b1);

    // the comparison ends, and every band clips at full gain
    resume_traffic();
    compared_end = u_source.position / 16 + 2;
    if (compared_end + 32 > block_count)
      fail($sformatf("case clip ends at block %0d, the run is at block %0d", block_count, u_source.position / 16));
    wait_block(compared_end - 1);
    check_compared(compared_before + compared_end - compare_from);
    read_status(data, "STATUS read at the end of the compared traffic");
    $display("comparison ends at block %0d", compared_end);

    // one band at full gain, then all three
    other = (clip_band + 1) % 3;
    hold_traffic();
    raise_gain(other);
    clip_explicit[other] = 1'b1;
    set_every_flag(6);
    read_status(data, $sformatf("STATUS with band %0d alone at full gain, traffic held", other));
    for (int step = 1; step < 3; step++) raise_gain((other + step) % 3);
    clip_explicit = 3'b111;
    set_every_flag(6);
    read_status(data, "STATUS with every band clipped, traffic held");
    write_status(32'h0, "STATUS write of 0");
    read_status(data, "STATUS after a write of 0");
    write_status(REFUSED_BITS, "STATUS write of the refused bits");
    read_status(data, "STATUS after a write of the refused bits");
    for (int band = 0; band < 3; band++) begin
      write_status(32'h8 << band, $sformatf("clear of band %0d", band));
      read_status(data, $sformatf("STATUS after a clear of band %0d alone", band));
      set_every_flag(1);
      read_status(data, "STATUS with every band clipped again");
    end

    // refused accesses of a band released from freeze, at the slowest step so that it keeps clipping
    write_register(CONFIG_ADDRESS + other, meta[10 + other] & ~32'h1000_0000 | 32'h00f0_0000);
    set_every_flag(2);
    refuse_tap(other);
    set_every_flag(1);
    read_status(data, "STATUS with a refused access and every band clipped");
    write_status(CLIP_BITS, "clear of the clip flags beside a refused access");
    read_status(data, "STATUS after a clear of the clip flags");
    set_every_flag(1);
    write_status(32'h1 << other, "clear of the refused access");
    read_status(data, "STATUS after a clear of the refused access");

    // reg_rst_n cuts a clear while the other flags are set
    for (int delay = -1; delay < 4; delay++) begin
      refuse_tap(other);
      set_every_flag(1);
      cut_status_write(32'h8 << ((clip_band + delay + 3) % 3) | (32'h1 << other), delay, "every flag set");
      write_status(CLIP_BITS | REFUSED_BITS, "clear after a cut write");
    end

    // a TAP read cut by reg_rst_n while adc_valid is low, then a STATUS clear in the first reg_clk cycle after
    refuse_tap(other);
    set_every_flag(1);
    u_host.raise(1'b0, TAP_ADDRESS + 32 * clip_band + 9, 32'h0);
    u_host.wait_ack(20, data, acknowledged);
    if (acknowledged) fail("TAP read acknowledged while adc_valid was low");
    reset_in_acknowledge(0);
    write_status(CLIP_BITS | REFUSED_BITS, "clear while a cut TAP read waits");
    read_status(data, "STATUS after a clear while a cut TAP read waits");

    // rst_n in traffic with every flag set, once the cut TAP read has finished
    set_every_flag(1);
    refuse_tap(other);
    set_every_flag(1);
    read_status(data, "STATUS before rst_n");
    $display("rst_n at word %0d of %0d", u_source.position, word_count);
    reset_in_traffic();
    $display("STATUS reads: %0d, %0d of them with a clip flag due", status_reads, status_must_reads);

    // flags from an old gain or tap after its write back, with adc_valid dropping
    settle_trials();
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
      "status": test_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
