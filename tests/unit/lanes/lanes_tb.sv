module lanes_tb #(
  parameter int SHARED = 0,
  parameter int ERROR_DELAY = 33
);

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic enable = 1'b0;
  logic running = 1'b0;

  always #1 clk = ~clk;

  logic [2:0]   freeze;
  logic [11:0]  step;
  logic [2:0]   block_boundary;
  logic [2:0]   boundary_block_valid;
  logic [2:0]   tap_bank;
  logic [2:0]   tap_commit;
  logic [2:0]   error_valid;
  logic [2:0]   error_start;
  logic [2:0]   error_block_valid;
  logic [71:0]  error_data;
  logic [2:0]   spectrum_read_enable;
  logic [20:0]  spectrum_read_address;
  logic [191:0] spectrum_read_data;
  logic [5:0]   accum_read_enable;
  logic [35:0]  accum_read_address;
  logic [383:0] accum_read_data;
  logic [5:0]   accum_write_enable;
  logic [35:0]  accum_write_address;
  logic [383:0] accum_write_data;
  logic [2:0]   tap_write_enable;
  logic [17:0]  tap_write_address;
  logic [191:0] tap_write_data;
  logic [191:0] tap_write_mask;
  logic [2:0]   lanes_busy;
  int           mismatches [3];
  int           updates [3];

  for (genvar band = 0; band < 3; band++) begin : g_band
    lanes_band_stub #(
      .BAND       (band),
      .ERROR_DELAY(ERROR_DELAY)
    ) u_band (
      .clk                  (clk),
      .reset                (reset),
      .enable               (enable),
      .running              (running),
      .block_boundary       (block_boundary[band]),
      .boundary_block_valid (boundary_block_valid[band]),
      .tap_bank             (tap_bank[band]),
      .tap_commit           (tap_commit[band]),
      .error_valid          (error_valid[band]),
      .error_start          (error_start[band]),
      .error_block_valid    (error_block_valid[band]),
      .error_data           (error_data[24*band+:24]),
      .spectrum_read_enable (spectrum_read_enable[band]),
      .spectrum_read_address(spectrum_read_address[7*band+:7]),
      .spectrum_read_data   (spectrum_read_data[64*band+:64]),
      .accum_read_enable    (accum_read_enable[2*band+:2]),
      .accum_read_address   (accum_read_address[12*band+:12]),
      .accum_read_data      (accum_read_data[128*band+:128]),
      .accum_write_enable   (accum_write_enable[2*band+:2]),
      .accum_write_address  (accum_write_address[12*band+:12]),
      .accum_write_data     (accum_write_data[128*band+:128]),
      .tap_write_enable     (tap_write_enable[band]),
      .tap_write_address    (tap_write_address[6*band+:6]),
      .tap_write_data       (tap_write_data[64*band+:64]),
      .tap_write_mask       (tap_write_mask[64*band+:64]),
      .lanes_busy           (lanes_busy[band]),
      .frozen               (freeze[band]),
      .mismatches           (mismatches[band]),
      .updates              (updates[band])
    );
  end

  // one lane pair per band, or one for all three, wired as the top does
  if (SHARED == 0) begin : g_lanes
    for (genvar band = 0; band < 3; band++) begin : g_pair
      logic [2:0]   pair_tap_commit;
      logic [2:0]   pair_spectrum_read_enable;
      logic [20:0]  pair_spectrum_read_address;
      logic [5:0]   pair_accum_read_enable;
      logic [35:0]  pair_accum_read_address;
      logic [5:0]   pair_accum_write_enable;
      logic [35:0]  pair_accum_write_address;
      logic [383:0] pair_accum_write_data;
      logic [2:0]   pair_tap_write_enable;
      logic [17:0]  pair_tap_write_address;
      logic [191:0] pair_tap_write_data;
      logic [191:0] pair_tap_write_mask;
      logic [2:0]   pair_lanes_busy;

      mf_lanes #(
        .SHARED(0),
        .BAND  (band)
      ) u_lanes (
        .clk                  (clk),
        .reset                (reset),
        .enable               (enable),
        .scan_en              (1'b0),
        .freeze               (freeze),
        .step                 (step),
        .block_boundary       (block_boundary),
        .boundary_block_valid (boundary_block_valid),
        .tap_bank             (tap_bank),
        .tap_commit           (pair_tap_commit),
        .error_valid          (error_valid),
        .error_start          (error_start),
        .error_block_valid    (error_block_valid),
        .error_data           (error_data),
        .spectrum_read_enable (pair_spectrum_read_enable),
        .spectrum_read_address(pair_spectrum_read_address),
        .spectrum_read_data   (spectrum_read_data),
        .accum_read_enable    (pair_accum_read_enable),
        .accum_read_address   (pair_accum_read_address),
        .accum_read_data      (accum_read_data),
        .accum_write_enable   (pair_accum_write_enable),
        .accum_write_address  (pair_accum_write_address),
        .accum_write_data     (pair_accum_write_data),
        .tap_write_enable     (pair_tap_write_enable),
        .tap_write_address    (pair_tap_write_address),
        .tap_write_data       (pair_tap_write_data),
        .tap_write_mask       (pair_tap_write_mask),
        .lanes_busy           (pair_lanes_busy)
      );

      assign tap_commit[band] = pair_tap_commit[band];
      assign spectrum_read_enable[band] = pair_spectrum_read_enable[band];
      assign spectrum_read_address[7*band+:7] = pair_spectrum_read_address[7*band+:7];
      assign accum_read_enable[2*band+:2] = pair_accum_read_enable[2*band+:2];
      assign accum_read_address[12*band+:12] = pair_accum_read_address[12*band+:12];
      assign accum_write_enable[2*band+:2] = pair_accum_write_enable[2*band+:2];
      assign accum_write_address[12*band+:12] = pair_accum_write_address[12*band+:12];
      assign accum_write_data[128*band+:128] = pair_accum_write_data[128*band+:128];
      assign tap_write_enable[band] = pair_tap_write_enable[band];
      assign tap_write_address[6*band+:6] = pair_tap_write_address[6*band+:6];
      assign tap_write_data[64*band+:64] = pair_tap_write_data[64*band+:64];
      assign tap_write_mask[64*band+:64] = pair_tap_write_mask[64*band+:64];
      assign lanes_busy[band] = pair_lanes_busy[band];
    end
  end else begin : g_lanes
    mf_lanes #(
      .SHARED(1),
      .BAND  (0)
    ) u_lanes (
      .clk                  (clk),
      .reset                (reset),
      .enable               (enable),
      .scan_en              (1'b0),
      .freeze               (freeze),
      .step                 (step),
      .block_boundary       (block_boundary),
      .boundary_block_valid (boundary_block_valid),
      .tap_bank             (tap_bank),
      .tap_commit           (tap_commit),
      .error_valid          (error_valid),
      .error_start          (error_start),
      .error_block_valid    (error_block_valid),
      .error_data           (error_data),
      .spectrum_read_enable (spectrum_read_enable),
      .spectrum_read_address(spectrum_read_address),
      .spectrum_read_data   (spectrum_read_data),
      .accum_read_enable    (accum_read_enable),
      .accum_read_address   (accum_read_address),
      .accum_read_data      (accum_read_data),
      .accum_write_enable   (accum_write_enable),
      .accum_write_address  (accum_write_address),
      .accum_write_data     (accum_write_data),
      .tap_write_enable     (tap_write_enable),
      .tap_write_address    (tap_write_address),
      .tap_write_data       (tap_write_data),
      .tap_write_mask       (tap_write_mask),
      .lanes_busy           (lanes_busy)
    );
  end

  // settings in force at each boundary, changed in the middle of the block before it
  logic [7:0] settings [64*3];
  string      vectors;
  int         blocks;
  int         gaps;
  int         block_time;
  logic [31:0] meta [16];

  assign block_time = g_band[0].u_band.time_q;

  task automatic apply_settings(int boundary);
    for (int band = 0; band < 3; band++) begin
      freeze[band] = settings[boundary*3+band][4];
      step[4*band+:4] = settings[boundary*3+band][3:0];
    end
  endtask

  // enable drops about one cycle in seven, and once for 25 cycles
  logic [15:0] lfsr_q = 16'hace1;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
  end

  always @(negedge clk) begin
    if (gaps == 0) begin
      enable <= 1'b1;
    end else if (cycle > 300 && cycle < 325) begin
      enable <= 1'b0;
    end else begin
      enable <= lfsr_q[2:0] != 3'd0;
    end
  end

  initial begin
    int failures;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 1;
    end
    $readmemh({vectors, "/settings.hex"}, settings);
    $readmemh({vectors, "/meta.hex"}, meta);
    blocks = int'(meta[0]);
    freeze = 3'b111;
    step = {3{4'd8}};
    repeat (10) @(posedge clk);
    reset = 1'b0;
    for (int band = 0; band < 3; band++) begin
      case (band)
        0: g_band[0].u_band.preload();
        1: g_band[1].u_band.preload();
        default: g_band[2].u_band.preload();
      endcase
    end
    apply_settings(0);
    repeat (5) @(posedge clk);
    @(negedge clk);
    running = 1'b1;

    // next boundary's settings at position 8 of each block
    while (block_time < 16 * blocks - 1) begin
      @(negedge clk);
      if (block_time % 16 == 8 && block_time / 16 + 1 < blocks) begin
        apply_settings(block_time / 16 + 1);
      end
    end

    failures = g_band[0].u_band.final_check() + g_band[1].u_band.final_check() + g_band[2].u_band.final_check();
    failures += mismatches[0] + mismatches[1] + mismatches[2];
    $display("updates per band: %0d %0d %0d, enabled cycles %0d of %0d", updates[0], updates[1], updates[2],
             block_time, cycle);
    if (failures == 0) begin
      $display("LANES UNIT PASS (shared %0d, error delay %0d)", SHARED, ERROR_DELAY);
    end else begin
      $display("LANES UNIT FAIL: %0d mismatches (shared %0d, error delay %0d)", failures, SHARED, ERROR_DELAY);
    end
    $finish;
  end

endmodule
