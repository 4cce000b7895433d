module moira_fde #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        adc_valid,
  input  logic [31:0] adc_data,

  output logic        b0_valid,
  output logic [7:0]  b0_sym_i,
  output logic [7:0]  b0_sym_q,
  output logic        b1_valid,
  output logic [7:0]  b1_sym_i,
  output logic [7:0]  b1_sym_q,
  output logic        b2_valid,
  output logic [7:0]  b2_sym_i,
  output logic [7:0]  b2_sym_q,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // one enable replica per placement region
  localparam int REPLICA_INPUT = 0;
  localparam int REPLICA_FFT = 1;
  localparam int REPLICA_REORDER = 2;
  localparam int REPLICA_SPLIT = 3;
  localparam int REPLICA_BAND = 4;
  localparam int REPLICA_OUTPUT = 7;
  localparam int REPLICA_LANES = 10;
  localparam int LANE_PAIRS = (LANES == 6) ? 3 : 1;
  localparam int REPLICAS = REPLICA_LANES + LANE_PAIRS;

  logic rst_n_sync;
  logic reg_rst_n_sync;
  logic reset;
  logic reg_reset;

  mf_sync u_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  mf_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_rst_n_sync)
  );

  assign reset = ~rst_n_sync;
  assign reg_reset = ~reg_rst_n_sync;

  // input and enable
  logic                valid_registered;
  logic [REPLICAS-1:0] enable_replica_q;
  logic                fft_start;
  logic                fft_block_valid;
  logic [95:0]         fft_data;

  mf_input u_input (
    .clk             (clk),
    .reset           (reset),
    .enable          (enable_replica_q[REPLICA_INPUT]),
    .scan_en         (scan_en),
    .adc_valid       (adc_valid),
    .adc_data        (adc_data),
    .valid_registered(valid_registered),
    .fft_start       (fft_start),
    .fft_block_valid (fft_block_valid),
    .fft_data        (fft_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_replica_q <= '0;
    end else begin
      enable_replica_q <= {REPLICAS{valid_registered}};
    end
  end

  // forward transform, reorder and split
  logic        spectrum_start;
  logic        spectrum_block_valid;
  logic [95:0] spectrum_data;

  mf_fft64 u_fft64 (
    .clk           (clk),
    .reset         (reset),
    .enable        (enable_replica_q[REPLICA_FFT]),
    .scan_en       (scan_en),
    .in_start      (fft_start),
    .in_block_valid(fft_block_valid),
    .in_data       (fft_data),
    .out_start     (spectrum_start),
    .out_block_valid(spectrum_block_valid),
    .out_data      (spectrum_data)
  );

  logic        pair_start;
  logic        pair_block_valid;
  logic [95:0] pair_data;

  mf_reorder u_reorder (
    .clk           (clk),
    .reset         (reset),
    .enable        (enable_replica_q[REPLICA_REORDER]),
    .scan_en       (scan_en),
    .in_start      (spectrum_start),
    .in_block_valid(spectrum_block_valid),
    .in_data       (spectrum_data),
    .out_start     (pair_start),
    .out_block_valid(pair_block_valid),
    .out_data      (pair_data)
  );

  logic        bin_start;
  logic        bin_block_valid;
  logic [95:0] bin_data;

  mf_split u_split (
    .clk            (clk),
    .reset          (reset),
    .enable         (enable_replica_q[REPLICA_SPLIT]),
    .scan_en        (scan_en),
    .in_start       (pair_start),
    .in_block_valid (pair_block_valid),
    .in_data        (pair_data),
    .bin_start      (bin_start),
    .bin_block_valid(bin_block_valid),
    .bin_data       (bin_data)
  );

  // register port
  logic [35:0] gain;
  logic [2:0]  qam64;
  logic [11:0] step;
  logic [2:0]  freeze;
  logic [2:0]  host_request;
  logic        host_write;
  logic [4:0]  host_bin;
  logic [23:0] host_write_data;
  logic [2:0]  host_done;
  logic [2:0]  host_refused;
  logic [71:0] host_read_data;

  logic [2:0] symbol_clip;

  mf_regport #(
    .LANES(LANES)
  ) u_regport (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .reset          (reset),
    .gain           (gain),
    .qam64          (qam64),
    .step           (step),
    .freeze         (freeze),
    .host_request   (host_request),
    .host_write     (host_write),
    .host_bin       (host_bin),
    .host_write_data(host_write_data),
    .host_done      (host_done),
    .host_refused   (host_refused),
    .host_read_data (host_read_data),
    .symbol_clip    (symbol_clip)
  );

  // bands
  logic [2:0]   symbol_valid;
  logic [23:0]  symbol_i;
  logic [23:0]  symbol_q;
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

  for (genvar band = 0; band < 3; band++) begin : g_band
    mf_band #(
      .BAND(band)
    ) u_band (
      .clk                  (clk),
      .reset                (reset),
      .enable               (enable_replica_q[REPLICA_BAND+band]),
      .output_enable        (enable_replica_q[REPLICA_OUTPUT+band]),
      .scan_en              (scan_en),
      .bin_data             (bin_data),
      .bin_start            (bin_start),
      .bin_block_valid      (bin_block_valid),
      .gain                 (gain[12*band+:12]),
      .qam64                (qam64[band]),
      .symbol_valid         (symbol_valid[band]),
      .symbol_clip          (symbol_clip[band]),
      .symbol_i             (symbol_i[8*band+:8]),
      .symbol_q             (symbol_q[8*band+:8]),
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
      .host_request         (host_request[band]),
      .host_write           (host_write),
      .host_bin             (host_bin),
      .host_write_data      (host_write_data),
      .host_frozen          (freeze[band]),
      .host_done            (host_done[band]),
      .host_refused         (host_refused[band]),
      .host_read_data       (host_read_data[24*band+:24])
    );
  end

  // lane pairs, one per band or one shared by all three
  if (LANES == 6) begin : g_lanes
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
        .enable               (enable_replica_q[REPLICA_LANES+band]),
        .scan_en              (scan_en),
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
      .enable               (enable_replica_q[REPLICA_LANES]),
      .scan_en              (scan_en),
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

  // band outputs, band 0 north
  assign b0_valid = symbol_valid[0];
  assign b0_sym_i = symbol_i[7:0];
  assign b0_sym_q = symbol_q[7:0];
  assign b1_valid = symbol_valid[1];
  assign b1_sym_i = symbol_i[15:8];
  assign b1_sym_q = symbol_q[15:8];
  assign b2_valid = symbol_valid[2];
  assign b2_sym_i = symbol_i[23:16];
  assign b2_sym_q = symbol_q[23:16];

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
