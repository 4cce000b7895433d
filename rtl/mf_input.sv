module mf_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        adc_valid,
  input  logic [31:0] adc_data,
  output logic        valid_registered,
  output logic        fft_start,
  output logic        fft_block_valid,
  output logic [95:0] fft_data
);

  logic        adc_valid_q;
  logic [31:0] adc_data_q;
  logic [31:0] sample_word_q;

  // west edge registers, clocked every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      adc_valid_q <= 1'b0;
    end else begin
      adc_valid_q <= adc_valid;
    end
  end

  always_ff @(posedge clk) begin
    adc_data_q <= adc_data;
    sample_word_q <= adc_data_q;
  end

  assign valid_registered = adc_valid_q;

  // hop position
  logic       control_clk;
  logic [3:0] word_index_q;
  logic       hop_parity_q;
  logic       first_hop_q;

  mf_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      word_index_q <= 4'd0;
      hop_parity_q <= 1'b0;
      first_hop_q <= 1'b1;
    end else begin
      word_index_q <= word_index_q + 4'd1;
      if (word_index_q == 4'd15) begin
        hop_parity_q <= ~hop_parity_q;
        first_hop_q <= 1'b0;
      end
    end
  end

  // overlap buffer
  // Word t of a hop is written at {parity, t} and read back 16 enabled cycles later from the other
  // parity, three cycles ahead to cover the read latency, so a write and a read never share an
  // address.
  logic [3:0]  lookahead_index;
  logic        lookahead_parity;
  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [63:0] previous_word;

  assign lookahead_index = word_index_q + 4'd3;
  assign lookahead_parity = hop_parity_q ^ (word_index_q >= 4'd13);
  assign write_address = {1'b0, hop_parity_q, word_index_q};
  assign read_address = {1'b0, ~lookahead_parity, lookahead_index};

  mf_sram_64x64 #(
    .WIDTH(32)
  ) u_overlap (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (scan_en),
    .read_enable  (1'b1),
    .read_address (read_address),
    .read_data    (previous_word),
    .write_enable (1'b1),
    .write_address(write_address),
    .write_data   ({32'd0, sample_word_q}),
    .write_mask   ({64{1'b1}})
  );

  // pack z[n] = x[2n] + j x[2n+1], samples aligned to 12 bits
  // Both halves come straight from registers (the second input stage and the overlap read data),
  // so the transform's first stage takes them without a register of its own here.
  assign fft_data[23:0] = {previous_word[15:8], 4'd0, previous_word[7:0], 4'd0};
  assign fft_data[47:24] = {previous_word[31:24], 4'd0, previous_word[23:16], 4'd0};
  assign fft_data[71:48] = {sample_word_q[15:8], 4'd0, sample_word_q[7:0], 4'd0};
  assign fft_data[95:72] = {sample_word_q[31:24], 4'd0, sample_word_q[23:16], 4'd0};
  assign fft_start = (word_index_q == 4'd0);
  assign fft_block_valid = ~first_hop_q;

endmodule
