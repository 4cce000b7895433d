module lanes_band_stub #(
  parameter int BAND = 0,
  parameter int ERROR_DELAY = 33
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         running,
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
  input  logic         frozen,
  output int           mismatches,
  output int           updates
);

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_UPDATES = 64;

  logic [63:0] spectrum_words [MAX_BLOCKS*3*16];
  logic [23:0] error_words [MAX_BLOCKS*3*8];
  logic [47:0] initial_words [3*32];
  logic [47:0] expected_writes [3*MAX_UPDATES*32];
  logic [63:0] expected_banks [3*2*16];
  logic [31:0] meta [16];
  string       vectors;
  int          blocks;
  int          most;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/spectrum.hex"}, spectrum_words);
    $readmemh({vectors, "/errors.hex"}, error_words);
    $readmemh({vectors, "/initial.hex"}, initial_words);
    $readmemh({vectors, "/writes.hex"}, expected_writes);
    $readmemh({vectors, "/banks.hex"}, expected_banks);
    $readmemh({vectors, "/meta.hex"}, meta);
    blocks = int'(meta[0]);
    most = int'(meta[1]);
  end

  // enabled cycles since the first boundary
  int time_q;
  int error_time;
  int spectrum_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      time_q <= 0;
    end else if (enable && running) begin
      time_q <= time_q + 1;
    end
  end

  assign block_boundary = running && (time_q % 16 == 0);
  assign boundary_block_valid = block_boundary && (time_q >= 16);

  assign error_time = time_q - ERROR_DELAY;
  assign error_valid = running && error_time >= 0 && error_time % 2 == 0 && error_time / 16 < blocks;
  assign error_start = error_valid && error_time % 16 == 0;
  assign error_block_valid = error_valid && error_time >= 16;
  assign error_data = error_valid ? error_words[((error_time / 16) * 3 + BAND) * 8 + (error_time % 16) / 2] : 24'hx;

  // spectrum of block n written in the 16 cycles after its boundary, as the band does
  logic        spectrum_write;
  logic [6:0]  spectrum_address;
  logic [63:0] spectrum_word;

  assign spectrum_time = time_q - 1;
  assign spectrum_write = running && spectrum_time >= 0 && spectrum_time / 16 < blocks;
  assign spectrum_address = 7'((spectrum_time / 16 % 8) * 16 + spectrum_time % 16);
  assign spectrum_word = spectrum_write ? spectrum_words[((spectrum_time / 16) * 3 + BAND) * 16 + spectrum_time % 16] : 64'hx;

  mf_sram_128x64 u_spectrum (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (1'b0),
    .read_enable  (spectrum_read_enable),
    .read_address (spectrum_read_address),
    .read_data    (spectrum_read_data),
    .write_enable (spectrum_write),
    .write_address(spectrum_address),
    .write_data   (spectrum_word),
    .write_mask   ({64{1'b1}})
  );

  // tap bank flips on the edge into the boundary after a commit
  logic bank_q;
  logic commit_pending_q;
  logic last_cycle;

  assign last_cycle = running && (time_q % 16 == 15);

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_q <= 1'b0;
      commit_pending_q <= 1'b0;
    end else if (enable) begin
      bank_q <= bank_q ^ (last_cycle & (commit_pending_q | tap_commit));
      commit_pending_q <= (commit_pending_q | tap_commit) & ~last_cycle;
    end
  end

  assign tap_bank = bank_q;

  logic [63:0] tap_read_data;

  mf_sram_64x64 u_taps (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (1'b0),
    .read_enable  (1'b0),
    .read_address (6'd0),
    .read_data    (tap_read_data),
    .write_enable (tap_write_enable),
    .write_address(tap_write_address),
    .write_data   (tap_write_data),
    .write_mask   (tap_write_mask)
  );

  mf_sram_64x64 u_accum0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (1'b0),
    .read_enable  (accum_read_enable[0]),
    .read_address (accum_read_address[5:0]),
    .read_data    (accum_read_data[63:0]),
    .write_enable (accum_write_enable[0]),
    .write_address(accum_write_address[5:0]),
    .write_data   (accum_write_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  mf_sram_64x64 u_accum1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (1'b0),
    .read_enable  (accum_read_enable[1]),
    .read_address (accum_read_address[11:6]),
    .read_data    (accum_read_data[127:64]),
    .write_enable (accum_write_enable[1]),
    .write_address(accum_write_address[11:6]),
    .write_data   (accum_write_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  // initial accumulators, and their taps in both banks
  task automatic preload();
    for (int m = 0; m < 16; m++) begin
      u_accum0.u_macro.memory[m] = {16'd0, initial_words[BAND*32+m]};
      u_accum1.u_macro.memory[m] = {16'd0, initial_words[BAND*32+m+16]};
      for (int bank = 0; bank < 2; bank++) begin
        u_taps.u_macro.memory[bank*16+m] = {16'd0, tap_of(initial_words[BAND*32+m+16]), tap_of(initial_words[BAND*32+m])};
      end
    end
  endtask

  function automatic logic [23:0] tap_of(logic [47:0] accumulator);
    return {accumulator[47:36], accumulator[23:12]};
  endfunction

  // every write against the model's update, in order
  logic [63:0] expected_tap;

  always_ff @(posedge clk) begin
    if (reset) begin
      mismatches <= 0;
      updates <= 0;
    end else if (enable) begin
      for (int half = 0; half < 2; half++) begin
        if (accum_write_enable[half]) begin
          automatic int bin = 16 * half + int'(accum_write_address[6*half+:4]);
          automatic logic [47:0] want = expected_writes[(BAND * most + updates) * 32 + bin];
          if (updates >= int'(meta[2+BAND]) || accum_write_data[64*half+:64] !== {16'd0, want}) begin
            $display("band %0d update %0d bin %0d: accumulator %h, model %h", BAND, updates, bin,
                     accum_write_data[64*half+:48], want);
            mismatches <= mismatches + 1;
          end
        end
      end
      if (tap_write_enable) begin
        expected_tap = {16'd0, tap_of(expected_writes[(BAND * most + updates) * 32 + 16 + int'(tap_write_address[3:0])]),
                        tap_of(expected_writes[(BAND * most + updates) * 32 + int'(tap_write_address[3:0])])};
        if (tap_write_data !== expected_tap || tap_write_address[5:4] !== {1'b0, ~bank_q}
            || tap_write_mask !== 64'h0000_ffff_ffff_ffff) begin
          $display("band %0d update %0d tap write %h at %h, model %h", BAND, updates, tap_write_data, tap_write_address,
                   expected_tap);
          mismatches <= mismatches + 1;
        end
      end
      if (tap_commit) begin
        updates <= updates + 1;
      end
    end
  end

  // lanes_busy low promises no lanes access until 11 cycles after the next boundary
  logic quiet_q;
  int   quiet_count_q;
  logic access;

  assign access = |{accum_read_enable, accum_write_enable, tap_write_enable};

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_q <= 1'b0;
      quiet_count_q <= -1;
    end else if (enable) begin
      if (access && quiet_q) begin
        $display("band %0d: lanes access while lanes_busy promised none", BAND);
        mismatches <= mismatches + 1;
      end
      if (!lanes_busy) begin
        quiet_q <= 1'b1;
        quiet_count_q <= -1;
      end else if (quiet_q && block_boundary && quiet_count_q < 0) begin
        quiet_count_q <= 9;
      end else if (quiet_q && quiet_count_q == 0) begin
        quiet_q <= 1'b0;
        quiet_count_q <= -1;
      end else if (quiet_count_q > 0) begin
        quiet_count_q <= quiet_count_q - 1;
      end
      if (!frozen && !lanes_busy) begin
        $display("band %0d: lanes_busy low while not frozen", BAND);
        mismatches <= mismatches + 1;
      end
    end
  end

  // final contents: accumulators and both tap banks
  function automatic int final_check();
    int errors;
    logic [47:0] want;
    errors = 0;
    for (int bin = 0; bin < 32; bin++) begin
      if (int'(meta[2+BAND]) > 0) begin
        want = expected_writes[(BAND * most + int'(meta[2+BAND]) - 1) * 32 + bin];
      end else begin
        want = initial_words[BAND*32+bin];
      end
      if ((bin < 16 ? u_accum0.u_macro.memory[bin] : u_accum1.u_macro.memory[bin-16]) !== {16'd0, want}) begin
        $display("band %0d final accumulator %0d differs from the model", BAND, bin);
        errors++;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int m = 0; m < 16; m++) begin
        if (u_taps.u_macro.memory[bank*16+m] !== expected_banks[(BAND*2+bank)*16+m]) begin
          $display("band %0d final tap word %0d of bank %0d: %h, model %h", BAND, m, bank,
                   u_taps.u_macro.memory[bank*16+m], expected_banks[(BAND*2+bank)*16+m]);
          errors++;
        end
      end
    end
    if (bank_q !== meta[5+BAND][0]) begin
      $display("band %0d final tap bank %0d, model %0d", BAND, bank_q, meta[5+BAND][0]);
      errors++;
    end
    if (updates != int'(meta[2+BAND])) begin
      $display("band %0d: %0d updates, model %0d", BAND, updates, meta[2+BAND]);
      errors++;
    end
    return errors;
  endfunction

endmodule
