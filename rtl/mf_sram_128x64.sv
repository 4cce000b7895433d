module mf_sram_128x64 #(
  parameter int WIDTH = 64,
  parameter int MASK_GROUPS = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Only the low WIDTH bits of a word are stored. With MASK_GROUPS = 0 every write writes the whole word;
  // otherwise the word holds MASK_GROUPS equal groups, and write_mask's lowest bit of each group enables it.
  localparam int GROUPS = (MASK_GROUPS == 0) ? 1 : MASK_GROUPS;
  localparam int GROUP_WIDTH = WIDTH / GROUPS;

  logic                   gated_clk;
  logic                   read_clk;
  logic                   write_clk;
  logic                   pin_read_enable_q;
  logic [6:0]            pin_read_address_q;
  logic                   pin_write_enable_q;
  logic [6:0]            pin_write_address_q;
  logic [WIDTH-1:0]       pin_write_data_q;
  logic [GROUPS-1:0]      pin_write_group_q;
  logic [GROUPS-1:0]      write_group;
  logic [63:0]            macro_write_data;
  logic [63:0]            macro_write_mask;
  logic [63:0]            macro_read_data;
  logic [WIDTH-1:0]       read_data_q;

  mf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // port gates, open only in a cycle in which the port acts
  // A read and a write on one edge now come from two gates. The layout keeps both gates of a macro on one clock node
  // with equal drive, so that their edges arrive together at the macro.
  mf_clock_gate u_read_gate (
    .clk        (clk),
    .enable     ((enable | reset) & pin_read_enable_q),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  mf_clock_gate u_write_gate (
    .clk        (clk),
    .enable     ((enable | reset) & pin_write_enable_q),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign write_group[group] = (MASK_GROUPS == 0) ? 1'b1 : write_mask[group*GROUP_WIDTH];
    assign macro_write_mask[group*GROUP_WIDTH+:GROUP_WIDTH] = {GROUP_WIDTH{pin_write_group_q[group]}};
  end

  // pin registers beside the macro
  always_ff @(posedge gated_clk) begin
    pin_read_enable_q <= read_enable & ~reset;
    pin_write_enable_q <= write_enable & ~reset;
    pin_read_address_q <= read_address;
    pin_write_address_q <= write_address;
    pin_write_data_q <= write_data[WIDTH-1:0];
    pin_write_group_q <= write_group;
  end

  // unused bits are written as zeros and masked off
  if (WIDTH < 64) begin : g_unused
    assign macro_write_data = {{(64-WIDTH){1'b0}}, pin_write_data_q};
    assign macro_write_mask[63:WIDTH] = '0;
  end else begin : g_full
    assign macro_write_data = pin_write_data_q;
  end

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (pin_read_enable_q),
    .raddr_in (pin_read_address_q),
    .rdata_out(macro_read_data),
    .wclk     (write_clk),
    .wen_in   (pin_write_enable_q),
    .waddr_in (pin_write_address_q),
    .wdata_in (macro_write_data),
    .wmask_in (macro_write_mask)
  );

  // read data register before any logic
  always_ff @(posedge gated_clk) begin
    read_data_q <= macro_read_data[WIDTH-1:0];
  end

  assign read_data = 64'(read_data_q);

endmodule
