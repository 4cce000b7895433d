`timescale 1ps / 1ps

module tb_frontend;

  localparam int BLOCKS = 40;
  localparam int WORDS = BLOCKS * 16;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic adc_valid = 1'b0;
  logic [31:0] adc_data = '0;

  always #354 clk = ~clk;

  // stimulus and expected values
  logic [31:0] adc [WORDS];
  logic [95:0] points [WORDS];
  logic [95:0] expected_bins [WORDS];
  string       folder;
  int          gaps;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 1;
    end
    $readmemh({folder, "/adc.hex"}, adc);
    $readmemh({folder, "/points.hex"}, points);
    $readmemh({folder, "/bins.hex"}, expected_bins);
  end

  // top-level enable replica
  logic valid_registered;
  logic enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else begin
      enable <= valid_registered;
    end
  end

  // front end
  logic        fft_start;
  logic        fft_block_valid;
  logic [95:0] fft_data;
  logic        spectrum_start;
  logic        spectrum_block_valid;
  logic [95:0] spectrum_data;
  logic        pair_start;
  logic        pair_block_valid;
  logic [95:0] pair_data;
  logic        bin_start;
  logic        bin_block_valid;
  logic [95:0] bin_data;

  mf_input u_input (
    .clk             (clk),
    .reset           (reset),
    .enable          (enable),
    .scan_en         (1'b0),
    .adc_valid       (adc_valid),
    .adc_data        (adc_data),
    .valid_registered(valid_registered),
    .fft_start       (fft_start),
    .fft_block_valid (fft_block_valid),
    .fft_data        (fft_data)
  );

`ifdef REAL_FFT
  mf_fft64 u_fft64 (
`else
  fft64_playback #(
    .BLOCKS(BLOCKS)
  ) u_fft64 (
`endif
    .clk            (clk),
    .reset          (reset),
    .enable         (enable),
    .scan_en        (1'b0),
    .in_start       (fft_start),
    .in_block_valid (fft_block_valid),
    .in_data        (fft_data),
    .out_start      (spectrum_start),
    .out_block_valid(spectrum_block_valid),
    .out_data       (spectrum_data)
  );

  mf_reorder u_reorder (
    .clk            (clk),
    .reset          (reset),
    .enable         (enable),
    .scan_en        (1'b0),
    .in_start       (spectrum_start),
    .in_block_valid (spectrum_block_valid),
    .in_data        (spectrum_data),
    .out_start      (pair_start),
    .out_block_valid(pair_block_valid),
    .out_data       (pair_data)
  );

  mf_split u_split (
    .clk            (clk),
    .reset          (reset),
    .enable         (enable),
    .scan_en        (1'b0),
    .in_start       (pair_start),
    .in_block_valid (pair_block_valid),
    .in_data        (pair_data),
    .bin_start      (bin_start),
    .bin_block_valid(bin_block_valid),
    .bin_data       (bin_data)
  );

  // ADC port: words only in valid cycles, random data between them
  int          cycle = 0;
  int          next_word = 0;
  int          accepted = 0;
  int          first_word_cycle [BLOCKS];
  int unsigned lfsr = 32'h1234_5678;

  function automatic logic drop_cycle();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (gaps == 0) begin
      return 1'b0;
    end
    return (lfsr[2:0] == 3'd0) || (cycle % 97 < 4);
  endfunction

  // Stimulus changes on the falling edge, away from the gated clocks' rising edges.
  initial begin
    repeat (5) @(negedge clk);
    adc_valid <= 1'b1;
    adc_data <= 32'hdead_beef;
    repeat (3) @(negedge clk);
    reset <= 1'b0;
    while (next_word < WORDS) begin
      if (drop_cycle()) begin
        adc_valid <= 1'b0;
        adc_data <= lfsr;
      end else begin
        adc_valid <= 1'b1;
        adc_data <= adc[next_word];
        next_word++;
      end
      @(negedge clk);
    end
    adc_valid <= 1'b1;
    adc_data <= '0;
    repeat (200) @(negedge clk);
    finish_run();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (adc_valid && !reset) begin
      if (accepted % 16 == 0 && accepted < WORDS) begin
        first_word_cycle[accepted / 16] <= cycle;
      end
      accepted <= accepted + 1;
    end
  end

  // checks at the transform input and at the broadcast register
  int input_block = -1;
  int input_slot = 0;
  int bin_block = -1;
  int bin_slot = 0;
  int spectrum_block = -1;
  int enabled_count = 0;
  int spectrum_enabled [BLOCKS];
  int fft_start_cycle [BLOCKS];
  int passed = 0;
  int failed = 0;
  int bins_checked = 0;

  always @(posedge clk) begin
    if (enable && !reset) begin
      enabled_count <= enabled_count + 1;

      if (fft_start) begin
        input_block = input_block + 1;
        input_slot = 0;
        if (input_block < BLOCKS) begin
          fft_start_cycle[input_block] = cycle;
        end
      end
      if (input_block >= 0 && input_block < BLOCKS) begin
        if (fft_block_valid != (input_block > 0)) begin
          $display("input block %0d cycle %0d: block_valid %0d", input_block, input_slot, fft_block_valid);
          failed++;
        end else if (fft_block_valid && fft_data !== points[input_block * 16 + input_slot]) begin
          $display("input block %0d cycle %0d: %h, expected %h", input_block, input_slot, fft_data,
                   points[input_block * 16 + input_slot]);
          failed++;
        end
        input_slot = input_slot + 1;
      end

      if (spectrum_start) begin
        spectrum_block = spectrum_block + 1;
        if (spectrum_block < BLOCKS) begin
          spectrum_enabled[spectrum_block] = enabled_count;
        end
      end

      if (bin_start) begin
        bin_block = bin_block + 1;
        if (bin_slot != 16 && bin_block > 0) begin
          $display("broadcast block %0d started after %0d cycles", bin_block, bin_slot);
          failed++;
        end
        bin_slot = 0;
        if (bin_block == 1) begin
          $display("latency: ADC port to fft_start %0d cycles, transform output to broadcast %0d enabled cycles, ADC port to broadcast %0d cycles",
                   fft_start_cycle[1] - first_word_cycle[1], enabled_count - spectrum_enabled[1],
                   cycle - first_word_cycle[1]);
        end
      end
      if (bin_block >= 0 && bin_block < BLOCKS) begin
        if (bin_block_valid != (bin_block > 0)) begin
          $display("broadcast block %0d cycle %0d: block_valid %0d", bin_block, bin_slot, bin_block_valid);
          failed++;
        end else if (bin_block_valid) begin
          bins_checked = bins_checked + 4;
          if (bin_data !== expected_bins[bin_block * 16 + bin_slot]) begin
            $display("broadcast block %0d cycle %0d: %h, expected %h", bin_block, bin_slot, bin_data,
                     expected_bins[bin_block * 16 + bin_slot]);
            failed++;
          end else begin
            passed++;
          end
        end
      end
      bin_slot = bin_slot + 1;
    end
  end

  task automatic finish_run();
    if (bin_block < BLOCKS - 1) begin
      $display("only %0d of %0d blocks reached the broadcast register", bin_block + 1, BLOCKS);
      failed++;
    end
    $display("%0d bins compared with the model", bins_checked);
    $display("frontend: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "front-end bench failed");
    end
    $finish;
  endtask

endmodule
