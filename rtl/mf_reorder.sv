module mf_reorder (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        in_start,
  input  logic        in_block_valid,
  input  logic [95:0] in_data,
  output logic        out_start,
  output logic        out_block_valid,
  output logic [95:0] out_data
);

  localparam int READ_LATENCY = 3;

  logic control_clk;

  mf_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (enable | reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // write position in the transform's output order
  logic       write_active_q;
  logic [3:0] write_count_q;
  logic       write_parity_q;
  logic       write_valid_q;
  logic       previous_valid_q;
  logic       previous_valid;

  logic       writing;
  logic [3:0] write_index;
  logic       write_parity;
  logic       write_block_valid;

  assign writing = in_start | write_active_q;
  assign write_index = in_start ? 4'd0 : write_count_q;
  assign write_parity = in_start ? ~write_parity_q : write_parity_q;
  assign write_block_valid = in_start ? in_block_valid : write_valid_q;
  assign previous_valid = in_start ? write_valid_q : previous_valid_q;

  // the reads of a block follow its last write
  logic       read_active_q;
  logic       reading;
  logic [3:0] read_index;
  logic       read_parity;
  logic       read_block_valid;
  logic       last_write;

  assign last_write = (write_index == 4'd15);
  assign reading = writing & (read_active_q | last_write);
  assign read_index = write_index + 4'd1;
  assign read_parity = last_write ? write_parity : ~write_parity;
  assign read_block_valid = last_write ? write_block_valid : previous_valid;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_active_q <= 1'b0;
      write_count_q <= 4'd0;
      write_parity_q <= 1'b0;
      write_valid_q <= 1'b0;
      previous_valid_q <= 1'b0;
      read_active_q <= 1'b0;
    end else if (writing) begin
      write_active_q <= 1'b1;
      write_count_q <= write_index + 4'd1;
      write_parity_q <= write_parity;
      write_valid_q <= write_block_valid;
      previous_valid_q <= previous_valid;
      if (last_write) begin
        read_active_q <= 1'b1;
      end
    end
  end

  // word j holds points j and j+32, in bank (j + (j >> 4)) & 1
  logic [4:0]  write_word_low;
  logic [4:0]  write_word_high;
  logic        write_low_bank;
  logic        write_high_bank;
  logic [47:0] write_low_data;
  logic [47:0] write_high_data;
  logic [6:0]  write_address;
  logic [47:0] bank0_write_data;
  logic [47:0] bank1_write_data;

  assign write_word_low = {1'b0, write_index[0], write_index[1], write_index[2], write_index[3]};
  assign write_word_high = {1'b1, write_word_low[3:0]};
  assign write_low_bank = write_word_low[0] ^ write_word_low[4];
  assign write_high_bank = write_word_high[0] ^ write_word_high[4];
  assign write_low_data = in_data[47:0];
  assign write_high_data = in_data[95:48];
  assign write_address = {write_parity, 2'b00, write_word_low[3:0]};
  assign bank0_write_data = write_low_bank ? write_high_data : write_low_data;
  assign bank1_write_data = write_low_bank ? write_low_data : write_high_data;

  // words t and 32 - t, words 0 and 16 at t = 0
  logic [4:0] read_word_first;
  logic [4:0] read_word_second;
  logic       read_first_bank;
  logic       read_second_bank;
  logic [6:0] read_first_address;
  logic [6:0] read_second_address;
  logic [6:0] bank0_read_address;
  logic [6:0] bank1_read_address;

  assign read_word_first = {1'b0, read_index};
  assign read_word_second = {1'b1, 4'd0 - read_index};
  assign read_first_bank = read_word_first[0] ^ read_word_first[4];
  assign read_second_bank = read_word_second[0] ^ read_word_second[4];
  assign read_first_address = {read_parity, 2'b00, read_word_first[3:0]};
  assign read_second_address = {read_parity, 2'b00, read_word_second[3:0]};
  assign bank0_read_address = read_first_bank ? read_second_address : read_first_address;
  assign bank1_read_address = read_first_bank ? read_first_address : read_second_address;

  logic [63:0] bank0_read_data;
  logic [63:0] bank1_read_data;

  mf_sram_128x64 #(
    .WIDTH(48)
  ) u_bank0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (scan_en),
    .read_enable  (reading),
    .read_address (bank0_read_address),
    .read_data    (bank0_read_data),
    .write_enable (writing),
    .write_address(write_address),
    .write_data   (64'(bank0_write_data)),
    .write_mask   ({64{1'b1}})
  );

  mf_sram_128x64 #(
    .WIDTH(48)
  ) u_bank1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .scan_en      (scan_en),
    .read_enable  (reading),
    .read_address (bank1_read_address),
    .read_data    (bank1_read_data),
    .write_enable (writing),
    .write_address(write_address),
    .write_data   (64'(bank1_write_data)),
    .write_mask   ({64{1'b1}})
  );

  // read control follows the data through the macro
  logic [READ_LATENCY-1:0] pending_start_q;
  logic [READ_LATENCY-1:0] pending_valid_q;
  logic [3:0]              pending_index_q [READ_LATENCY];

  always_ff @(posedge control_clk) begin
    if (reset) begin
      pending_start_q <= '0;
      pending_valid_q <= '0;
    end else begin
      pending_start_q <= {pending_start_q[READ_LATENCY-2:0], reading & (read_index == 4'd0)};
      pending_valid_q <= {pending_valid_q[READ_LATENCY-2:0], reading & read_block_valid};
    end
  end

  always_ff @(posedge control_clk) begin
    pending_index_q[0] <= read_index;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      pending_index_q[stage] <= pending_index_q[stage-1];
    end
  end

  // pair words for the split
  logic [3:0]  data_index;
  logic [63:0] first_word;
  logic [63:0] second_word;

  assign data_index = pending_index_q[READ_LATENCY-1];
  assign first_word = data_index[0] ? bank1_read_data : bank0_read_data;
  assign second_word = data_index[0] ? bank0_read_data : bank1_read_data;

  assign out_start = pending_start_q[READ_LATENCY-1];
  assign out_block_valid = pending_valid_q[READ_LATENCY-1];
  assign out_data = {second_word[47:0], first_word[47:0]};

  // checks
  write_banks_differ : assert property (
    @(posedge clk) disable iff (reset)
    enable && writing |-> write_low_bank != write_high_bank
  );

  read_banks_differ : assert property (
    @(posedge clk) disable iff (reset)
    enable && reading |-> read_first_bank != read_second_bank
  );

  blocks_back_to_back : assert property (
    @(posedge clk) disable iff (reset)
    enable && write_active_q |-> in_start == (write_count_q == 4'd0)
  );

endmodule
