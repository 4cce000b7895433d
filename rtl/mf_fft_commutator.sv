module mf_fft_commutator #(
  parameter int DELAY = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        swap,
  input  logic [23:0] in_low,
  input  logic [23:0] in_high,
  output logic [23:0] out_low,
  output logic [23:0] out_high
);

  logic        gated_clk;
  logic [23:0] high_delay [DELAY];
  logic [23:0] low_delay [DELAY];
  logic [23:0] switched_low;

  mf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // swap is the pairing bit of the time slot on in_low
  assign switched_low = swap ? high_delay[DELAY-1] : in_low;
  assign out_high = swap ? in_low : high_delay[DELAY-1];

  always_ff @(posedge gated_clk) begin
    high_delay[0] <= in_high;
    low_delay[0] <= switched_low;
    for (int i = 1; i < DELAY; i++) begin
      high_delay[i] <= high_delay[i-1];
      low_delay[i] <= low_delay[i-1];
    end
  end

  assign out_low = low_delay[DELAY-1];

endmodule
