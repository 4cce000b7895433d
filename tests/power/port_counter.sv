`timescale 1ns/1ps

module macro_port_counter #(
  parameter int ADDRESS_WIDTH = 6
) (
  input logic                     clk,
  input logic                     enable,
  input logic                     reset,
  input logic                     read_clock,
  input logic                     read_enable,
  input logic [ADDRESS_WIDTH-1:0] read_address,
  input logic                     write_clock,
  input logic                     write_enable,
  input logic [ADDRESS_WIDTH-1:0] write_address,
  input logic [63:0]              write_data,
  input logic [63:0]              write_mask
);

  localparam int BUS_PINS = 2 * ADDRESS_WIDTH + 128;

  longint clk_cycles = 0;
  longint enabled_cycles = 0;
  longint gated_cycles = 0;
  longint read_cycles = 0;
  longint write_cycles = 0;
  longint read_gaps = 0;
  longint write_gaps = 0;
  longint read_clock_edges = 0;
  longint write_clock_edges = 0;
  longint read_edges_reading = 0;
  longint write_edges_writing = 0;
  longint enable_toggles = 0;
  longint bus_toggles = 0;
  logic [1:0] enables_q = '0;
  logic [BUS_PINS-1:0] buses_q = '0;
  bit sampled = 1'b0;

  // The wrapper's gate opens on enable or reset, and the macro acts on a port
  // whose pin register holds its enable high at that edge.
  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (enable === 1'b1) enabled_cycles <= enabled_cycles + 1;
    if ((enable | reset) === 1'b1) begin
      gated_cycles <= gated_cycles + 1;
      if (read_enable === 1'b1) read_cycles <= read_cycles + 1;
      if (write_enable === 1'b1) write_cycles <= write_cycles + 1;
    end
    if (enable === 1'b1 && read_cycles > 0 && read_enable !== 1'b1) read_gaps <= read_gaps + 1;
    if (enable === 1'b1 && write_cycles > 0 && write_enable !== 1'b1) write_gaps <= write_gaps + 1;
  end

  // enable and bus pins, which change only after a clock edge
  always @(posedge clk) begin
    logic [1:0] enables;
    logic [BUS_PINS-1:0] buses;
    enables = {read_enable, write_enable};
    buses = {read_address, write_address, write_data, write_mask};
    if (sampled) begin
      enable_toggles <= enable_toggles + $countones(enables ^ enables_q);
      bus_toggles <= bus_toggles + $countones(buses ^ buses_q);
    end
    enables_q <= enables;
    buses_q <= buses;
    sampled <= 1'b1;
  end

  // macro clock pins as the design at hand drives them
  always @(posedge read_clock) begin
    read_clock_edges <= read_clock_edges + 1;
    if (read_enable === 1'b1) read_edges_reading <= read_edges_reading + 1;
  end

  always @(posedge write_clock) begin
    write_clock_edges <= write_clock_edges + 1;
    if (write_enable === 1'b1) write_edges_writing <= write_edges_writing + 1;
  end

  final begin
    $write("port counts %m address_bits %0d clk %0d enabled %0d gated %0d reads %0d writes %0d read_gaps %0d write_gaps %0d",
           ADDRESS_WIDTH, clk_cycles, enabled_cycles, gated_cycles, read_cycles, write_cycles, read_gaps, write_gaps);
    $display(" rclk %0d rclk_reading %0d wclk %0d wclk_writing %0d enable_toggles %0d bus_toggles %0d time_ns %0.3f",
             read_clock_edges, read_edges_reading, write_clock_edges, write_edges_writing, enable_toggles,
             bus_toggles, $realtime);
  end

endmodule

bind mf_sram_64x64 macro_port_counter #(.ADDRESS_WIDTH(6)) u_port_counter (
  .clk          (clk),
  .enable       (enable),
  .reset        (reset),
  .read_clock   (u_macro.rclk),
  .read_enable  (u_macro.ren_in),
  .read_address (u_macro.raddr_in),
  .write_clock  (u_macro.wclk),
  .write_enable (u_macro.wen_in),
  .write_address(u_macro.waddr_in),
  .write_data   (u_macro.wdata_in),
  .write_mask   (u_macro.wmask_in)
);

bind mf_sram_128x64 macro_port_counter #(.ADDRESS_WIDTH(7)) u_port_counter (
  .clk          (clk),
  .enable       (enable),
  .reset        (reset),
  .read_clock   (u_macro.rclk),
  .read_enable  (u_macro.ren_in),
  .read_address (u_macro.raddr_in),
  .write_clock  (u_macro.wclk),
  .write_enable (u_macro.wen_in),
  .write_address(u_macro.waddr_in),
  .write_data   (u_macro.wdata_in),
  .write_mask   (u_macro.wmask_in)
);
