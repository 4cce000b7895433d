`timescale 1ns/1ps

module tb_register_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        busy
);

  int timeout_cycles = 200;
  int failures = 0;
  int accesses = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    busy = 1'b0;
  end

  // request phase, driven right after a reg_clk edge
  task automatic raise(input logic write, input logic [9:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    busy <= 1'b1;
  endtask

  task automatic wait_ack(input int limit, output logic [31:0] data, output bit acknowledged);
    acknowledged = 1'b0;
    data = '0;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        acknowledged = 1'b1;
        break;
      end
    end
  endtask

  // release phase: drop the request and wait for the acknowledge to fall
  task automatic drop(output bit released);
    reg_req <= 1'b0;
    busy <= 1'b0;
    released = 1'b0;
    for (int cycle = 0; cycle < timeout_cycles; cycle++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0) begin
        released = 1'b1;
        break;
      end
    end
  endtask

  // the host side of a reset: the request goes away without an acknowledge
  task automatic abandon();
    reg_req <= 1'b0;
    busy <= 1'b0;
  endtask

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit ok);
    bit acknowledged;
    bit released;
    raise(write, address, data);
    wait_ack(timeout_cycles, read_data, acknowledged);
    if (!acknowledged) begin
      $display("BENCH FAIL register %s of 0x%03h not acknowledged within %0d reg_clk cycles",
               write ? "write" : "read", address, timeout_cycles);
      failures++;
      abandon();
      ok = 1'b0;
      return;
    end
    drop(released);
    if (!released) begin
      $display("BENCH FAIL reg_ack of 0x%03h still high %0d reg_clk cycles after reg_req fell", address, timeout_cycles);
      failures++;
    end
    accesses++;
    ok = released;
  endtask

  // four-phase order, seen at the host's edges
  logic request_seen;
  logic request_seen_before;
  logic acknowledge_seen;
  logic [31:0] read_data_seen;

  initial begin
    request_seen = 1'b0;
    request_seen_before = 1'b0;
    acknowledge_seen = 1'b0;
    read_data_seen = '0;
  end

  // reg_rdata changes only as reg_ack rises, to 0 after a write, and is 0 after reg_rst_n
  int reset_edges = 0;
  int since_reset = 0;

  always @(posedge reg_clk) begin
    logic rising;
    rising = (reg_ack === 1'b1 && acknowledge_seen === 1'b0);
    if (reg_rst_n === 1'b0) begin
      reset_edges++;
      since_reset = 0;
    end else if (since_reset < 4) begin
      since_reset++;
      if (since_reset == 3 && reset_edges >= 3 && reg_rdata !== 32'h0) begin
        $display("BENCH FAIL reg_rdata is 0x%08h after reg_rst_n, expected 0", reg_rdata);
        failures++;
      end
      if (since_reset == 3) reset_edges = 0;
    end else begin
      if (reg_rdata !== read_data_seen && !rising) begin
        $display("BENCH FAIL reg_rdata changed from 0x%08h to 0x%08h at %0t ns without a rising reg_ack", read_data_seen,
                 reg_rdata, $realtime);
        failures++;
      end
      if (rising && reg_write === 1'b1 && reg_rdata !== 32'h0) begin
        $display("BENCH FAIL reg_rdata is 0x%08h after a write, expected 0", reg_rdata);
        failures++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1) begin
      if (reg_ack === 1'b1 && acknowledge_seen === 1'b0 && !request_seen && !request_seen_before) begin
        $display("BENCH FAIL reg_ack rose at %0t ns with no request", $realtime);
        failures++;
      end
      if (reg_ack === 1'b0 && acknowledge_seen === 1'b1 && request_seen && reg_req) begin
        $display("BENCH FAIL reg_ack fell at %0t ns while the request was still high", $realtime);
        failures++;
      end
      if (reg_ack === 1'b1 && acknowledge_seen === 1'b1 && !reg_write && reg_rdata !== read_data_seen) begin
        $display("BENCH FAIL reg_rdata changed at %0t ns while reg_ack was high", $realtime);
        failures++;
      end
    end
    request_seen_before <= request_seen;
    request_seen <= reg_req;
    acknowledge_seen <= reg_ack;
    read_data_seen <= reg_rdata;
  end

endmodule
