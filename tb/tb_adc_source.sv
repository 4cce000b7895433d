`timescale 1ns/1ps

module tb_adc_source #(
  parameter int WORDS_MAX = 1 << 18,
  parameter int GATE_PERIOD = 16
) (
  input  logic        clk,
  input  logic        request,
  output logic        adc_valid,
  output logic [31:0] adc_data
);

  logic [31:0] words [0:WORDS_MAX-1];
  int word_count = 0;
  int position = 0;
  int presented = 0;
  int total = 0;

  // mode: 0 held low, 1 traffic, 2 one enabled cycle per GATE_PERIOD while request is high, 3 the next budget words
  int mode = 0;
  int drop_one_in = 0;
  int budget = 0;
  logic [31:0] state = 32'h1;
  int phase = 0;

  initial begin
    adc_valid = 1'b0;
    adc_data = '0;
  end

  task automatic load(input string path, input int count);
    if (count > WORDS_MAX) begin
      $display("BENCH FAIL %s holds %0d words, more than the bench's %0d", path, count, WORDS_MAX);
      $error("adc words");
      $finish;
    end
    $readmemh(path, words, 0, count - 1);
    word_count = count;
  endtask

  task automatic seed(input logic [31:0] value);
    state <= (value == 0) ? 32'h1 : value;
  endtask

  task automatic restart(input int first_word);
    position <= first_word;
    presented <= 0;
  endtask

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] shifted;
    shifted = value ^ (value << 13);
    shifted = shifted ^ (shifted >> 17);
    return shifted ^ (shifted << 5);
  endfunction

  // words beyond the case are zero, so the pipeline drains
  always @(posedge clk) begin
    logic enabled;
    state <= next_state(state);
    phase <= (phase == GATE_PERIOD - 1) ? 0 : phase + 1;
    case (mode)
      1: enabled = (drop_one_in == 0) || (state % drop_one_in != 0);
      2: enabled = request && (phase == 0);
      3: enabled = (budget > 0);
      default: enabled = 1'b0;
    endcase
    adc_valid <= enabled;
    if (enabled) begin
      adc_data <= (position < word_count) ? words[position] : 32'h0;
      position <= position + 1;
      presented <= presented + 1;
      total <= total + 1;
      if (mode == 3) budget <= budget - 1;
    end else begin
      adc_data <= next_state(state ^ 32'h5a5a_1234);
    end
  end

endmodule
