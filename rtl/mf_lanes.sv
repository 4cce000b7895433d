module mf_lanes #(
  parameter int SHARED = 0,
  parameter int BAND = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         scan_en,
  input  logic [2:0]   freeze,
  input  logic [11:0]  step,
  input  logic [2:0]   block_boundary,
  input  logic [2:0]   boundary_block_valid,
  input  logic [2:0]   tap_bank,
  output logic [2:0]   tap_commit,
  input  logic [2:0]   error_valid,
  input  logic [2:0]   error_start,
  input  logic [2:0]   error_block_valid,
  input  logic [71:0]  error_data,
  output logic [2:0]   spectrum_read_enable,
  output logic [20:0]  spectrum_read_address,
  // the upper 16 bits of every macro word are padding
  // verilator lint_off UNUSEDSIGNAL
  input  logic [191:0] spectrum_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   accum_read_enable,
  output logic [35:0]  accum_read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [383:0] accum_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   accum_write_enable,
  output logic [35:0]  accum_write_address,
  output logic [383:0] accum_write_data,
  output logic [2:0]   tap_write_enable,
  output logic [17:0]  tap_write_address,
  output logic [191:0] tap_write_data,
  output logic [191:0] tap_write_mask,
  output logic [2:0]   lanes_busy
);

  // schedule, in enabled cycles
  localparam int BLOCK_CYCLES = 16;
  localparam int FFT_LATENCY = 24;
  localparam int READ_LATENCY = 3;
  localparam int WRITE_DELAY = 4;
  localparam int DECIDE_BLOCKS = 4;
  localparam int WRITE_BLOCKS = 5;
  localparam int APPLY_BLOCKS = 6;
  localparam int DECISION_LIMIT = 80;
  localparam int SPECTRUM_LIMIT = 128;
  localparam int READ_POSITION = BLOCK_CYCLES - WRITE_DELAY - READ_LATENCY - 1;
  localparam int FRAME_TRIGGER = WRITE_BLOCKS * BLOCK_CYCLES - WRITE_DELAY - FFT_LATENCY - 1;
  localparam int FRAME_BLOCKS = FRAME_TRIGGER / BLOCK_CYCLES;
  localparam int FRAME_POSITION = FRAME_TRIGGER % BLOCK_CYCLES;

  // pipeline stages of one bin: spectrum read, two read waits, spectrum word and accumulator read,
  // gradient entry with the partial products, gradient sum, step term with the accumulator word,
  // accumulate, write
  localparam int SPECTRUM_STAGE = READ_LATENCY;
  localparam int ENTRY_STAGE = SPECTRUM_STAGE + 1;
  localparam int PRODUCT_STAGE = ENTRY_STAGE;
  localparam int SUM_STAGE = ENTRY_STAGE + 1;
  localparam int TERM_STAGE = ENTRY_STAGE + 2;
  localparam int ACCUMULATOR_STAGE = TERM_STAGE - READ_LATENCY;
  localparam int ADD_STAGE = TERM_STAGE + 1;
  localparam int WRITE_STAGE = ENTRY_STAGE + WRITE_DELAY;
  localparam int STAGES = WRITE_STAGE + 1;

  localparam int REFERENCE = (SHARED != 0) ? 0 : BAND;
  localparam logic [63:0] TAP_MASK = 64'h0000_ffff_ffff_ffff;

  function automatic logic [3:0] bitrev4(logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic [1:0] next_band(logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  logic control_clk;

  mf_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // block position, counted from the boundaries of the reference band
  logic       boundary;
  logic       boundary_valid;
  logic [3:0] position_q;
  logic [3:0] position;
  logic [3:0] block_q;
  logic [3:0] block;
  logic [7:0] history_q;
  logic [7:0] history;

  assign boundary = block_boundary[REFERENCE];
  assign boundary_valid = boundary & boundary_block_valid[REFERENCE];
  assign position = boundary ? 4'd0 : position_q;
  assign block = boundary_valid ? block_q + 4'd1 : block_q;
  assign history = boundary ? {history_q[6:0], boundary_block_valid[REFERENCE]} : history_q;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      position_q <= '0;
      block_q <= '0;
      history_q <= '0;
    end else begin
      position_q <= position + 4'd1;
      block_q <= block;
      history_q <= history;
    end
  end

  // update decision at boundary j + 4, before the first accumulator access of update j
  logic [1:0] decide_band;
  logic       decide_freeze;
  logic [3:0] decide_step;
  logic       decide_go;
  logic       latch_go_q;
  logic [1:0] latch_band;
  logic [3:0] latch_block_q;
  logic [3:0] latch_step_q;

  always_comb begin
    case (decide_band)
      2'd1: begin
        decide_freeze = freeze[1];
        decide_step = step[7:4];
      end
      2'd2: begin
        decide_freeze = freeze[2];
        decide_step = step[11:8];
      end
      default: begin
        decide_freeze = freeze[0];
        decide_step = step[3:0];
      end
    endcase
  end

  assign decide_go = history[DECIDE_BLOCKS] & ~decide_freeze;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      latch_go_q <= 1'b0;
      latch_block_q <= '0;
      latch_step_q <= '0;
    end else if (boundary) begin
      latch_go_q <= decide_go;
      latch_block_q <= block - 4'(DECIDE_BLOCKS);
      latch_step_q <= decide_step;
    end
  end

  // error capture, two frames deep
  logic        error_frame;
  logic        error_frame_valid_q;
  logic        error_frame_valid;
  logic [3:0]  error_block_q;
  logic [3:0]  error_block;
  logic        error_frame_new;
  logic [1:0]  error_band;
  logic [3:0]  error_count_q;
  logic [3:0]  error_count;
  logic        error_store;
  logic [3:0]  error_entry;
  logic [23:0] error_word;

  assign error_frame = error_valid[REFERENCE] & error_start[REFERENCE];
  assign error_frame_valid = error_frame ? error_block_valid[REFERENCE] : error_frame_valid_q;
  assign error_frame_new = error_frame & error_block_valid[REFERENCE];
  assign error_block = error_frame_new ? error_block_q + 4'd1 : error_block_q;
  assign error_count = error_frame ? 4'd0 : error_count_q;
  assign error_store = error_valid[REFERENCE] & error_frame_valid & ~error_count[3];
  assign error_entry = {error_block[0], error_count[2:0]};
  always_comb begin
    case (error_band)
      2'd1: error_word = error_data[47:24];
      2'd2: error_word = error_data[71:48];
      default: error_word = error_data[23:0];
    endcase
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      error_frame_valid_q <= 1'b0;
      error_block_q <= '0;
      error_count_q <= '0;
    end else begin
      error_frame_valid_q <= error_frame_valid;
      error_block_q <= error_block;
      if (error_valid[REFERENCE]) begin
        error_count_q <= error_count + {3'd0, ~error_count[3]};
      end
    end
  end

  logic [15:0][23:0] error_buffer;

  for (genvar entry = 0; entry < 16; entry++) begin : g_error
    logic        entry_clk;
    logic [23:0] entry_q;

    mf_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (enable & error_store & (error_entry == entry) | reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= error_word;
    end

    assign error_buffer[entry] = entry_q;
  end

  // error frame into the transform: zeros below n = 16, error i at n = 16 + 2i
  logic        frame_trigger;
  logic        frame_active_q;
  logic        frame_running;
  logic [3:0]  frame_time_q;
  logic [3:0]  frame_time;
  logic [3:0]  frame_block_q;
  logic [3:0]  frame_block;
  logic [3:0]  frame_entry;
  logic        frame_clk;
  logic        fft_in_start_q;
  logic        fft_in_block_valid_q;
  logic [23:0] fft_in_error_q;

  assign frame_trigger = (position == 4'(FRAME_POSITION)) & history[FRAME_BLOCKS];
  assign frame_running = frame_trigger | frame_active_q;
  assign frame_time = frame_trigger ? 4'd0 : frame_time_q;
  assign frame_block = frame_trigger ? block - 4'(FRAME_BLOCKS) : frame_block_q;
  assign frame_entry = {frame_block[0], frame_time[3:1]};

  always_ff @(posedge control_clk) begin
    if (reset) begin
      frame_active_q <= 1'b0;
      frame_time_q <= '0;
      frame_block_q <= '0;
      fft_in_start_q <= 1'b0;
      fft_in_block_valid_q <= 1'b0;
    end else begin
      frame_active_q <= frame_running & (frame_time != 4'd15);
      frame_time_q <= frame_time + 4'd1;
      frame_block_q <= frame_block;
      fft_in_start_q <= frame_trigger;
      fft_in_block_valid_q <= frame_running;
    end
  end

  mf_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (enable & frame_running | reset),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    fft_in_error_q <= frame_time[0] ? 24'd0 : error_buffer[frame_entry];
  end

  logic        fft_out_start;
  logic        fft_out_block_valid;
  logic [47:0] fft_out_data;

  mf_fft32 #(
    .INVERSE(0)
  ) u_fft (
    .clk            (clk),
    .reset          (reset),
    .enable         (enable),
    .scan_en        (scan_en),
    .in_start       (fft_in_start_q),
    .in_block_valid (fft_in_block_valid_q),
    .in_data        ({fft_in_error_q, 24'd0}),
    .out_start      (fft_out_start),
    .out_block_valid(fft_out_block_valid),
    .out_data       (fft_out_data)
  );

  // bin sequence of an update, starting with its spectrum read
  logic                          start_sequence;
  logic [3:0]                    sequence_block_q;
  logic [STAGES-1:0]             tag_valid_q;
  logic [STAGES-1:0][3:0]        tag_index_q;
  logic [TERM_STAGE:0][3:0]      tag_step_q;
  logic [STAGES-1:0][1:0]        tag_band;

  assign start_sequence = latch_go_q & (position == 4'(READ_POSITION - 1));

  always_ff @(posedge control_clk) begin
    if (reset) begin
      sequence_block_q <= '0;
      tag_valid_q <= '0;
      tag_index_q <= '0;
      tag_step_q <= '0;
    end else begin
      if (start_sequence) begin
        sequence_block_q <= latch_block_q;
        tag_valid_q[0] <= 1'b1;
        tag_index_q[0] <= 4'd0;
        tag_step_q[0] <= latch_step_q;
      end else begin
        tag_valid_q[0] <= tag_valid_q[0] & (tag_index_q[0] != 4'd15);
        tag_index_q[0] <= tag_index_q[0] + 4'd1;
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage-1];
        tag_index_q[stage] <= tag_index_q[stage-1];
      end
      for (int stage = 1; stage <= TERM_STAGE; stage++) begin
        tag_step_q[stage] <= tag_step_q[stage-1];
      end
    end
  end

  // band of each block in turn when shared, a constant otherwise
  if (SHARED != 0) begin : g_rotation
    logic [1:0]              block_band_q;
    logic [1:0]              block_band;
    logic [1:0]              error_band_q;
    logic [1:0]              latch_band_q;
    logic [STAGES-1:0][1:0]  tag_band_q;

    assign block_band = boundary_valid ? next_band(block_band_q) : block_band_q;
    assign decide_band = next_band(next_band(block_band));
    assign error_band = error_frame_new ? next_band(error_band_q) : error_band_q;

    always_ff @(posedge control_clk) begin
      if (reset) begin
        block_band_q <= '0;
        error_band_q <= '0;
        latch_band_q <= '0;
        tag_band_q <= '0;
      end else begin
        block_band_q <= block_band;
        error_band_q <= error_band;
        if (boundary) begin
          latch_band_q <= decide_band;
        end
        if (start_sequence) begin
          tag_band_q[0] <= latch_band_q;
        end
        for (int stage = 1; stage < STAGES; stage++) begin
          tag_band_q[stage] <= tag_band_q[stage-1];
        end
      end
    end

    assign latch_band = latch_band_q;
    assign tag_band = tag_band_q;
  end else begin : g_fixed
    assign decide_band = 2'(BAND);
    assign error_band = 2'(BAND);
    assign latch_band = 2'(BAND);
    assign tag_band = {STAGES{2'(BAND)}};
  end

  // spectrum word, registered on arrival from the band's macro
  logic [1:0]  spectrum_band;
  logic [47:0] spectrum_word;
  logic [47:0] spectrum_word_q;
  logic        spectrum_clk;

  assign spectrum_band = tag_band[SPECTRUM_STAGE];

  always_comb begin
    case (spectrum_band)
      2'd1: spectrum_word = spectrum_read_data[111:64];
      2'd2: spectrum_word = spectrum_read_data[175:128];
      default: spectrum_word = spectrum_read_data[47:0];
    endcase
  end

  mf_clock_gate u_spectrum_gate (
    .clk        (clk),
    .enable     (enable & tag_valid_q[SPECTRUM_STAGE] | reset),
    .test_enable(scan_en),
    .gated_clk  (spectrum_clk)
  );

  always_ff @(posedge spectrum_clk) begin
    spectrum_word_q <= spectrum_word;
  end

  // gradient and accumulate, bins m and m + 16
  logic [1:0]  term_band;
  logic [95:0] accumulator_words;
  logic [47:0] result_low;
  logic [47:0] result_high;

  assign term_band = tag_band[TERM_STAGE];

  always_comb begin
    case (term_band)
      2'd1: accumulator_words = {accum_read_data[239:192], accum_read_data[175:128]};
      2'd2: accumulator_words = {accum_read_data[367:320], accum_read_data[303:256]};
      default: accumulator_words = {accum_read_data[111:64], accum_read_data[47:0]};
    endcase
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic signed [24:0] gradient_re;
    logic signed [24:0] gradient_im;
    logic [47:0]        result;

    mf_lanes_gradient u_gradient (
      .clk         (clk),
      .reset       (reset),
      .enable      (enable),
      .scan_en     (scan_en),
      .product_load(tag_valid_q[PRODUCT_STAGE]),
      .sum_load    (tag_valid_q[SUM_STAGE]),
      .spectrum    (spectrum_word_q[24*half+:24]),
      .error       (fft_out_data[24*half+:24]),
      .gradient_re (gradient_re),
      .gradient_im (gradient_im)
    );

    mf_lanes_accumulate u_accumulate (
      .clk        (clk),
      .reset      (reset),
      .enable     (enable),
      .scan_en    (scan_en),
      .term_load  (tag_valid_q[TERM_STAGE]),
      .sum_load   (tag_valid_q[ADD_STAGE]),
      .step       (tag_step_q[TERM_STAGE]),
      .gradient_re(gradient_re),
      .gradient_im(gradient_im),
      .accumulator(accumulator_words[48*half+:48]),
      .result     (result)
    );

    if (half == 0) begin : g_low
      assign result_low = result;
    end else begin : g_high
      assign result_high = result;
    end
  end

  // macro ports per band
  logic [3:0] read_bin;
  logic [3:0] accumulator_bin;
  logic [3:0] write_bin;

  assign read_bin = bitrev4(tag_index_q[0]);
  assign accumulator_bin = bitrev4(tag_index_q[ACCUMULATOR_STAGE]);
  assign write_bin = bitrev4(tag_index_q[WRITE_STAGE]);

  for (genvar band = 0; band < 3; band++) begin : g_port
    if (SHARED != 0 || band == BAND) begin : g_served
      logic read_here;
      logic accumulator_here;
      logic write_here;
      logic busy;

      assign read_here = tag_valid_q[0] & (tag_band[0] == band);
      assign accumulator_here = tag_valid_q[ACCUMULATOR_STAGE] & (tag_band[ACCUMULATOR_STAGE] == band);
      assign write_here = tag_valid_q[WRITE_STAGE] & (tag_band[WRITE_STAGE] == band);

      assign spectrum_read_enable[band] = read_here;
      assign spectrum_read_address[7*band+:7] = {sequence_block_q[2:0], read_bin};
      assign accum_read_enable[2*band+:2] = {2{accumulator_here}};
      assign accum_read_address[12*band+:12] = {2'd0, accumulator_bin, 2'd0, accumulator_bin};
      assign accum_write_enable[2*band+:2] = {2{write_here}};
      assign accum_write_address[12*band+:12] = {2'd0, write_bin, 2'd0, write_bin};
      assign accum_write_data[128*band+:128] = {16'd0, result_high, 16'd0, result_low};
      assign tap_write_enable[band] = write_here;
      assign tap_write_address[6*band+:6] = {1'b0, ~tap_bank[band], write_bin};
      assign tap_write_data[64*band+:64] = {16'd0, result_high[47:36], result_high[23:12],
                                            result_low[47:36], result_low[23:12]};
      assign tap_write_mask[64*band+:64] = TAP_MASK;
      assign tap_commit[band] = write_here & (tag_index_q[WRITE_STAGE] == 4'd15);

      // the host keeps off the ports from the decision at boundary j + 4 to the last write
      logic [STAGES-1:0] stage_here;

      for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        assign stage_here[stage] = tag_valid_q[stage] & (tag_band[stage] == band);
      end

      assign busy = (latch_go_q & (latch_band == band)) | (|stage_here);
      assign lanes_busy[band] = ~freeze[band] | busy;
    end else begin : g_unused
      assign spectrum_read_enable[band] = 1'b0;
      assign spectrum_read_address[7*band+:7] = '0;
      assign accum_read_enable[2*band+:2] = '0;
      assign accum_read_address[12*band+:12] = '0;
      assign accum_write_enable[2*band+:2] = '0;
      assign accum_write_address[12*band+:12] = '0;
      assign accum_write_data[128*band+:128] = '0;
      assign tap_write_enable[band] = 1'b0;
      assign tap_write_address[6*band+:6] = '0;
      assign tap_write_data[64*band+:64] = '0;
      assign tap_write_mask[64*band+:64] = '0;
      assign tap_commit[band] = 1'b0;
      assign lanes_busy[band] = 1'b0;
    end
  end

  // schedule checks
  logic [3:0] error_age_blocks;
  logic [7:0] error_age;
  logic [3:0] read_age_blocks;
  logic [7:0] read_age;
  logic [7:0] read_time;
  logic       frame_entry_ready;
  logic [2:0] write_bank_mask;

  assign error_age_blocks = block - error_block;
  assign error_age = {error_age_blocks, position};
  assign read_age_blocks = block - sequence_block_q;
  assign read_age = {read_age_blocks, position};
  assign read_time = 8'(DECIDE_BLOCKS * BLOCK_CYCLES + READ_POSITION) + {4'd0, tag_index_q[0]};
  assign frame_entry_ready = (error_block_q == frame_block) & (error_count_q > {1'b0, frame_time[3:1]})
                           | (error_block_q == frame_block + 4'd1)
                           | (error_block_q == frame_block + 4'd2) & (error_count_q <= {1'b0, frame_time[3:1]});
  assign write_bank_mask = 3'b001 << tag_band[WRITE_STAGE];

  boundary_period: assert property (@(posedge clk) disable iff (reset)
    enable & history_q[0] |-> boundary == (position_q == 4'd0));

  decision_to_tap: assert property (@(posedge clk) disable iff (reset)
    enable & error_frame_new |-> APPLY_BLOCKS * BLOCK_CYCLES - 32'(error_age) <= DECISION_LIMIT);

  frame_error_ready: assert property (@(posedge clk) disable iff (reset)
    enable & frame_running & ~frame_time[0] |-> frame_entry_ready);

  fft_alignment: assert property (@(posedge clk) disable iff (reset)
    enable & tag_valid_q[ENTRY_STAGE] & (tag_index_q[ENTRY_STAGE] == 4'd0) |-> fft_out_start & fft_out_block_valid);

  // the writes follow the reads by a fixed number of stages, so a read on time puts the write
  // of update j in the 16 cycles from boundary j + 5
  spectrum_read_time: assert property (@(posedge clk) disable iff (reset)
    enable & tag_valid_q[0] |-> (read_age == read_time) & (32'(read_age) <= SPECTRUM_LIMIT));

  write_window: assert property (@(posedge clk) disable iff (reset)
    enable & (|{accum_write_enable, tap_write_enable, tap_commit}) |->
      tag_valid_q[WRITE_STAGE] & (position == tag_index_q[WRITE_STAGE]));

  tap_bank_stable: assert property (@(posedge clk) disable iff (reset)
    enable & tag_valid_q[WRITE_STAGE] & (tag_index_q[WRITE_STAGE] != 4'd0) |->
      (tap_bank & write_bank_mask) == ($past(tap_bank) & write_bank_mask));

  // a write presented in cycle c reaches a read presented in c + 1 or later
  for (genvar stage = ACCUMULATOR_STAGE + 1; stage < STAGES; stage++) begin : g_hazard
    accumulator_hazard: assert property (@(posedge clk) disable iff (reset)
      enable & tag_valid_q[ACCUMULATOR_STAGE] & tag_valid_q[stage]
        & (tag_band[stage] == tag_band[ACCUMULATOR_STAGE]) |->
          tag_index_q[stage] != tag_index_q[ACCUMULATOR_STAGE]);
  end

  if (SHARED != 0) begin : g_phase
    bands_in_phase: assert property (@(posedge clk) disable iff (reset)
      enable |-> (block_boundary == {3{block_boundary[0]}}) & (error_start == {3{error_start[0]}})
                 & (error_valid == {3{error_valid[0]}}));
  end

endmodule
