`timescale 1ps / 1ps

module sram_tb;

  localparam int WRAPPERS = 4;

  logic clk = 1'b0;

  always #354 clk = ~clk;

  logic [WRAPPERS-1:0] done;
  int                  failures [WRAPPERS];

  // one wrapper for each set of parameters in the design
  sram_wrapper_check #(
    .NAME        ("overlap"),
    .ADDRESS_BITS(6),
    .WIDTH       (32),
    .MASK_GROUPS (0),
    .SEED        (64'h0123_4567_89AB_CDEF)
  ) u_overlap (
    .clk     (clk),
    .done    (done[0]),
    .failures(failures[0])
  );

  sram_wrapper_check #(
    .NAME        ("taps"),
    .ADDRESS_BITS(6),
    .WIDTH       (48),
    .MASK_GROUPS (2),
    .SEED        (64'h2545_F491_4F6C_DD1D)
  ) u_taps (
    .clk     (clk),
    .done    (done[1]),
    .failures(failures[1])
  );

  sram_wrapper_check #(
    .NAME        ("accumulator"),
    .ADDRESS_BITS(6),
    .WIDTH       (48),
    .MASK_GROUPS (0),
    .SEED        (64'h5851_F42D_4C95_7F2D)
  ) u_accumulator (
    .clk     (clk),
    .done    (done[2]),
    .failures(failures[2])
  );

  sram_wrapper_check #(
    .NAME        ("spectrum"),
    .ADDRESS_BITS(7),
    .WIDTH       (48),
    .MASK_GROUPS (0),
    .SEED        (64'h1405_7B7E_F767_814F)
  ) u_spectrum (
    .clk     (clk),
    .done    (done[3]),
    .failures(failures[3])
  );

  initial begin
    int total;

    wait (&done);
    total = 0;
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      total += failures[wrapper];
    end
    if (total == 0) begin
      $display("SRAM UNIT PASS");
    end else begin
      $display("SRAM UNIT FAIL (%0d failures)", total);
    end
    $finish;
  end

  // watchdog, twice the run's length
  initial begin
    int cycles;

    cycles = 400000;
    void'($value$plusargs("cycles=%d", cycles));
    #(longint'(cycles + 1000) * 1416);
    $display("SRAM UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
