module mf_band_window #(
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [95:0] bin_data,
  input  logic        capture_active,
  input  logic [3:0]  capture_time,
  input  logic        transfer,
  input  logic        shift,
  output logic [47:0] pair_data
);

  localparam int CENTER = 12 + 20 * BAND;

  function automatic int slot_bin(int slot);
    return (slot < 16) ? CENTER + slot : CENTER + slot - 32;
  endfunction

  function automatic bit slot_inside(int slot);
    return (slot_bin(slot) >= 0) && (slot_bin(slot) < 64);
  endfunction

  // broadcast cycle t carries bins t, 32 - t, 32 + t and 64 - t on lanes 0 to 3, and cycle 0 carries 0, 32, 48 and 16
  function automatic int bin_lane(int bin);
    if (bin == 16) begin
      return 3;
    end
    if (bin == 32) begin
      return 1;
    end
    if (bin == 48) begin
      return 2;
    end
    return bin / 16;
  endfunction

  function automatic int bin_time(int bin);
    if (bin % 16 == 0) begin
      return 0;
    end
    if (bin < 16) begin
      return bin;
    end
    if (bin < 32) begin
      return 32 - bin;
    end
    if (bin < 48) begin
      return bin - 32;
    end
    return 64 - bin;
  endfunction

  logic [31:0][23:0] slot_value;

  // capture, one clock gate per broadcast cycle
  for (genvar t = 0; t < 16; t++) begin : g_time
    logic capture_clk;

    mf_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (enable & capture_active & (capture_time == t) | reset),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    for (genvar s = 0; s < 32; s++) begin : g_slot
      if (slot_inside(s) && bin_time(slot_bin(s)) == t) begin : g_capture
        logic [23:0] value_q;

        always_ff @(posedge capture_clk) begin
          value_q <= bin_data[24*bin_lane(slot_bin(s))+:24];
        end

        assign slot_value[s] = value_q;
      end
    end
  end

  // bins outside the spectrum read as zero
  for (genvar s = 0; s < 32; s++) begin : g_outside
    if (!slot_inside(s)) begin : g_zero
      assign slot_value[s] = '0;
    end
  end

  // second buffer, loaded whole and then shifted one pair per cycle
  logic              pair_clk;
  logic [15:0][47:0] pair_q;

  mf_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (enable & (transfer | shift) | reset),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < 15; p++) begin
      pair_q[p] <= transfer ? {slot_value[p+16], slot_value[p]} : pair_q[p+1];
    end
    // the last pair is never shifted into, so it reloads on every edge
    pair_q[15] <= {slot_value[31], slot_value[15]};
  end

  assign pair_data = pair_q[0];

endmodule
