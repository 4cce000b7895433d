`timescale 1ps / 1fs

module regport_tb;

  localparam int LANES = 6;
  localparam realtime CLK_PERIOD = 709.0;
  localparam realtime CLK_FIRST_RISE = 354.5;
  localparam realtime SLOW_CLK_PERIOD = 12000.0;
  localparam realtime REG_HALF = 2500.0;
  localparam realtime REG_PERIOD = 5000.0;
  localparam int ACK_TIMEOUT = 60;
  localparam logic [31:0] ID_VALUE = 32'h4D46_0106;
  localparam logic [31:0] CONFIG_RESET = 32'h1030_0100;
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] CONFIG_ADDRESS = 10'h010;
  localparam logic [9:0] TAP_ADDRESS = 10'h100;

  // written to band 1 by the cases
  localparam logic [31:0] CASE_A_WORD = 32'h1081_025B;
  localparam logic [31:0] CASE_B_WORD = 32'h0091_05A5;
  localparam logic [31:0] CASE_D_WORD = 32'h00A1_0321;

  // case E, band 0 by the dropped write and band 2 after the release
  localparam logic [31:0] CASE_E_DROPPED_WORD = 32'h0061_0234;
  localparam logic [31:0] CASE_E_WORD = 32'h1051_0400;

  // fields the host drives while reg_req is low
  localparam logic [9:0] IDLE_ADDRESS = 10'h011;
  localparam logic [31:0] IDLE_DATA = 32'h00F1_0ABC;

  localparam int SANITY = 0;
  localparam int CASE_A = 1;
  localparam int CASE_B = 2;
  localparam int CASE_C = 3;
  localparam int CASE_D = 4;
  localparam int CASE_E = 5;
  localparam int CASE_F = 6;
  localparam int CASES = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b1;
  logic [9:0]  reg_addr = IDLE_ADDRESS;
  logic [31:0] reg_wdata = IDLE_DATA;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [35:0] gain;
  logic [2:0]  qam64;
  logic [11:0] step;
  logic [2:0]  freeze;
  logic [2:0]  host_request;
  logic        host_write;
  logic [4:0]  host_bin;
  logic [23:0] host_write_data;
  logic [2:0]  host_done = '0;
  logic [2:0]  host_refused = '0;
  logic [71:0] host_read_data = '0;
  logic [2:0]  symbol_clip = '0;

  // reset synchronizers as at the top level
  logic rst_n_sync;
  logic reg_rst_n_sync;

  mf_sync u_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  mf_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_rst_n_sync)
  );

  mf_regport #(
    .LANES(LANES)
  ) u_regport (
    .reg_clk        (reg_clk),
    .reg_reset      (~reg_rst_n_sync),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .reset          (~rst_n_sync),
    .gain           (gain),
    .qam64          (qam64),
    .step           (step),
    .freeze         (freeze),
    .host_request   (host_request),
    .host_write     (host_write),
    .host_bin       (host_bin),
    .host_write_data(host_write_data),
    .host_done      (host_done),
    .host_refused   (host_refused),
    .host_read_data (host_read_data),
    .symbol_clip    (symbol_clip)
  );

  // clocks, a new clk period applies from a rising edge
  realtime clk_period = CLK_PERIOD;
  realtime clk_period_next = CLK_PERIOD;
  realtime clk_origin = CLK_FIRST_RISE;

  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      if (clk_period_next != clk_period) begin
        clk_period = clk_period_next;
        clk_origin = $realtime;
      end
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  task automatic set_clk_period(input realtime period);
    clk_period_next = period;
    repeat (2) @(posedge clk);
  endtask

  realtime clk_rise_time = 0.0;

  always @(posedge clk) clk_rise_time = $realtime;

  // a stretch of one low phase moves reg_clk against clk
  realtime reg_clk_stretch = 0.0;

  initial begin
    #1234.5;
    forever begin
      reg_clk = 1'b1;
      #REG_HALF;
      reg_clk = 1'b0;
      #REG_HALF;
      if (reg_clk_stretch > 0.0) begin
        #(reg_clk_stretch);
        reg_clk_stretch = 0.0;
      end
    end
  end

  function automatic realtime clk_phase(realtime when);
    realtime offset;
    offset = when - clk_origin;
    return offset - clk_period * $floor(offset / clk_period);
  endfunction

  // called in a low phase of reg_clk, puts the next rising edge target ps after a clk rising edge
  task automatic set_phase(input realtime target);
    realtime next_rise;
    @(negedge reg_clk);
    next_rise = $realtime + REG_HALF;
    reg_clk_stretch = clk_phase(target - clk_phase(next_rise) + clk_period);
  endtask

  // successive trials step the phase by 0.618 of a clk period
  int phase_index = 0;

  function automatic realtime next_phase();
    phase_index++;
    return clk_phase(17.3 + clk_period / CLK_PERIOD * 438.17 * phase_index);
  endfunction

  // tap stub, answers a few clk cycles after each request
  logic [23:0] tap_memory [3][32];
  int          stub_wait [3];
  logic [2:0]  stub_refuse;

  initial begin
    for (int band = 0; band < 3; band++) begin
      stub_wait[band] = 0;
      for (int bin = 0; bin < 32; bin++) begin
        tap_memory[band][bin] = '0;
      end
    end
  end

  always @(posedge clk) begin
    for (int band = 0; band < 3; band++) begin
      host_done[band] <= 1'b0;
      host_refused[band] <= 1'b0;
      if (host_request[band]) begin
        stub_wait[band] = 4;
        stub_refuse[band] = ~freeze[band];
        if (freeze[band] && host_write) begin
          tap_memory[band][host_bin] = host_write_data;
        end
        host_read_data[24*band+:24] <= freeze[band] ? tap_memory[band][host_bin] : 24'd0;
      end else if (stub_wait[band] > 0) begin
        stub_wait[band] = stub_wait[band] - 1;
        if (stub_wait[band] == 0) begin
          host_done[band] <= 1'b1;
          host_refused[band] <= stub_refuse[band];
        end
      end
    end
  end

  // results
  int current_case = SANITY;
  int case_failures [CASES];
  int case_trials [CASES];
  int failures = 0;

  initial begin
    for (int index = 0; index < CASES; index++) begin
      case_failures[index] = 0;
      case_trials[index] = 0;
    end
  end

  task automatic fail(input string message);
    $error("%s", message);
    failures++;
    case_failures[current_case]++;
  endtask

  // an acknowledge must answer a request in flight
  logic    awaiting_ack = 1'b0;
  realtime ack_rise_time = 0.0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (!awaiting_ack) begin
      fail($sformatf("reg_ack rose at %0.3f ns with no request in flight", $realtime / 1000.0));
    end
    awaiting_ack = 1'b0;
  end

  // configuration outputs against the expected words
  function automatic logic [31:0] config_word(input int band);
    return {3'd0, freeze[band], 4'd0, step[4*band+:4], 3'd0, qam64[band], 4'd0, gain[12*band+:12]};
  endfunction

  logic        config_watch = 1'b0;
  logic [31:0] config_expected [3];
  logic        config_bad = 1'b0;
  int          config_bad_band;
  logic [31:0] config_bad_word;
  realtime     config_bad_time;

  always @(negedge clk) begin
    if (config_watch && !config_bad) begin
      for (int band = 0; band < 3; band++) begin
        if (!config_bad && config_word(band) != config_expected[band]) begin
          config_bad = 1'b1;
          config_bad_band = band;
          config_bad_word = config_word(band);
          config_bad_time = $realtime;
        end
      end
    end
  end

  task automatic watch_config(input logic [31:0] band0, input logic [31:0] band1, input logic [31:0] band2);
    config_expected[0] = band0;
    config_expected[1] = band1;
    config_expected[2] = band2;
    config_bad = 1'b0;
    config_watch = 1'b1;
  endtask

  task automatic end_watch(input string trial);
    config_watch = 1'b0;
    if (config_bad) begin
      fail($sformatf("%s: band %0d configuration outputs 0x%08h at %0.3f ns, expected 0x%08h", trial, config_bad_band,
                     config_bad_word, config_bad_time / 1000.0, config_expected[config_bad_band]));
    end
  endtask

  // host, acting at falling edges of reg_clk
  task automatic present(input logic write, input logic [9:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    awaiting_ack = 1'b1;
  endtask

  task automatic raise(input logic write, input logic [9:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    present(write, address, data);
  endtask

  task automatic lower();
    reg_req = 1'b0;
    reg_write = 1'b1;
    reg_addr = IDLE_ADDRESS;
    reg_wdata = IDLE_DATA;
  endtask

  // returns at the falling edge after reg_ack rose, edges counts the rising edges since the request
  task automatic wait_ack(output int edges, output logic acked);
    edges = 0;
    acked = 1'b0;
    while (!acked && edges < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
      acked = reg_ack;
    end
  endtask

  task automatic wait_ack_low(input string trial);
    int cycles;
    cycles = 0;
    while (reg_ack && cycles < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack) begin
      fail($sformatf("%s: reg_ack still high %0d reg_clk cycles after reg_req fell", trial, ACK_TIMEOUT));
    end
  endtask

  task automatic access(input string trial, input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int edges, output logic acked);
    raise(write, address, data);
    wait_ack(edges, acked);
    read_data = reg_rdata;
    if (!acked) begin
      fail($sformatf("%s: no reg_ack for the %s of 0x%03h within %0d reg_clk cycles", trial, write ? "write" : "read",
                     address, ACK_TIMEOUT));
      awaiting_ack = 1'b0;
    end else if (write && read_data != 32'd0) begin
      fail($sformatf("%s: reg_rdata 0x%08h after a write, expected 0", trial, read_data));
    end
    lower();
    wait_ack_low(trial);
  endtask

  task automatic write_word(input string trial, input logic [9:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int          edges;
    logic        acked;
    access(trial, 1'b1, address, data, read_data, edges, acked);
  endtask

  task automatic read_check(input string trial, input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    int          edges;
    logic        acked;
    access(trial, 1'b0, address, 32'd0, read_data, edges, acked);
    if (acked && read_data != expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", trial, address, read_data, expected));
    end
  endtask

  // rst_n pulse of a given length, starting after a delay
  realtime reset_time;

  task automatic pulse_rst_n(input realtime delay, input int cycles);
    #(delay);
    rst_n = 1'b0;
    reset_time = $realtime;
    #(CLK_PERIOD * cycles);
    rst_n = 1'b1;
  endtask

  // sanity, no resets
  int edge_histogram [ACK_TIMEOUT + 1];

  task automatic sanity_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                               input logic [31:0] expected);
    logic [31:0] read_data;
    int          edges;
    logic        acked;
    string       trial;
    trial = $sformatf("sanity %s 0x%03h", write ? "write" : "read", address);
    access(trial, write, address, data, read_data, edges, acked);
    case_trials[SANITY]++;
    if (acked) begin
      edge_histogram[edges]++;
      if (!write && read_data != expected) begin
        fail($sformatf("%s: read 0x%08h, expected 0x%08h", trial, read_data, expected));
      end
    end
  endtask

  task automatic run_sanity();
    logic [31:0] words [3];
    current_case = SANITY;
    words[0] = 32'h10F1_0ABC;
    words[1] = 32'h0050_0123;
    words[2] = 32'h1070_0FFF;
    for (int count = 0; count <= ACK_TIMEOUT; count++) begin
      edge_histogram[count] = 0;
    end
    for (int trial = 0; trial < 6; trial++) begin
      set_phase(next_phase());
      for (int band = 0; band < 3; band++) begin
        sanity_access(1'b1, CONFIG_ADDRESS + 10'(band), words[band] ^ {20'd0, 12'(trial)}, 32'd0);
      end
      for (int band = 0; band < 3; band++) begin
        sanity_access(1'b0, CONFIG_ADDRESS + 10'(band), 32'd0, words[band] ^ {20'd0, 12'(trial)});
        if (config_word(band) != (words[band] ^ {20'd0, 12'(trial)})) begin
          fail($sformatf("sanity: band %0d configuration outputs 0x%08h, expected 0x%08h", band, config_word(band),
                         words[band] ^ {20'd0, 12'(trial)}));
        end
      end
      sanity_access(1'b0, ID_ADDRESS, 32'd0, ID_VALUE);
    end

    // unlisted address, and a tap of frozen band 0 through the stub
    sanity_access(1'b1, 10'h020, 32'hFFFF_FFFF, 32'd0);
    sanity_access(1'b0, 10'h020, 32'd0, 32'd0);
    sanity_access(1'b1, TAP_ADDRESS + 10'd5, 32'h0456_0123, 32'd0);
    sanity_access(1'b0, TAP_ADDRESS + 10'd5, 32'd0, 32'h0456_0123);

    $display("sanity: %0d accesses, %0d failures", case_trials[SANITY], case_failures[SANITY]);
    for (int count = 0; count <= ACK_TIMEOUT; count++) begin
      if (edge_histogram[count] > 0) begin
        $display("sanity: acknowledge at rising edge %0d after reg_req rose in %0d accesses", count,
                 edge_histogram[count]);
      end
    end
  endtask

  // A, dropped request with later fields
  task automatic run_case_a(input int trials);
    current_case = CASE_A;
    for (int trial = 0; trial < trials; trial++) begin
      string   name;
      int      gap;
      int      hold;
      realtime phase;
      int      failures_before;
      failures_before = case_failures[CASE_A];
      gap = trial % 4;
      hold = 3 + trial / 4;
      name = $sformatf("A trial %0d", trial);
      set_phase(next_phase());
      write_word(name, CONFIG_ADDRESS + 10'd1, CASE_A_WORD);
      if (config_word(1) != CASE_A_WORD) begin
        fail($sformatf("%s: band 1 configuration outputs 0x%08h after the write, expected 0x%08h", name,
                       config_word(1), CASE_A_WORD));
      end
      watch_config(config_word(0), CASE_A_WORD, config_word(2));

      // the read starts 0 to 3 idle cycles after reg_ack fell
      repeat (gap) @(negedge reg_clk);
      raise(1'b0, ID_ADDRESS, 32'd0);
      @(posedge reg_clk);
      phase = clk_phase($realtime);
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      lower();
      awaiting_ack = 1'b0;
      repeat (hold) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      #(80.0 * CLK_PERIOD);

      read_check(name, CONFIG_ADDRESS + 10'd1, CASE_A_WORD);
      end_watch(name);
      case_trials[CASE_A]++;
      $display("%s: phase %0.1f ps, %0d idle cycles before the read, reg_rst_n low %0d cycles, %s", name, phase, gap,
               hold, case_failures[CASE_A] == failures_before ? "pass" : "FAIL");
    end
  endtask

  // B and C, rst_n after the acknowledge of a write, with reg_req held 0 to 4 cycles past it
  task automatic run_after_ack(input int trial, input int hold, input realtime delay);
    string       name;
    realtime     phase;
    realtime     release_time;
    realtime     lag;
    int          edges;
    logic        acked;
    int          failures_before;
    int          which;
    which = hold == 0 ? CASE_B : CASE_C;
    current_case = which;
    failures_before = case_failures[which];
    name = $sformatf("%s trial %0d", hold == 0 ? "B" : "C", trial);
    set_phase(next_phase());

    raise(1'b1, CONFIG_ADDRESS + 10'd1, CASE_B_WORD);
    @(posedge reg_clk);
    phase = clk_phase($realtime);
    @(negedge reg_clk);
    wait_ack(edges, acked);
    if (!acked) begin
      fail($sformatf("%s: no reg_ack for the write", name));
      awaiting_ack = 1'b0;
    end
    if (config_word(1) != CASE_B_WORD) begin
      fail($sformatf("%s: band 1 configuration outputs 0x%08h at reg_ack, expected 0x%08h", name, config_word(1),
                     CASE_B_WORD));
    end

    fork
      pulse_rst_n(delay, 4);
      begin
        repeat (hold) @(negedge reg_clk);
        lower();
      end
    join
    release_time = $realtime;
    lag = reset_time - ack_rise_time;
    if (lag <= 0.0) begin
      fail($sformatf("%s: rst_n fell before reg_ack rose", name));
    end
    watch_config(CONFIG_RESET, CONFIG_RESET, CONFIG_RESET);
    wait_ack_low(name);
    #(release_time + 150.0 * CLK_PERIOD - $realtime);

    read_check(name, CONFIG_ADDRESS + 10'd1, CONFIG_RESET);
    end_watch(name);
    case_trials[which]++;
    $display("%s: phase %0.1f ps, reg_req held %0d cycles past reg_ack, rst_n %0.2f ns after the next falling edge, %0.2f ns after reg_ack, %s",
             name, phase, hold, delay / 1000.0, lag / 1000.0,
             case_failures[which] == failures_before ? "pass" : "FAIL");
  endtask

  // D, rst_n pulse while a write is pending
  int d_before_ack = 0;
  int d_inside = 0;
  int d_outside = 0;
  int d_inside_written = 0;

  task automatic run_case_d(input int trial, input realtime delay, input int cycles);
    string       name;
    realtime     phase;
    realtime     request_time;
    realtime     lag;
    int          edges;
    logic        acked;
    logic [31:0] read_data;
    int          failures_before;
    string       window;
    current_case = CASE_D;
    failures_before = case_failures[CASE_D];
    name = $sformatf("D trial %0d", trial);
    set_phase(next_phase());

    raise(1'b1, CONFIG_ADDRESS + 10'd1, CASE_D_WORD);
    request_time = $realtime;
    fork
      pulse_rst_n(delay, cycles);
      begin
        @(posedge reg_clk);
        phase = clk_phase($realtime);
        wait_ack(edges, acked);
      end
    join
    lag = ack_rise_time - reset_time;
    if (!acked) begin
      fail($sformatf("%s: no reg_ack within %0d reg_clk cycles", name, ACK_TIMEOUT));
      awaiting_ack = 1'b0;
      window = "none";
    end
    lower();
    wait_ack_low(name);
    #(reset_time + cycles * CLK_PERIOD + 150.0 * CLK_PERIOD - $realtime);

    access(name, 1'b0, CONFIG_ADDRESS + 10'd1, 32'd0, read_data, edges, acked);
    if (config_word(1) != read_data) begin
      fail($sformatf("%s: band 1 configuration outputs 0x%08h, read 0x%08h", name, config_word(1), read_data));
    end
    if (config_word(0) != CONFIG_RESET || config_word(2) != CONFIG_RESET) begin
      fail($sformatf("%s: bands 0 and 2 configuration outputs 0x%08h and 0x%08h, expected 0x%08h", name,
                     config_word(0), config_word(2), CONFIG_RESET));
    end
    if (window != "none") begin
      if (lag < 0.0) begin
        window = "reg_ack before rst_n";
        d_before_ack++;
        if (read_data != CONFIG_RESET) begin
          fail($sformatf("%s: reg_ack rose before rst_n and band 1 reads 0x%08h, expected 0x%08h", name, read_data,
                         CONFIG_RESET));
        end
      end else if (lag <= 3.0 * REG_PERIOD) begin
        window = "reg_ack within 3 cycles";
        d_inside++;
        if (read_data == CASE_D_WORD) begin
          d_inside_written++;
        end else if (read_data != CONFIG_RESET) begin
          fail($sformatf("%s: band 1 reads 0x%08h, expected 0x%08h or 0x%08h", name, read_data, CASE_D_WORD,
                         CONFIG_RESET));
        end
      end else begin
        window = "reg_ack after 3 cycles";
        d_outside++;
        if (read_data != CASE_D_WORD) begin
          fail($sformatf("%s: band 1 reads 0x%08h after a write acknowledged %0.2f ns after rst_n, expected 0x%08h",
                         name, read_data, lag / 1000.0, CASE_D_WORD));
        end
      end
    end
    case_trials[CASE_D]++;
    $display("%s: phase %0.1f ps, rst_n %0.2f ns after reg_req for %0d cycles, reg_ack %0.2f ns after rst_n (%s), reads 0x%08h, %s",
             name, phase, (reset_time - request_time) / 1000.0, cycles, lag / 1000.0, window, read_data,
             case_failures[CASE_D] == failures_before ? "pass" : "FAIL");
  endtask

  // E, reg_rst_n cuts an access with clk slow, and a request follows in the first cycle after it
  logic    band0_watch = 1'b0;
  realtime band0_change_time;

  always @(gain[11:0], qam64[0], step[3:0], freeze[0]) begin
    if (band0_watch && band0_change_time < 0.0) begin
      band0_change_time = $realtime;
    end
  end

  int e_written_before = 0;
  int e_written_after = 0;
  int e_not_written = 0;

  // Every access but the cut one is followed by ten idle clk cycles, so that the request under test meets the cut
  // access alone.
  task automatic spaced_access(input string trial, input logic write, input logic [9:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output int edges);
    logic acked;
    access(trial, write, address, data, read_data, edges, acked);
    #(10.0 * clk_period);
  endtask

  task automatic run_case_e(input int trial, input real fraction, input logic dropped_write, input logic next_write);
    string       name;
    string       dropped;
    string       next;
    string       side;
    realtime     target;
    realtime     phase;
    realtime     request_time;
    realtime     delay;
    realtime     cut_time;
    logic [31:0] read_data;
    logic [31:0] band0_word;
    logic [31:0] band2_word;
    logic [31:0] new_word;
    logic [9:0]  dropped_address;
    logic [31:0] dropped_data;
    int          edges;
    int          ack_edge;
    int          failures_before;
    current_case = CASE_E;
    failures_before = case_failures[CASE_E];
    name = $sformatf("E trial %0d", trial);
    new_word = CASE_E_WORD ^ {20'd0, 12'(trial)};
    dropped_address = dropped_write ? CONFIG_ADDRESS : ID_ADDRESS;
    dropped_data = dropped_write ? CASE_E_DROPPED_WORD : 32'd0;

    spaced_access(name, 1'b1, CONFIG_ADDRESS, CONFIG_RESET, read_data, edges);
    spaced_access(name, 1'b1, CONFIG_ADDRESS + 10'd1, CASE_A_WORD, read_data, edges);
    spaced_access(name, 1'b1, CONFIG_ADDRESS + 10'd2, CONFIG_RESET, read_data, edges);

    // the same access at the same phase, uncut, gives the edge of its reg_ack
    target = next_phase();
    set_phase(target);
    spaced_access(name, dropped_write, dropped_address, dropped_write ? CONFIG_RESET : 32'd0, read_data, ack_edge);
    if (!dropped_write && read_data != ID_VALUE) begin
      fail($sformatf("%s: ID reads 0x%08h, expected 0x%08h", name, read_data, ID_VALUE));
    end

    // The port takes reg_rst_n at the third rising edge after it falls, so the latest cut comes 100 ps before the rising
    // edge two ahead of the uncut reg_ack.
    delay = REG_PERIOD + fraction * ((ack_edge - 3.5) * REG_PERIOD - 100.0);
    band0_change_time = -1.0;
    band0_watch = 1'b1;
    set_phase(target);
    raise(dropped_write, dropped_address, dropped_data);
    request_time = $realtime;
    fork
      begin
        @(posedge reg_clk);
        phase = clk_phase($realtime);
      end
      begin
        #(delay);
        reg_rst_n = 1'b0;
        cut_time = $realtime;
        awaiting_ack = 1'b0;
      end
    join
    @(negedge reg_clk);
    lower();
    #(cut_time + 3.0 * REG_PERIOD - $realtime);
    reg_rst_n = 1'b1;

    // request in the first cycle after the release
    if (next_write) begin
      spaced_access(name, 1'b1, CONFIG_ADDRESS + 10'd2, new_word, read_data, edges);
      spaced_access(name, 1'b0, CONFIG_ADDRESS + 10'd2, 32'd0, read_data, edges);
      if (read_data != new_word) begin
        fail($sformatf("%s: band 2 reads back 0x%08h, expected 0x%08h", name, read_data, new_word));
      end
    end else begin
      spaced_access(name, 1'b0, CONFIG_ADDRESS + 10'd1, 32'd0, read_data, edges);
      if (read_data != CASE_A_WORD) begin
        fail($sformatf("%s: band 1 reads 0x%08h in the first cycle after reg_rst_n, expected 0x%08h", name, read_data,
                       CASE_A_WORD));
      end
    end
    band0_watch = 1'b0;
    band2_word = next_write ? new_word : CONFIG_RESET;
    if (config_word(2) != band2_word) begin
      fail($sformatf("%s: band 2 configuration outputs 0x%08h, expected 0x%08h", name, config_word(2), band2_word));
    end
    if (config_word(1) != CASE_A_WORD) begin
      fail($sformatf("%s: band 1 configuration outputs 0x%08h, expected 0x%08h", name, config_word(1), CASE_A_WORD));
    end

    // a dropped write may or may not have been performed
    spaced_access(name, 1'b0, CONFIG_ADDRESS, 32'd0, band0_word, edges);
    if (config_word(0) != band0_word) begin
      fail($sformatf("%s: band 0 configuration outputs 0x%08h, read 0x%08h", name, config_word(0), band0_word));
    end
    if (dropped_write) begin
      dropped = "write of 0x010 dropped";
      if (band0_word == CASE_E_DROPPED_WORD && band0_change_time >= 0.0) begin
        if (band0_change_time < cut_time) begin
          e_written_before++;
          side = "before";
        end else begin
          e_written_after++;
          side = "after";
        end
        dropped = $sformatf("%s, written %0.2f ns %s reg_rst_n", dropped, $abs(cut_time - band0_change_time) / 1000.0,
                            side);
      end else if (band0_word == CONFIG_RESET) begin
        e_not_written++;
        dropped = {dropped, ", not written"};
      end else begin
        fail($sformatf("%s: band 0 reads 0x%08h, expected 0x%08h or 0x%08h", name, band0_word, CONFIG_RESET,
                       CASE_E_DROPPED_WORD));
      end
    end else begin
      dropped = "read of 0x000 dropped";
      if (band0_word != CONFIG_RESET) begin
        fail($sformatf("%s: band 0 reads 0x%08h, expected 0x%08h", name, band0_word, CONFIG_RESET));
      end
    end

    if (next_write) begin
      next = "write of 0x012, reads back";
    end else begin
      next = "read of 0x011, reads";
    end
    case_trials[CASE_E]++;
    $display("%s: phase %0.1f ps, reg_rst_n %0.2f ns after reg_req (uncut reg_ack at edge %0d), %s, then %s 0x%08h, %s",
             name, phase, (cut_time - request_time) / 1000.0, ack_edge, dropped, next, read_data,
             case_failures[CASE_E] == failures_before ? "pass" : "FAIL");
  endtask

  // F, a request registered while the port drains the previous access, then dropped by reg_rst_n
  logic tap_watch = 1'b0;
  int   tap_requests = 0;

  always @(posedge clk) begin
    if (tap_watch && host_request != 3'b000) begin
      tap_requests++;
    end
  end

  task automatic clip_pulse(input logic [2:0] bands);
    @(negedge clk);
    symbol_clip = bands;
    @(negedge clk);
    symbol_clip = 3'b000;
  endtask

  int f_before = 0;
  int f_inside = 0;
  int f_after = 0;
  int f_late_ack_fall = 0;

  task automatic run_case_f(input int trial, input logic with_reset, input realtime offset, input realtime delay);
    string       name;
    string       window;
    string       previous;
    realtime     phase;
    realtime     register_time;
    realtime     cut_time;
    realtime     release_time;
    realtime     lag;
    realtime     cut_lag;
    logic [9:0]  previous_address;
    logic [31:0] previous_data;
    logic [31:0] status_expected;
    logic [2:0]  clip_band;
    int          edges;
    int          fall_edge;
    logic        acked;
    int          failures_before;
    current_case = CASE_F;
    failures_before = case_failures[CASE_F];
    name = $sformatf("F trial %0d", trial);
    clip_band = 3'b001 << (trial % 3);
    status_expected = {26'd0, clip_band, 3'b000};
    tap_requests = 0;

    // The previous access is a write of band 1 that rst_n then resets, or a clear of every STATUS bit that a clip after
    // its reg_ack sets again.
    if (with_reset) begin
      previous_address = CONFIG_ADDRESS + 10'd1;
      previous_data = CASE_B_WORD;
      previous = "write of 0x011, rst_n";
    end else begin
      previous_address = STATUS_ADDRESS;
      previous_data = 32'h0000_003F;
      previous = "clear of 0x001, no rst_n";
      clip_pulse(3'b111);
      watch_config(config_word(0), config_word(1), config_word(2));
    end

    // previous access
    set_phase(next_phase());
    raise(1'b1, previous_address, previous_data);
    @(posedge reg_clk);
    phase = clk_phase($realtime);
    @(negedge reg_clk);
    wait_ack(edges, acked);
    if (!acked) begin
      fail($sformatf("%s: no reg_ack for the %s", name, previous));
      awaiting_ack = 1'b0;
    end
    if (with_reset && config_word(1) != CASE_B_WORD) begin
      fail($sformatf("%s: band 1 configuration outputs 0x%08h at reg_ack, expected 0x%08h", name, config_word(1),
                     CASE_B_WORD));
    end
    lower();

    fork
      begin
        if (with_reset) begin
          pulse_rst_n(delay, 4);
          watch_config(CONFIG_RESET, CONFIG_RESET, CONFIG_RESET);

          // clk side out of reset
          repeat (4) @(posedge clk);
        end
        clip_pulse(clip_band);
      end
      begin
        wait (reg_req);
        @(posedge reg_clk);
        register_time = $realtime;
      end
      begin
        // read of ID at the first falling edge that sees reg_ack low
        fall_edge = 0;
        while (reg_ack && fall_edge < ACK_TIMEOUT) begin
          @(negedge reg_clk);
          fall_edge++;
        end
        if (reg_ack) begin
          fail($sformatf("%s: reg_ack still high %0d reg_clk cycles after reg_req fell", name, ACK_TIMEOUT));
        end
        present(1'b0, ID_ADDRESS, 32'd0);
        tap_watch = 1'b1;

        // Odd trials drop reg_req with the idle fields, even ones leave the fields of the read.
        #(REG_HALF + offset);
        reg_rst_n = 1'b0;
        cut_time = $realtime;
        if (trial % 2 == 1) begin
          lower();
        end else begin
          reg_req = 1'b0;
        end
        awaiting_ack = 1'b0;
        #(3.0 * REG_PERIOD);
        reg_rst_n = 1'b1;
      end
    join
    release_time = $realtime;
    cut_lag = cut_time - register_time;
    lag = reset_time - ack_rise_time;
    if (with_reset && lag <= 0.0) begin
      fail($sformatf("%s: rst_n fell before reg_ack rose", name));
    end
    if (fall_edge != 2) begin
      f_late_ack_fall++;
    end

    // both resets over
    #(release_time + 100.0 * CLK_PERIOD - $realtime);
    if (with_reset) begin
      read_check(name, CONFIG_ADDRESS + 10'd1, CONFIG_RESET);
    end
    read_check(name, STATUS_ADDRESS, status_expected);
    end_watch(name);
    tap_watch = 1'b0;
    if (tap_requests > 0) begin
      fail($sformatf("%s: %0d tap requests after the dropped read of ID", name, tap_requests));
    end

    if (cut_lag < 0.0) begin
      window = $sformatf("before A+%0d", fall_edge + 1);
      f_before++;
    end else if (cut_lag < REG_PERIOD) begin
      window = $sformatf("A+%0d to A+%0d", fall_edge + 1, fall_edge + 2);
      f_inside++;
    end else begin
      window = $sformatf("after A+%0d", fall_edge + 2);
      f_after++;
    end
    case_trials[CASE_F]++;
    $display("%s: phase %0.1f ps, %s, reg_ack fell at A+%0d, read of 0x000 raised at A+%0d.5, reg_rst_n %0.2f ns after A+%0d (%s), %s",
             name, phase, previous, fall_edge, fall_edge, cut_lag / 1000.0, fall_edge + 1, window,
             case_failures[CASE_F] == failures_before ? "pass" : "FAIL");
  endtask

  function automatic string verdict(input int which);
    return case_failures[which] == 0 ? "PASS" : "FAIL";
  endfunction

  initial begin
    // both resets at power-up
    repeat (10) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    for (int band = 0; band < 3; band++) begin
      if (config_word(band) != CONFIG_RESET) begin
        fail($sformatf("band %0d configuration outputs 0x%08h after reset, expected 0x%08h", band, config_word(band),
                       CONFIG_RESET));
      end
    end
    if (reg_ack || reg_rdata != 32'd0) begin
      fail($sformatf("reg_ack %0b and reg_rdata 0x%08h after reset, expected 0 and 0", reg_ack, reg_rdata));
    end

    run_sanity();
    run_case_a(12);

    current_case = CASE_B;
    for (int trial = 0; trial < 15; trial++) begin
      run_after_ack(trial, 0, 500.0 * (trial % 5));
    end

    current_case = CASE_C;
    for (int trial = 0; trial < 12; trial++) begin
      int hold;
      hold = 2 + trial % 3;
      run_after_ack(trial, hold, REG_PERIOD * hold * (0.1 + 0.27 * (trial / 3)));
    end

    for (int trial = 0; trial < 20; trial++) begin
      run_case_d(trial, 300.0 + 1070.0 * trial, 3 + trial % 3);
    end
    $display("D: %0d trials with reg_ack within 3 reg_clk cycles of rst_n (%0d of them written), %0d after, %0d before rst_n",
             d_inside, d_inside_written, d_outside, d_before_ack);

    current_case = CASE_E;
    set_clk_period(SLOW_CLK_PERIOD);
    for (int trial = 0; trial < 32; trial++) begin
      run_case_e(trial, (trial / 4) / 7.0, trial % 2 == 1, trial % 4 >= 2);
    end
    set_clk_period(CLK_PERIOD);
    $display("E: dropped writes performed before reg_rst_n in %0d trials, after it in %0d, not performed in %0d",
             e_written_before, e_written_after, e_not_written);

    // reg_rst_n at three points before the registering edge A+3, nine up to A+4 and three after it
    current_case = CASE_F;
    for (int trial = 0; trial < 60; trial++) begin
      int      point;
      realtime offset;
      point = trial % 15;
      if (point < 3) begin
        offset = -2300.0 + 1050.0 * point;
      end else if (point < 12) begin
        offset = 150.0 + 575.0 * (point - 3);
      end else begin
        offset = 5100.0 + 1150.0 * (point - 12);
      end
      run_case_f(trial, trial < 30, offset, 100.0 * (trial % 4));
    end
    $display("F: reg_rst_n in the cycle after the edge that registers the read in %0d trials, before that edge in %0d, after the cycle in %0d",
             f_inside, f_before, f_after);
    $display("F: reg_ack fell at another edge than A+2 in %0d trials", f_late_ack_fall);

    $display("sanity: %0d accesses, %s", case_trials[SANITY], verdict(SANITY));
    $display("A: %0d trials, %0d failures, %s", case_trials[CASE_A], case_failures[CASE_A], verdict(CASE_A));
    $display("B: %0d trials, %0d failures, %s", case_trials[CASE_B], case_failures[CASE_B], verdict(CASE_B));
    $display("C: %0d trials, %0d failures, %s", case_trials[CASE_C], case_failures[CASE_C], verdict(CASE_C));
    $display("D: %0d trials, %0d failures, %s", case_trials[CASE_D], case_failures[CASE_D], verdict(CASE_D));
    $display("E: %0d trials, %0d failures, %s", case_trials[CASE_E], case_failures[CASE_E], verdict(CASE_E));
    $display("F: %0d trials, %0d failures, %s", case_trials[CASE_F], case_failures[CASE_F], verdict(CASE_F));
    if (d_inside == 0 || d_outside == 0) begin
      current_case = CASE_D;
      fail("D: the sweep did not reach both sides of the three-cycle window");
    end
    if (e_written_before == 0) begin
      current_case = CASE_E;
      fail("E: the sweep did not reach a dropped write performed before reg_rst_n");
    end
    if (f_inside == 0 || f_before == 0 || f_after == 0) begin
      current_case = CASE_F;
      fail("F: the sweep did not reach reg_rst_n before, in and after the cycle that follows the read's registering edge");
    end
    if (failures == 0) begin
      $display("REGPORT UNIT PASS");
      $finish;
    end else begin
      $fatal(1, "register port bench: %0d failures", failures);
    end
  end

  // watchdog
  initial begin
    #200us;
    $fatal(1, "register port bench: watchdog");
  end

endmodule
