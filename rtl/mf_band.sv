module mf_band #(
  parameter int BAND = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         output_enable,
  input  logic         scan_en,

  input  logic [95:0]  bin_data,
  input  logic         bin_start,
  input  logic         bin_block_valid,
  input  logic [11:0]  gain,
  input  logic         qam64,

  output logic         symbol_valid,
  output logic [7:0]   symbol_i,
  output logic [7:0]   symbol_q,
  output logic         symbol_clip,

  output logic         block_boundary,
  output logic         boundary_block_valid,
  output logic         tap_bank,
  input  logic         tap_commit,
  output logic         error_valid,
  output logic         error_start,
  output logic         error_block_valid,
  output logic [23:0]  error_data,
  input  logic         spectrum_read_enable,
  input  logic [6:0]   spectrum_read_address,
  output logic [63:0]  spectrum_read_data,
  input  logic [1:0]   accum_read_enable,
  input  logic [11:0]  accum_read_address,
  output logic [127:0] accum_read_data,
  input  logic [1:0]   accum_write_enable,
  input  logic [11:0]  accum_write_address,
  input  logic [127:0] accum_write_data,
  input  logic         tap_write_enable,
  input  logic [5:0]   tap_write_address,
  input  logic [63:0]  tap_write_data,
  input  logic [63:0]  tap_write_mask,
  input  logic         lanes_busy,

  input  logic         host_request,
  input  logic         host_write,
  input  logic [4:0]   host_bin,
  input  logic [23:0]  host_write_data,
  input  logic         host_frozen,
  output logic         host_done,
  output logic         host_refused,
  output logic [23:0]  host_read_data
);

  logic control_clk;

  mf_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // broadcast position
  logic       capture_active_q;
  logic [3:0] capture_time_q;
  logic       capture_block_valid_q;
  logic       capture_active;
  logic [3:0] capture_time;
  logic       capture_block_valid;
  logic       window_complete;

  assign capture_active = bin_start | capture_active_q;
  assign capture_time = bin_start ? 4'd0 : capture_time_q;
  assign capture_block_valid = bin_start ? bin_block_valid : capture_block_valid_q;
  assign window_complete = capture_active & (capture_time == 4'd15);

  // the boundary follows the last broadcast cycle, when every band's window is complete
  logic       boundary_q;
  logic       boundary_block_valid_q;
  logic       read_busy_q;
  logic [3:0] read_index_q;
  logic       read_now;
  logic [3:0] read_index;

  assign read_now = boundary_q | read_busy_q;
  assign read_index = boundary_q ? 4'd0 : read_index_q;

  // multiply pipeline flags
  logic [4:1] stage_active_q;
  logic [5:1] stage_first_q;
  logic [5:1] stage_block_valid_q;
  logic [3:0] spectrum_index_q;
  logic [2:0] spectrum_block_q;

  // tap bank, flipped on the edge into a boundary after a commit
  logic tap_bank_q;
  logic commit_pending_q;
  logic bank_flip;

  assign bank_flip = window_complete & (commit_pending_q | tap_commit);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      capture_active_q <= 1'b0;
      capture_time_q <= '0;
      capture_block_valid_q <= 1'b0;
      boundary_q <= 1'b0;
      boundary_block_valid_q <= 1'b0;
      read_busy_q <= 1'b0;
      read_index_q <= '0;
      stage_active_q <= '0;
      stage_first_q <= '0;
      stage_block_valid_q <= '0;
      spectrum_index_q <= '0;
      spectrum_block_q <= '0;
      tap_bank_q <= 1'b0;
      commit_pending_q <= 1'b0;
    end else begin
      capture_active_q <= capture_active & ~window_complete;
      capture_time_q <= capture_time + 4'd1;
      capture_block_valid_q <= capture_block_valid;
      boundary_q <= window_complete;
      boundary_block_valid_q <= capture_block_valid;
      read_busy_q <= read_now & (read_index != 4'd15);
      read_index_q <= read_index + 4'd1;
      stage_active_q <= {stage_active_q[3:1], read_now};
      stage_first_q <= {stage_first_q[4:1], boundary_q};
      stage_block_valid_q <= {stage_block_valid_q[4:1], boundary_block_valid_q};
      spectrum_index_q <= read_index;
      if (stage_active_q[1] && spectrum_index_q == 4'd15) begin
        spectrum_block_q <= spectrum_block_q + 3'd1;
      end
      tap_bank_q <= tap_bank_q ^ bank_flip;
      commit_pending_q <= (commit_pending_q | tap_commit) & ~window_complete;
    end
  end

  assign block_boundary = boundary_q;
  assign boundary_block_valid = boundary_block_valid_q;
  assign tap_bank = tap_bank_q;

  // window capture
  logic [47:0] pair_data;

  mf_band_window #(
    .BAND(BAND)
  ) u_window (
    .clk           (clk),
    .reset         (reset),
    .enable        (enable),
    .scan_en       (scan_en),
    .bin_data      (bin_data),
    .capture_active(capture_active),
    .capture_time  (capture_time),
    .transfer      (boundary_q),
    .shift         (stage_active_q[1]),
    .pair_data     (pair_data)
  );

  // spectrum store for the gradient
  mf_sram_128x64 #(
    .WIDTH(48)
  ) u_spectrum (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (scan_en),
    .read_enable  (spectrum_read_enable),
    .read_address (spectrum_read_address),
    .read_data    (spectrum_read_data),
    .write_enable (stage_active_q[1]),
    .write_address({spectrum_block_q, spectrum_index_q}),
    .write_data   ({16'h0000, pair_data}),
    .write_mask   ({64{1'b1}})
  );

  // host access
  logic         host_busy;
  logic [1:0]   host_accum_read_enable;
  logic [5:0]   host_accum_read_address;
  logic [1:0]   host_accum_write_enable;
  logic [5:0]   host_accum_write_address;
  logic [63:0]  host_accum_write_data;
  logic         host_tap_write_enable;
  logic [5:0]   host_tap_write_address;
  logic [63:0]  host_tap_write_data;
  logic [63:0]  host_tap_write_mask;

  mf_band_host u_host (
    .clk                (clk),
    .reset              (reset),
    .enable             (enable),
    .scan_en            (scan_en),
    .host_request       (host_request),
    .host_write         (host_write),
    .host_bin           (host_bin),
    .host_write_data    (host_write_data),
    .host_frozen        (host_frozen),
    .lanes_busy         (lanes_busy),
    .host_done          (host_done),
    .host_refused       (host_refused),
    .host_read_data     (host_read_data),
    .busy               (host_busy),
    .accum_read_enable  (host_accum_read_enable),
    .accum_read_address (host_accum_read_address),
    .accum_read_data    (accum_read_data),
    .accum_write_enable (host_accum_write_enable),
    .accum_write_address(host_accum_write_address),
    .accum_write_data   (host_accum_write_data),
    .tap_write_enable   (host_tap_write_enable),
    .tap_write_address  (host_tap_write_address),
    .tap_write_data     (host_tap_write_data),
    .tap_write_mask     (host_tap_write_mask)
  );

  // taps, read by the multiply and written by the lanes or the host
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] tap_read_data;
  // verilator lint_on UNUSEDSIGNAL

  mf_sram_64x64 #(
    .WIDTH      (48),
    .MASK_GROUPS(2)
  ) u_taps (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (scan_en),
    .read_enable  (read_now),
    .read_address ({1'b0, tap_bank_q, read_index}),
    .read_data    (tap_read_data),
    .write_enable (tap_write_enable | host_tap_write_enable),
    .write_address(host_busy ? host_tap_write_address : tap_write_address),
    .write_data   (host_busy ? host_tap_write_data : tap_write_data),
    .write_mask   (host_busy ? host_tap_write_mask : tap_write_mask)
  );

  // accumulators, bins 0 to 15 and 16 to 31
  mf_sram_64x64 #(
    .WIDTH(48)
  ) u_accum0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (scan_en),
    .read_enable  (accum_read_enable[0] | host_accum_read_enable[0]),
    .read_address (host_busy ? host_accum_read_address : accum_read_address[5:0]),
    .read_data    (accum_read_data[63:0]),
    .write_enable (accum_write_enable[0] | host_accum_write_enable[0]),
    .write_address(host_busy ? host_accum_write_address : accum_write_address[5:0]),
    .write_data   (host_busy ? host_accum_write_data : accum_write_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  mf_sram_64x64 #(
    .WIDTH(48)
  ) u_accum1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (scan_en),
    .read_enable  (accum_read_enable[1] | host_accum_read_enable[1]),
    .read_address (host_busy ? host_accum_read_address : accum_read_address[11:6]),
    .read_data    (accum_read_data[127:64]),
    .write_enable (accum_write_enable[1] | host_accum_write_enable[1]),
    .write_address(host_busy ? host_accum_write_address : accum_write_address[11:6]),
    .write_data   (host_busy ? host_accum_write_data : accum_write_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  // ports in the order accum0 read, accum1 read, accum0 write, accum1 write, tap write
  logic [4:0] host_port_use;
  logic [4:0] lanes_port_use;

  assign host_port_use = {host_tap_write_enable, host_accum_write_enable, host_accum_read_enable};
  assign lanes_port_use = {tap_write_enable, accum_write_enable, accum_read_enable};

  host_lanes_collision: assert property (@(posedge clk) disable iff (reset) enable |-> (host_port_use & lanes_port_use) == '0);

  // gain and tap multiply, bins m and m + 16
  logic [23:0] weighted_low;
  logic [23:0] weighted_high;

  mf_band_weight u_weight_low (
    .clk         (clk),
    .reset       (reset),
    .enable      (enable),
    .scan_en     (scan_en),
    .boundary    (boundary_q),
    .stage_active(stage_active_q[4:1]),
    .bin         (pair_data[23:0]),
    .gain        (gain),
    .tap         (tap_read_data[23:0]),
    .weighted    (weighted_low)
  );

  mf_band_weight u_weight_high (
    .clk         (clk),
    .reset       (reset),
    .enable      (enable),
    .scan_en     (scan_en),
    .boundary    (boundary_q),
    .stage_active(stage_active_q[4:1]),
    .bin         (pair_data[47:24]),
    .gain        (gain),
    .tap         (tap_read_data[47:24]),
    .weighted    (weighted_high)
  );

  // inverse transform
  logic        time_start;
  logic        time_block_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] time_data;
  // verilator lint_on UNUSEDSIGNAL

  mf_fft32_kept u_ifft (
    .clk            (clk),
    .reset          (reset),
    .enable         (enable),
    .scan_en        (scan_en),
    .in_start       (stage_first_q[5]),
    .in_block_valid (stage_block_valid_q[5]),
    .in_data        ({weighted_high, weighted_low}),
    .out_start      (time_start),
    .out_block_valid(time_block_valid),
    .out_data       (time_data)
  );

  // kept half, symbols, slicer and error
  mf_band_symbols #(
    .BAND(BAND)
  ) u_symbols (
    .clk              (clk),
    .reset            (reset),
    .enable           (enable),
    .output_enable    (output_enable),
    .scan_en          (scan_en),
    .fft_start        (time_start),
    .fft_block_valid  (time_block_valid),
    .fft_sample       (time_data[47:24]),
    .qam64            (qam64),
    .symbol_valid     (symbol_valid),
    .symbol_clip      (symbol_clip),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .error_valid      (error_valid),
    .error_start      (error_start),
    .error_block_valid(error_block_valid),
    .error_data       (error_data)
  );

endmodule
