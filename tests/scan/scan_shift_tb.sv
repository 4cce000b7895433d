module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 8;
  `include "scan_chains.svh"

  function automatic int longest();
    int value = 1;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > value) begin
        value = CHAIN_LENGTH[chain];
      end
    end
    return value;
  endfunction

  localparam int LONGEST = longest();
  // walking one for the first half, walking zero for the second
  localparam int CYCLES = 2 * LONGEST + 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire b0_valid;
  wire b1_valid;
  wire b2_valid;
  wire [7:0] b0_sym_i;
  wire [7:0] b0_sym_q;
  wire [7:0] b1_sym_i;
  wire [7:0] b1_sym_q;
  wire [7:0] b2_sym_i;
  wire [7:0] b2_sym_q;
  wire reg_ack;
  wire [31:0] reg_rdata;

  moira_fde u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .adc_valid (1'b0),
    .adc_data  (32'd0),
    .b0_valid  (b0_valid),
    .b0_sym_i  (b0_sym_i),
    .b0_sym_q  (b0_sym_q),
    .b1_valid  (b1_valid),
    .b1_sym_i  (b1_sym_i),
    .b1_sym_q  (b1_sym_q),
    .b2_valid  (b2_valid),
    .b2_sym_i  (b2_sym_i),
    .b2_sym_q  (b2_sym_q),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (10'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift mode, both clocks at 10 ns and in phase
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // marks at triangular offsets, so that a chain off by any number of flops misses them
  function automatic bit pattern(int chain, int cycle);
    int position = cycle + 7 * chain;
    int step = 1;
    bit mark = 1'b0;
    for (int sum = 0; sum <= position; sum += step++) begin
      if (sum == position) begin
        mark = 1'b1;
      end
    end
    return (cycle < CYCLES / 2) ? mark : !mark;
  endfunction

  bit stimulus [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES];

  // the value observed after edge c entered the chain at edge c - length + 1
  function automatic int mismatches(int chain, int length, int limit);
    int count = 0;
    for (int cycle = length - 1; cycle < CYCLES && count < limit; cycle++) begin
      if (observed[chain][cycle] != (stimulus[chain][cycle - length + 1] ^ CHAIN_INVERTS[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failed;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stimulus[chain][cycle] = pattern(chain, cycle);
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int checked;
      int measured;
      errors = CHAIN_LENGTH[chain] > 0 ? mismatches(chain, CHAIN_LENGTH[chain], CYCLES) : CYCLES;
      checked = CYCLES - CHAIN_LENGTH[chain] + 1;
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0sinverting, %0d bits checked, pass", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "" : "non-", checked);
      end else begin
        measured = -1;
        failed++;
        // look for the length at which the chain does shift, as a hint
        for (int length = 1; length <= LONGEST + 100 && measured < 0; length++) begin
          if (mismatches(chain, length, 1) == 0) begin
            measured = length;
          end
        end
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, %0s", chain, CHAIN_LENGTH[chain], errors, checked,
                 measured < 0 ? "shifts at no length" : $sformatf("shifts as %0d flops", measured));
      end
    end

    $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
