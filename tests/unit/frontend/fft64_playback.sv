module fft64_playback #(
  parameter int LATENCY = 26,
  parameter int BLOCKS = 40
) (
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

  // model spectrum of each block, in the transform's output order
  logic [95:0] spectrum [BLOCKS*16];
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/spectrum.hex"}, spectrum);
  end

  logic        line_start [LATENCY];
  logic        line_valid [LATENCY];
  logic [95:0] line_data [LATENCY];
  int          block;
  int          cycle;
  int          slot;
  int          current;

  always_ff @(posedge clk) begin
    if (reset) begin
      block <= -1;
      cycle <= 0;
      for (int i = 0; i < LATENCY; i++) begin
        line_start[i] <= 1'b0;
        line_valid[i] <= 1'b0;
      end
    end else if (enable || scan_en) begin
      slot = in_start ? 0 : cycle;
      current = in_start ? block + 1 : block;
      if (current < 0) begin
        current = 0;
      end
      if (in_start) begin
        block <= block + 1;
      end
      cycle <= slot + 1;
      line_start[0] <= in_start;
      line_valid[0] <= in_block_valid;
      line_data[0] <= spectrum[(current * 16 + slot) % (BLOCKS * 16)];
      for (int i = 1; i < LATENCY; i++) begin
        line_start[i] <= line_start[i-1];
        line_valid[i] <= line_valid[i-1];
        line_data[i] <= line_data[i-1];
      end
    end
  end

  assign out_start = line_start[LATENCY-1];
  assign out_block_valid = line_valid[LATENCY-1];
  assign out_data = line_data[LATENCY-1];

  logic unused;
  assign unused = ^in_data;

endmodule
