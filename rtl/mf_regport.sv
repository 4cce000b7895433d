module mf_regport #(
  parameter int LANES = 6,
  parameter logic [3:0] STEP_RESET = 4'd3
) (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        reset,
  output logic [35:0] gain,
  output logic [2:0]  qam64,
  output logic [11:0] step,
  output logic [2:0]  freeze,
  output logic [2:0]  host_request,
  output logic        host_write,
  output logic [4:0]  host_bin,
  output logic [23:0] host_write_data,
  input  logic [2:0]  host_done,
  input  logic [2:0]  host_refused,
  input  logic [71:0] host_read_data,
  input  logic [2:0]  symbol_clip
);

  localparam logic [7:0] REVISION = 8'd1;
  localparam logic [31:0] ID_VALUE = 32'h4D46_0000 | {16'd0, REVISION, 8'd0} | 32'(LANES);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_ACK,
    PORT_DRAIN
  } port_state_t;

  // reg_clk side
  port_state_t port_state_q;
  logic        request_q;
  logic        forward_q;
  logic        held_write_q;
  logic [9:0]  held_address_q;
  logic [24:0] held_data_q;
  logic        done_sync;
  logic        ack_q;
  logic [31:0] rdata_q;

  // clk side
  logic        forward_sync;
  logic        done_q;
  logic        tap_pending_q;
  logic        tap_abandoned_q;
  logic [2:0]  tap_select_q;
  logic        tap_own;
  logic [31:0] read_result_q;
  logic [35:0] gain_q;
  logic [2:0]  qam64_q;
  logic [11:0] step_q;
  logic [2:0]  freeze_q;
  logic [2:0]  refused_q;
  logic [2:0]  clip_q;
  logic [2:0]  host_request_q;
  logic        start_access;
  logic        is_id;
  logic        is_status;
  logic        is_config;
  logic        is_tap;
  logic [1:0]  config_band;
  logic [1:0]  tap_band;
  logic [2:0]  tap_select;
  logic        tap_finished;
  logic [23:0] tap_result;
  logic [31:0] config_word;

  mf_sync u_done_sync (
    .clk(reg_clk),
    .d  (done_q),
    .q  (done_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // The forward level falls at the edge that first sees the done level, so that the clk side, whose reset clears its
  // done level, never sees an acknowledged access presented again; a new access starts only once that done level has
  // fallen.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_state_q <= PORT_IDLE;
      forward_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (port_state_q)
        PORT_IDLE: begin
          if (request_q && !done_sync) begin
            forward_q <= 1'b1;
            port_state_q <= PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          if (done_sync) begin
            ack_q <= 1'b1;
            forward_q <= 1'b0;
            port_state_q <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!request_q) begin
            ack_q <= 1'b0;
            port_state_q <= PORT_DRAIN;
          end
        end
        default: begin
          if (!done_sync) begin
            port_state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // The fields are taken at every edge at which the request is high and no access is forwarded, since the host holds
  // them stable only while the request is high. The edge that registers a request thus takes its fields in every state
  // of the port, also while the port still waits for the previous access's done level to fall. They stay unchanged
  // while the forward level is high, which covers the clk side's use of them, from the start of the access to the rise
  // of its done level. Only the fields that some register uses are held.
  always_ff @(posedge reg_clk) begin
    if (!forward_q && reg_req) begin
      held_write_q <= reg_write;
      held_address_q <= reg_addr;
      held_data_q <= {reg_wdata[28:16], reg_wdata[11:0]};
    end
  end

  // read result is stable while done is high
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      rdata_q <= '0;
    end else if (port_state_q == PORT_BUSY && done_sync) begin
      rdata_q <= read_result_q;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  mf_sync u_forward_sync (
    .clk(clk),
    .d  (forward_q),
    .q  (forward_sync)
  );

  // A tap access whose request a reg_clk reset withdrew still completes in its band, but sets no done level;
  // a later tap access waits for it, other accesses do not.
  assign tap_own = tap_pending_q && !tap_abandoned_q;
  assign start_access = forward_sync && !done_q && !tap_own && !(is_tap && tap_pending_q);
  assign is_id = held_address_q == 10'h000;
  assign is_status = held_address_q == 10'h001;
  assign config_band = held_address_q[1:0];
  assign is_config = held_address_q[9:2] == 8'h04 && config_band != 2'd3;
  assign tap_band = held_address_q[6:5];
  assign is_tap = held_address_q[9:7] == 3'b010 && tap_band != 2'd3;
  assign tap_select = 3'b001 << tap_band;
  assign tap_finished = |(host_done & tap_select_q);

  always_comb begin
    tap_result = host_read_data[23:0];
    config_word = {3'd0, freeze_q[0], 4'd0, step_q[3:0], 3'd0, qam64_q[0], 4'd0, gain_q[11:0]};
    if (tap_select_q[1]) begin
      tap_result = host_read_data[47:24];
    end
    if (tap_select_q[2]) begin
      tap_result = host_read_data[71:48];
    end
    if (config_band == 2'd1) begin
      config_word = {3'd0, freeze_q[1], 4'd0, step_q[7:4], 3'd0, qam64_q[1], 4'd0, gain_q[23:12]};
    end
    if (config_band == 2'd2) begin
      config_word = {3'd0, freeze_q[2], 4'd0, step_q[11:8], 3'd0, qam64_q[2], 4'd0, gain_q[35:24]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
      host_request_q <= '0;
    end else begin
      host_request_q <= '0;
      if (start_access && is_tap) begin
        host_request_q <= tap_select;
      end else if (start_access) begin
        done_q <= 1'b1;
      end else if (tap_own && tap_finished) begin
        done_q <= 1'b1;
      end else if (!forward_sync) begin
        done_q <= 1'b0;
      end
    end
  end

  // tap access in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_pending_q <= 1'b0;
      tap_abandoned_q <= 1'b0;
    end else if (start_access && is_tap) begin
      tap_pending_q <= 1'b1;
      tap_abandoned_q <= 1'b0;
    end else if (tap_pending_q && tap_finished) begin
      tap_pending_q <= 1'b0;
      tap_abandoned_q <= 1'b0;
    end else if (tap_pending_q && !forward_sync) begin
      tap_abandoned_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_access && is_tap) begin
      tap_select_q <= tap_select;
    end
  end

  // configuration registers
  for (genvar band = 0; band < 3; band++) begin : g_config
    logic write_config;

    assign write_config = start_access && is_config && held_write_q && config_band == 2'(band);

    always_ff @(posedge clk) begin
      if (reset) begin
        gain_q[12*band+:12] <= 12'h100;
        qam64_q[band] <= 1'b0;
        step_q[4*band+:4] <= STEP_RESET;
        freeze_q[band] <= 1'b1;
      end else if (write_config) begin
        gain_q[12*band+:12] <= held_data_q[11:0];
        qam64_q[band] <= held_data_q[12];
        step_q[4*band+:4] <= held_data_q[19:16];
        freeze_q[band] <= held_data_q[24];
      end
    end
  end

  // STATUS flags are sticky until written with ones; a set wins over a clear in the same cycle
  logic [5:0] status_clear;
  logic [2:0] refused_set;

  assign status_clear = (start_access && is_status && held_write_q) ? held_data_q[5:0] : 6'd0;
  assign refused_set = tap_pending_q ? host_done & host_refused & tap_select_q : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      refused_q <= '0;
      clip_q <= '0;
    end else begin
      refused_q <= refused_q & ~status_clear[2:0] | refused_set;
      clip_q <= clip_q & ~status_clear[5:3] | symbol_clip;
    end
  end

  always_ff @(posedge clk) begin
    if (start_access && !is_tap) begin
      read_result_q <= '0;
      if (is_id && !held_write_q) begin
        read_result_q <= ID_VALUE;
      end
      if (is_status && !held_write_q) begin
        read_result_q <= {26'd0, clip_q, refused_q};
      end
      if (is_config && !held_write_q) begin
        read_result_q <= config_word;
      end
    end else if (tap_own && tap_finished) begin
      read_result_q <= '0;
      if (!held_write_q && !(|(host_refused & tap_select_q))) begin
        read_result_q <= {{4{tap_result[23]}}, tap_result[23:12], {4{tap_result[11]}}, tap_result[11:0]};
      end
    end
  end

  assign gain = gain_q;
  assign qam64 = qam64_q;
  assign step = step_q;
  assign freeze = freeze_q;
  assign host_request = host_request_q;
  assign host_write = held_write_q;
  assign host_bin = held_address_q[4:0];
  assign host_write_data = held_data_q[23:0];

endmodule
