module mf_band_host (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         scan_en,
  input  logic         host_request,
  input  logic         host_write,
  input  logic [4:0]   host_bin,
  input  logic [23:0]  host_write_data,
  input  logic         host_frozen,
  input  logic         lanes_busy,
  output logic         host_done,
  output logic         host_refused,
  output logic [23:0]  host_read_data,
  output logic         busy,
  output logic [1:0]   accum_read_enable,
  output logic [5:0]   accum_read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] accum_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   accum_write_enable,
  output logic [5:0]   accum_write_address,
  output logic [63:0]  accum_write_data,
  output logic         tap_write_enable,
  output logic [5:0]   tap_write_address,
  output logic [63:0]  tap_write_data,
  output logic [63:0]  tap_write_mask
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_BANK0,
    WRITE_BANK1,
    READ_ISSUE,
    READ_WAIT1,
    READ_WAIT2,
    READ_CAPTURE
  } state_t;

  state_t      state_q;
  logic        done_q;
  logic        refused_q;
  logic        accept;
  logic        refuse;
  logic        control_clk;
  logic        request_clk;
  logic        read_clk;
  logic [4:0]  bin_q;
  logic [23:0] write_data_q;
  logic [23:0] read_data_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  // a request can come in any cycle, so this sequencer is not gated by enable
  assign accept = host_request & (state_q == IDLE) & host_frozen & ~lanes_busy;
  assign refuse = host_request & (state_q == IDLE) & ~(host_frozen & ~lanes_busy);

  mf_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (host_request | (state_q != IDLE) | done_q | reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      state_q <= IDLE;
      done_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      done_q <= refuse;
      refused_q <= refuse;
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= host_write ? WRITE_BANK0 : READ_ISSUE;
          end
        end
        WRITE_BANK0: begin
          if (enable) begin
            state_q <= WRITE_BANK1;
          end
        end
        WRITE_BANK1: begin
          if (enable) begin
            state_q <= IDLE;
            done_q <= 1'b1;
          end
        end
        READ_ISSUE: begin
          if (enable) begin
            state_q <= READ_WAIT1;
          end
        end
        READ_WAIT1: begin
          if (enable) begin
            state_q <= READ_WAIT2;
          end
        end
        READ_WAIT2: begin
          if (enable) begin
            state_q <= READ_CAPTURE;
          end
        end
        READ_CAPTURE: begin
          state_q <= IDLE;
          done_q <= 1'b1;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // request fields
  mf_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (accept | reset),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bin_q <= host_bin;
    write_data_q <= host_write_data;
  end

  // read data, held by the wrapper's register once the read has passed it
  mf_clock_gate u_read_gate (
    .clk        (clk),
    .enable     ((state_q == READ_CAPTURE) | reset),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  assign read_word = bin_q[4] ? accum_read_data[111:64] : accum_read_data[47:0];

  always_ff @(posedge read_clk) begin
    read_data_q <= {read_word[47:36], read_word[23:12]};
  end

  assign host_done = done_q;
  assign host_refused = refused_q;
  assign host_read_data = read_data_q;
  assign busy = state_q != IDLE;

  // accumulator and tap ports
  assign accum_read_enable[0] = (state_q == READ_ISSUE) & ~bin_q[4];
  assign accum_read_enable[1] = (state_q == READ_ISSUE) & bin_q[4];
  assign accum_read_address = {2'b00, bin_q[3:0]};
  assign accum_write_enable[0] = (state_q == WRITE_BANK0) & ~bin_q[4];
  assign accum_write_enable[1] = (state_q == WRITE_BANK0) & bin_q[4];
  assign accum_write_address = {2'b00, bin_q[3:0]};
  assign accum_write_data = {16'h0000, write_data_q[23:12], 12'h000, write_data_q[11:0], 12'h000};
  assign tap_write_enable = (state_q == WRITE_BANK0) | (state_q == WRITE_BANK1);
  assign tap_write_address = {1'b0, state_q == WRITE_BANK1, bin_q[3:0]};
  assign tap_write_data = {16'h0000, write_data_q, write_data_q};
  assign tap_write_mask = bin_q[4] ? {16'h0000, 24'hffffff, 24'h000000} : {40'h00_0000_0000, 24'hffffff};

  host_request_while_busy: assert property (@(posedge clk) disable iff (reset) host_request |-> (state_q == IDLE) && !done_q);

endmodule
