module reset_x_tb;

  timeunit 1ps;
  timeprecision 100fs;

  // unit 0 has both resets, unit 1 rst_n alone, unit 2 reg_rst_n alone
  localparam int UNITS = 3;
  localparam int BOTH = 0;
  localparam int CLK_ONLY = 1;
  localparam int REG_ONLY = 2;

  // clk edges from rst_n asserted until b*_valid must be known (two synchronizer flops and the valid register)
  localparam int VALID_BOUND = 3;
  // reg_clk edges from reg_rst_n asserted until reg_ack must be known (two synchronizer flops and the ack register)
  localparam int ACK_BOUND = 3;

  localparam realtime CLK_HALF = 354.5ps;
  localparam realtime REG_CLK_HALF = 2500ps;
  localparam realtime REG_CLK_PHASE = 1733ps;
  localparam realtime RESET_RELEASE = 40300ps;
  localparam int QUIET_CYCLES = 120;
  localparam int TRAFFIC_CYCLES = 7800;
  localparam int GAP_START = 330;
  localparam int GAP_LENGTH = 25;

  string unit_name [UNITS] = '{"both resets", "rst_n alone", "reg_rst_n alone"};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic adc_valid = 1'b0;
  logic [31:0] adc_data = 'x;

  logic [UNITS-1:0] rst_n = '1;
  logic [UNITS-1:0] reg_rst_n = '1;
  logic [UNITS-1:0] reg_req = '0;
  logic [UNITS-1:0] reg_write = '0;
  logic [9:0] reg_addr [UNITS] = '{default: '0};
  logic [31:0] reg_wdata [UNITS] = '{default: '0};

  wire [2:0] band_valid [UNITS];
  wire [47:0] band_symbol [UNITS];
  wire [UNITS-1:0] reg_ack;
  wire [31:0] reg_rdata [UNITS];
  wire [7:0] scan_out [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    moira_fde u_dut (
      .clk      (clk),
      .rst_n    (rst_n[unit]),
      .reg_clk  (reg_clk),
      .reg_rst_n(reg_rst_n[unit]),
      .adc_valid(adc_valid),
      .adc_data (adc_data),
      .b0_valid (band_valid[unit][0]),
      .b0_sym_i (band_symbol[unit][7:0]),
      .b0_sym_q (band_symbol[unit][15:8]),
      .b1_valid (band_valid[unit][1]),
      .b1_sym_i (band_symbol[unit][23:16]),
      .b1_sym_q (band_symbol[unit][31:24]),
      .b2_valid (band_valid[unit][2]),
      .b2_sym_i (band_symbol[unit][39:32]),
      .b2_sym_q (band_symbol[unit][47:40]),
      .reg_req  (reg_req[unit]),
      .reg_write(reg_write[unit]),
      .reg_addr (reg_addr[unit]),
      .reg_wdata(reg_wdata[unit]),
      .reg_ack  (reg_ack[unit]),
      .reg_rdata(reg_rdata[unit]),
      .scan_en  (1'b0),
      .scan_in  (8'd0),
      .scan_out (scan_out[unit])
    );
  end

  logic [31:0] id_expected;
  localparam logic [31:0] CONFIG_EXPECTED = 32'h1030_0100;
  localparam logic [31:0] REVISION = 32'h0000_0100;
  localparam int TAPS = 96;
  // a tap of 1/64 keeps every soft symbol far inside 8 bits
  localparam logic [31:0] SMALL_TAP = 32'h0000_0010;
  localparam int SETTLE_CYCLES = 49;

  // clocks
  always #CLK_HALF clk = ~clk;

  initial begin
    #REG_CLK_PHASE;
    forever begin
      reg_clk = 1'b1;
      #REG_CLK_HALF;
      reg_clk = 1'b0;
      #REG_CLK_HALF;
    end
  end

  // failures
  int failures = 0;
  int reported [string];

  function automatic string edge_text(int edge_count);
    return edge_count < 0 ? "never" : $sformatf("%0d", edge_count);
  endfunction

  function automatic void fail(string kind, string message);
    failures++;
    if (!reported.exists(kind)) begin
      reported[kind] = 0;
    end
    reported[kind]++;
    if (reported[kind] <= 3) begin
      $error("%s", message);
    end
  endfunction

  // edges since each reset was asserted
  int clk_cycle = 0;
  int reset_edges [UNITS] = '{default: 0};
  int reg_reset_edges [UNITS] = '{default: 0};

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (rst_n[unit] === 1'b0 || reset_edges[unit] > 0) begin
        reset_edges[unit] <= reset_edges[unit] + 1;
      end
    end
  end

  always @(posedge reg_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (reg_rst_n[unit] === 1'b0 || reg_reset_edges[unit] > 0) begin
        reg_reset_edges[unit] <= reg_reset_edges[unit] + 1;
      end
    end
  end

  // band valid checks, sampled mid-cycle
  int valid_known_edge [UNITS] = '{default: -1};
  int valid_unknown_samples [UNITS] = '{default: 0};
  int symbols [UNITS] = '{default: 0};
  int unknown_symbols [UNITS] = '{default: 0};

  always @(negedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (valid_known_edge[unit] < 0 && reset_edges[unit] > 0 && !$isunknown(band_valid[unit])) begin
        valid_known_edge[unit] = reset_edges[unit];
      end
      if ($isunknown(band_valid[unit])) begin
        valid_unknown_samples[unit]++;
      end
      if (reset_edges[unit] >= VALID_BOUND) begin
        if ($isunknown(band_valid[unit])) begin
          fail($sformatf("valid%0d", unit), $sformatf("%s: b*_valid = %b at clk cycle %0d, %0d edges after rst_n",
            unit_name[unit], band_valid[unit], clk_cycle, reset_edges[unit]));
        end else if (rst_n[unit] === 1'b0 && band_valid[unit] != 3'b000) begin
          fail($sformatf("reset%0d", unit), $sformatf("%s: b*_valid = %b in reset at clk cycle %0d",
            unit_name[unit], band_valid[unit], clk_cycle));
        end
      end
      for (int band = 0; band < 3; band++) begin
        if (band_valid[unit][band] === 1'b1) begin
          symbols[unit]++;
          if ($isunknown(band_symbol[unit][16*band+:16])) begin
            unknown_symbols[unit]++;
          end
        end
      end
    end
  end

  // acknowledge checks
  int ack_known_edge [UNITS] = '{default: -1};
  int ack_unknown_samples [UNITS] = '{default: 0};
  int ack_first_known_cycle [UNITS] = '{default: -1};
  int reg_cycle = 0;

  always @(negedge reg_clk) begin
    reg_cycle++;
    for (int unit = 0; unit < UNITS; unit++) begin
      if ($isunknown(reg_ack[unit])) begin
        ack_unknown_samples[unit]++;
      end else if (ack_first_known_cycle[unit] < 0) begin
        ack_first_known_cycle[unit] = reg_cycle;
        if (reg_reset_edges[unit] > 0) begin
          ack_known_edge[unit] = reg_reset_edges[unit];
        end
      end
      if (reg_reset_edges[unit] >= ACK_BOUND && $isunknown(reg_ack[unit])) begin
        fail($sformatf("ack%0d", unit), $sformatf("%s: reg_ack = %b at reg_clk cycle %0d, %0d edges after reg_rst_n",
          unit_name[unit], reg_ack[unit], reg_cycle, reg_reset_edges[unit]));
      end
      if (reg_rst_n[unit] === 1'b0 && reg_reset_edges[unit] >= ACK_BOUND && reg_ack[unit] === 1'b1) begin
        fail($sformatf("ackreset%0d", unit), $sformatf("%s: reg_ack high in reset at reg_clk cycle %0d",
          unit_name[unit], reg_cycle));
      end
    end
  end

  // register read, four-phase
  task automatic register_read(int unit, logic [9:0] address, logic [31:0] expected, bit checked);
    int wait_cycles;
    string label;

    label = $sformatf("%s: read of 0x%03h", unit_name[unit], address);
    reg_write[unit] = 1'b0;
    reg_addr[unit] = address;
    reg_req[unit] = 1'b1;
    wait_cycles = 0;
    while (reg_ack[unit] !== 1'b1 && wait_cycles < 40) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack[unit] !== 1'b1) begin
      if (checked) begin
        fail($sformatf("read%0d", unit), $sformatf("%s not acknowledged within 40 reg_clk cycles (reg_ack = %b)",
          label, reg_ack[unit]));
      end else begin
        $display("info %s: no acknowledge within 40 reg_clk cycles (reg_ack = %b)", label, reg_ack[unit]);
      end
    end else if (reg_rdata[unit] !== expected) begin
      if (checked) begin
        fail($sformatf("read%0d", unit), $sformatf("%s returned %h, expected %h", label, reg_rdata[unit], expected));
      end else begin
        $display("info %s: returned %h, expected %h", label, reg_rdata[unit], expected);
      end
    end else begin
      $display("%s: %h after %0d reg_clk cycles", label, reg_rdata[unit], wait_cycles);
    end
    reg_req[unit] = 1'b0;
    wait_cycles = 0;
    while (reg_ack[unit] !== 1'b0 && wait_cycles < 40) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack[unit] !== 1'b0 && checked) begin
      fail($sformatf("drop%0d", unit), $sformatf("%s: reg_ack = %b, not dropped", label, reg_ack[unit]));
    end
  endtask

  // register write, four-phase
  int valid_cycles = 0;
  int acknowledged_at = 0;

  task automatic register_write(int unit, logic [9:0] address, logic [31:0] data);
    int wait_cycles;
    reg_write[unit] = 1'b1;
    reg_addr[unit] = address;
    reg_wdata[unit] = data;
    reg_req[unit] = 1'b1;
    wait_cycles = 0;
    while (reg_ack[unit] !== 1'b1 && wait_cycles < 40) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack[unit] !== 1'b1) begin
      fail($sformatf("write%0d", unit), $sformatf("%s: write of 0x%03h not acknowledged within 40 reg_clk cycles (reg_ack = %b)",
        unit_name[unit], address, reg_ack[unit]));
    end
    acknowledged_at = valid_cycles;
    reg_req[unit] = 1'b0;
    reg_write[unit] = 1'b0;
    wait_cycles = 0;
    while (reg_ack[unit] !== 1'b0 && wait_cycles < 40) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
  endtask

  // The clk side of the last unit is never reset, so the design's own assertions do not hold there.
  initial begin
    $assertoff(0, g_unit[REG_ONLY].u_dut);
  end

  // resets
  initial begin
    rst_n[BOTH] = 1'b0;
    reg_rst_n[BOTH] = 1'b0;
    #(5 * 2 * CLK_HALF + 123ps);
    rst_n[CLK_ONLY] = 1'b0;
    #(7700ps - 5 * 2 * CLK_HALF - 123ps);
    reg_rst_n[REG_ONLY] = 1'b0;
    #(RESET_RELEASE - 7700ps);
    rst_n[BOTH] = 1'b1;
    reg_rst_n[BOTH] = 1'b1;
    rst_n[CLK_ONLY] = 1'b1;
    reg_rst_n[REG_ONLY] = 1'b1;
  end

  // register accesses, the first raised in the first reg_clk cycle after the resets end
  int settle_from = 0;
  int status_cleared_at = -1;

  initial begin
    id_expected = 32'h4D46_0000 | REVISION | 32'(g_unit[BOTH].u_dut.LANES);
    #(RESET_RELEASE + 400ps);
    fork
      register_read(BOTH, 10'h001, 32'h0, 1'b1);
      register_read(CLK_ONLY, 10'h001, 32'h0, 1'b0);
    join
    fork
      register_read(BOTH, 10'h000, id_expected, 1'b1);
      register_read(CLK_ONLY, 10'h000, id_expected, 1'b0);
    join
    register_read(BOTH, 10'h010, CONFIG_EXPECTED, 1'b1);
    wait (clk_cycle > QUIET_CYCLES + GAP_START);
    @(negedge reg_clk);
    register_read(BOTH, 10'h000, id_expected, 1'b1);

    // clip flags of symbols from undefined taps, then the clear once the loaded taps have settled
    register_read(BOTH, 10'h001, 32'h0, 1'b0);
    for (int index = 0; index < TAPS; index++) begin
      register_write(BOTH, 10'h100 + 10'(index), SMALL_TAP);
    end
    settle_from = acknowledged_at;
    wait (valid_cycles >= settle_from + SETTLE_CYCLES);
    @(negedge reg_clk);
    register_write(BOTH, 10'h001, 32'h38);
    status_cleared_at = clk_cycle;
    register_read(BOTH, 10'h001, 32'h0, 1'b1);
    wait (clk_cycle > status_cleared_at + 400);
    @(negedge reg_clk);
    register_read(BOTH, 10'h001, 32'h0, 1'b1);
  end

  // adc words, unknown while not valid
  initial begin
    wait (clk_cycle >= QUIET_CYCLES);
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      adc_valid = 1'b1;
      if (cycle % 64 == 63 || (cycle >= GAP_START && cycle < GAP_START + GAP_LENGTH)) begin
        adc_valid = 1'b0;
      end
      adc_data = adc_valid ? $urandom() : 'x;
      valid_cycles += adc_valid;
    end
    @(negedge clk);
    adc_valid = 1'b0;
    adc_data = 'x;
    repeat (20) @(negedge clk);
    report();
  end

  task automatic report();
    $display("enabled cycles %0d, clk cycles %0d, reg_clk cycles %0d", valid_cycles, clk_cycle, reg_cycle);
    $display("bounds: b*_valid known from clk edge %0d after rst_n, reg_ack from reg_clk edge %0d after reg_rst_n",
      VALID_BOUND, ACK_BOUND);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (reset_edges[unit] > 0) begin
        $display("%s: b*_valid first known at clk edge %s after rst_n, unknown samples %0d", unit_name[unit],
          edge_text(valid_known_edge[unit]), valid_unknown_samples[unit]);
      end else begin
        $display("%s: rst_n never asserted, b*_valid unknown samples %0d (not checked)", unit_name[unit],
          valid_unknown_samples[unit]);
      end
      if (reg_reset_edges[unit] > 0) begin
        $display("%s: reg_ack first known at reg_clk edge %s after reg_rst_n, unknown samples %0d", unit_name[unit],
          edge_text(ack_known_edge[unit]), ack_unknown_samples[unit]);
      end else begin
        $display("%s: reg_rst_n never asserted, reg_ack first known in reg_clk cycle %0d, unknown samples %0d (not checked)",
          unit_name[unit], ack_first_known_cycle[unit], ack_unknown_samples[unit]);
      end
      $display("%s: symbols transferred %0d, with unknown bits %0d, outputs now %h (not checked)", unit_name[unit],
        symbols[unit], unknown_symbols[unit], band_symbol[unit]);
    end

    if (status_cleared_at < 0 || clk_cycle < status_cleared_at + 400) begin
      fail("status", "both resets: the STATUS clear after tap loading, or the read after it, did not happen in traffic");
    end

    // no check passes on a run that never reached the outputs
    if (symbols[BOTH] == 0) begin
      fail("traffic", "both resets: no symbol was transferred, so the checks after traffic did not run");
    end
    if (symbols[CLK_ONLY] == 0) begin
      fail("traffic", "rst_n alone: no symbol was transferred, so the checks after traffic did not run");
    end

    foreach (reported[kind]) begin
      if (reported[kind] > 3) begin
        $display("%s: %0d more failures of this kind", kind, reported[kind] - 3);
      end
    end
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("%0d failures", failures);
      $display("RESET X FAIL");
    end
    $finish;
  endtask

endmodule
