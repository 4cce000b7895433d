// The kit's sequential models are built on tables that take Verilator too long
// at this size, so the scan flops, lockup latches and clock gates of the netlist
// are modelled here from their Liberty functions.

`define SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define LOW_LATCH(name) \
module name (output logic Q, input logic D, input logic CLK); \
  always_latch if (!CLK) Q = D; \
endmodule

`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latch; \
  always_latch if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`define FLAVOURS(cell, macro) \
`macro(cell``_ASAP7_75t_R) \
`macro(cell``_ASAP7_75t_L) \
`macro(cell``_ASAP7_75t_SL)

`FLAVOURS(SDFHx1, SCAN_FLOP)
`FLAVOURS(SDFHx2, SCAN_FLOP)
`FLAVOURS(SDFHx3, SCAN_FLOP)
`FLAVOURS(SDFHx4, SCAN_FLOP)
`FLAVOURS(DLLx1, LOW_LATCH)
`FLAVOURS(DLLx2, LOW_LATCH)
`FLAVOURS(DLLx3, LOW_LATCH)
`FLAVOURS(ICGx1, CLOCK_GATE)
`FLAVOURS(ICGx2, CLOCK_GATE)
`FLAVOURS(ICGx3, CLOCK_GATE)
`FLAVOURS(ICGx4, CLOCK_GATE)
`FLAVOURS(ICGx5, CLOCK_GATE)
