module mf_band_symbols #(
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        output_enable,
  input  logic        scan_en,
  input  logic        fft_start,
  input  logic        fft_block_valid,
  input  logic [23:0] fft_sample,
  input  logic        qam64,
  output logic        symbol_valid,
  output logic [7:0]  symbol_i,
  output logic [7:0]  symbol_q,
  output logic        symbol_clip,
  output logic        error_valid,
  output logic        error_start,
  output logic        error_block_valid,
  output logic [23:0] error_data
);

  function automatic logic [7:0] saturate8(logic signed [11:0] value);
    if (value > 12'sd127) begin
      return 8'h7f;
    end
    if (value < -12'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  function automatic logic clipped8(logic signed [11:0] value);
    return value > 12'sd127 || value < -12'sd128;
  endfunction

  function automatic logic [7:0] negate8(logic [7:0] value);
    return (value == 8'h80) ? 8'h7f : 8'(-value);
  endfunction

  function automatic logic [11:0] saturate12(logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7ff;
    end
    if (value < -13'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // the decision keeps the upper bits of the soft value and sets the level's center bit
  function automatic logic signed [8:0] decision(logic [2:0] upper, logic fine);
    if (fine) begin
      return {upper[2], upper, 5'b10000};
    end
    return {upper[2], upper[2:1], 6'b100000};
  endfunction

  logic control_clk;

  mf_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // transform output position, symbols come in bit-reversed order
  logic       write_busy_q;
  logic [2:0] write_count_q;
  logic       write_now;
  logic [2:0] write_position;
  logic [2:0] write_slot;

  assign write_now = fft_start | write_busy_q;
  assign write_position = fft_start ? 3'd0 : write_count_q;
  assign write_slot = {write_position[0], write_position[1], write_position[2]};

  // slot reads, one symbol every two cycles
  logic [3:1] start_delay_q;
  logic [3:1] block_valid_delay_q;
  logic       read_busy_q;
  logic [3:0] read_count_q;
  logic       read_block_valid_q;
  logic       qam64_q;
  logic       read_first;
  logic       read_now;
  logic [3:0] read_step;
  logic       read_symbol;
  logic       read_block_valid;

  // symbol 1 is the fifth transform output, so the first read waits three cycles
  assign read_first = start_delay_q[3];
  assign read_now = read_first | read_busy_q;
  assign read_step = read_first ? 4'd0 : read_count_q;
  assign read_symbol = read_now & ~read_step[0];
  assign read_block_valid = read_first ? block_valid_delay_q[3] : read_block_valid_q;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_busy_q <= 1'b0;
      write_count_q <= '0;
      start_delay_q <= '0;
      block_valid_delay_q <= '0;
      read_busy_q <= 1'b0;
      read_count_q <= '0;
      read_block_valid_q <= 1'b0;
      qam64_q <= 1'b0;
    end else begin
      write_busy_q <= write_now & (write_position != 3'd7);
      write_count_q <= write_position + 3'd1;
      start_delay_q <= {start_delay_q[2:1], fft_start};
      block_valid_delay_q <= {block_valid_delay_q[2:1], fft_block_valid};
      read_busy_q <= read_now & (read_step != 4'd15);
      read_count_q <= read_step + 4'd1;
      read_block_valid_q <= read_block_valid;
      if (start_delay_q[2]) begin
        qam64_q <= qam64;
      end
    end
  end

  // symbol slots, saturated to 8 bits on the way in, each with its clip flag
  logic [7:0][15:0] slot_value;
  logic [7:0]       slot_clip;

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        slot_clk;
    logic [15:0] value_q;
    logic        clip_q;

    mf_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (enable & write_now & (write_slot == i) | reset),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_q <= {saturate8(fft_sample[23:12]), saturate8(fft_sample[11:0])};
      clip_q <= clipped8(fft_sample[23:12]) | clipped8(fft_sample[11:0]);
    end

    assign slot_value[i] = value_q;
    assign slot_clip[i] = clip_q;
  end

  // slicer and error
  logic [2:0]        symbol_index;
  logic [7:0]        soft_re;
  logic [7:0]        soft_im;
  logic signed [8:0] error_re;
  logic signed [8:0] error_im;

  assign symbol_index = read_step[3:1];
  assign soft_re = slot_value[symbol_index][7:0];
  assign soft_im = slot_value[symbol_index][15:8];
  assign error_re = decision(soft_re[7:5], qam64_q) - signed'({soft_re[7], soft_re});
  assign error_im = decision(soft_im[7:5], qam64_q) - signed'({soft_im[7], soft_im});

  // carrier derotation, a quarter turn per symbol
  logic [1:0] turns;
  logic [7:0] output_re;
  logic [7:0] output_im;

  if (BAND == 0) begin : g_minus_j
    assign turns = 2'(-symbol_index[1:0]);
  end else if (BAND == 2) begin : g_plus_j
    assign turns = symbol_index[1:0];
  end else begin : g_none
    assign turns = 2'd0;
  end

  always_comb begin
    case (turns)
      2'd1: begin
        output_re = negate8(soft_im);
        output_im = soft_re;
      end
      2'd2: begin
        output_re = negate8(soft_re);
        output_im = negate8(soft_im);
      end
      2'd3: begin
        output_re = soft_im;
        output_im = negate8(soft_re);
      end
      default: begin
        output_re = soft_re;
        output_im = soft_im;
      end
    endcase
  end

  // output registers
  logic        output_clk;
  logic        error_clk;
  logic        symbol_valid_q;
  logic [7:0]  symbol_i_q;
  logic [7:0]  symbol_q_q;
  logic        symbol_clip_q;
  logic        error_valid_q;
  logic        error_start_q;
  logic        error_block_valid_q;
  logic [23:0] error_data_q;

  // block 0 is never valid, so its symbols never reach the ports
  mf_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (enable & read_symbol & read_block_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  mf_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (enable & read_symbol | reset),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      symbol_valid_q <= 1'b0;
      error_valid_q <= 1'b0;
      error_start_q <= 1'b0;
      error_block_valid_q <= 1'b0;
    end else begin
      symbol_valid_q <= read_symbol & read_block_valid;
      error_valid_q <= read_symbol;
      error_start_q <= read_symbol & read_first;
      error_block_valid_q <= read_block_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      symbol_i_q <= '0;
      symbol_q_q <= '0;
      symbol_clip_q <= 1'b0;
    end else begin
      symbol_i_q <= output_re;
      symbol_q_q <= output_im;
      symbol_clip_q <= slot_clip[symbol_index];
    end
  end

  always_ff @(posedge error_clk) begin
    error_data_q <= {saturate12(13'(error_im) <<< 4), saturate12(13'(error_re) <<< 4)};
  end

  assign symbol_valid = symbol_valid_q & output_enable;
  assign symbol_i = symbol_i_q;
  assign symbol_q = symbol_q_q;
  assign symbol_clip = symbol_valid & symbol_clip_q;
  assign error_valid = error_valid_q;
  assign error_start = error_start_q;
  assign error_block_valid = error_block_valid_q;
  assign error_data = error_data_q;

endmodule
