module mf_sram_64x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic       gated_clk;
  logic       pin_read_enable_q;
  logic [5:0] pin_read_address_q;
  logic       pin_write_enable_q;
  logic [5:0] pin_write_address_q;
  logic [63:0] pin_write_data_q;
  logic [63:0] pin_write_mask_q;
  logic [63:0] macro_read_data;
  logic [63:0] read_data_q;

  mf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // pin registers beside the macro
  always_ff @(posedge gated_clk) begin
    pin_read_enable_q <= read_enable & ~reset;
    pin_write_enable_q <= write_enable & ~reset;
    pin_read_address_q <= read_address;
    pin_write_address_q <= write_address;
    pin_write_data_q <= write_data;
    pin_write_mask_q <= write_mask;
  end

  fakeregfile_64x64 u_macro (
    .rclk     (gated_clk),
    .ren_in   (pin_read_enable_q),
    .raddr_in (pin_read_address_q),
    .rdata_out(macro_read_data),
    .wclk     (gated_clk),
    .wen_in   (pin_write_enable_q),
    .waddr_in (pin_write_address_q),
    .wdata_in (pin_write_data_q),
    .wmask_in (pin_write_mask_q)
  );

  // read data register before any logic
  always_ff @(posedge gated_clk) begin
    read_data_q <= macro_read_data;
  end

  assign read_data = read_data_q;

endmodule
