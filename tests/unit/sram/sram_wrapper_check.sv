`timescale 1ps / 1ps

module sram_wrapper_check #(
  parameter string NAME = "",
  parameter int ADDRESS_BITS = 6,
  parameter int WIDTH = 64,
  parameter int MASK_GROUPS = 0,
  parameter longint unsigned SEED = 1
) (
  input  logic clk,
  output logic done,
  output int   failures
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int GROUPS = (MASK_GROUPS == 0) ? 1 : MASK_GROUPS;
  localparam int GROUP_WIDTH = WIDTH / GROUPS;
  localparam logic [63:0] STORED = (WIDTH == 64) ? '1 : ((64'd1 << WIDTH) - 64'd1);
  localparam int REPORTED = 10;

  // wrapper ports
  logic                    reset = 1'b1;
  logic                    enable = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    read_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] read_address = '0;
  logic [63:0]             read_data;
  logic                    write_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] write_address = '0;
  logic [63:0]             write_data = '0;
  logic [63:0]             write_mask = '0;

  // macro pins
  logic macro_read_clock;
  logic macro_write_clock;
  logic macro_read_enable;
  logic macro_write_enable;

  if (ADDRESS_BITS == 6) begin : g_small
    mf_sram_64x64 #(
      .WIDTH      (WIDTH),
      .MASK_GROUPS(MASK_GROUPS)
    ) u_wrapper (
      .clk          (clk),
      .reset        (reset),
      .enable       (enable),
      .scan_en      (scan_en),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );

    assign macro_read_clock = u_wrapper.u_macro.rclk;
    assign macro_write_clock = u_wrapper.u_macro.wclk;
    assign macro_read_enable = u_wrapper.u_macro.ren_in;
    assign macro_write_enable = u_wrapper.u_macro.wen_in;
  end else begin : g_large
    mf_sram_128x64 #(
      .WIDTH      (WIDTH),
      .MASK_GROUPS(MASK_GROUPS)
    ) u_wrapper (
      .clk          (clk),
      .reset        (reset),
      .enable       (enable),
      .scan_en      (scan_en),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );

    assign macro_read_clock = u_wrapper.u_macro.rclk;
    assign macro_write_clock = u_wrapper.u_macro.wclk;
    assign macro_read_enable = u_wrapper.u_macro.ren_in;
    assign macro_write_enable = u_wrapper.u_macro.wen_in;
  end

  // every rising edge at the macro clock pins, glitches included
  int read_edges = 0;
  int write_edges = 0;

  always @(posedge macro_read_clock) begin
    read_edges <= read_edges + 1;
  end

  always @(posedge macro_write_clock) begin
    write_edges <= write_edges + 1;
  end

  // stimulus
  longint unsigned random_state = SEED;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic chance(int per_1024);
    return int'(next_random() % 1024) < per_1024;
  endfunction

  int reset_left = 3;
  int shift_left = 0;
  int enable_density = 800;
  int read_density = 512;
  int write_density = 512;

  task automatic drive_random();
    if (reset_left == 0 && shift_left == 0) begin
      if (chance(5)) begin
        reset_left = 1 + int'(next_random() % 6);
      end else if (chance(4)) begin
        shift_left = 4 + int'(next_random() % 37);
      end else if (chance(16)) begin
        enable_density = (next_random() % 4 == 0) ? 128 : 800;
        read_density = 64 + int'(next_random() % 900);
        write_density = 64 + int'(next_random() % 900);
      end
    end
    reset = reset_left > 0;
    scan_en = shift_left > 0;
    if (reset_left > 0) begin
      reset_left--;
    end
    if (shift_left > 0) begin
      shift_left--;
    end
    enable = chance(enable_density);
    read_enable = chance(read_density);
    write_enable = chance(write_density);
    read_address = ADDRESS_BITS'(next_random());
    write_address = chance(128) ? read_address : ADDRESS_BITS'(next_random());
    write_data = next_random();
    write_mask = next_random();
  endtask

  // reference: the wrapper's pin registers, the macro and its read data register
  logic                    pin_read_enable = 1'b0;
  logic                    pin_write_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] pin_read_address = '0;
  logic [ADDRESS_BITS-1:0] pin_write_address = '0;
  logic [63:0]             pin_write_data = '0;
  logic [63:0]             pin_write_bits = '0;
  logic [63:0]             memory [DEPTH];
  logic [63:0]             memory_known [DEPTH];
  logic [63:0]             macro_data = '0;
  logic [63:0]             macro_known = '0;
  logic [63:0]             expected_data = '0;
  logic [63:0]             expected_known = ~STORED;

  function automatic logic [63:0] group_bits(logic [63:0] mask);
    logic [63:0] bits = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (MASK_GROUPS == 0 || mask[group*GROUP_WIDTH]) begin
        for (int bit_index = group * GROUP_WIDTH; bit_index < (group + 1) * GROUP_WIDTH; bit_index++) begin
          bits[bit_index] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  // counts
  int cycles_enabled = 0;
  int cycles_disabled = 0;
  int cycles_reset_first = 0;
  int cycles_reset_later = 0;
  int cycles_shift = 0;
  int read_expected = 0;
  int read_edges_enabled = 0;
  int read_edges_idle = 0;
  int read_edges_disabled = 0;
  int read_edges_reset_first = 0;
  int read_edges_reset_later = 0;
  int read_edges_shift = 0;
  int write_expected = 0;
  int write_edges_enabled = 0;
  int write_edges_idle = 0;
  int write_edges_disabled = 0;
  int write_edges_reset_first = 0;
  int write_edges_reset_later = 0;
  int write_edges_shift = 0;
  int reads_done = 0;
  int writes_done = 0;
  int same_address = 0;
  int data_compared = 0;
  int data_mismatches = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= REPORTED) begin
      $display("FAIL %s at %0t ps: %s", NAME, $time, text);
    end
  endtask

  initial begin
    int   cycles;
    int   seed;
    int   read_count;
    int   write_count;
    int   last_read_edges;
    int   last_write_edges;
    logic checking;
    logic previous_reset;
    logic gate_open;
    logic port_enable;
    logic read_now;
    logic write_now;
    logic sampled_read_enable;
    logic sampled_write_enable;

    cycles = 400000;
    seed = 0;
    last_read_edges = 0;
    last_write_edges = 0;
    checking = 1'b0;
    previous_reset = 1'b0;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = SEED ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int address = 0; address < DEPTH; address++) begin
      memory[address] = '0;
      memory_known[address] = '0;
    end
    done = 1'b0;
    failures = 0;

    @(posedge clk);
    #50;
    for (int cycle = 0; cycle < cycles + DEPTH + 4; cycle++) begin
      // the last cycles read every address back with the enable high
      if (cycle >= cycles) begin
        reset = 1'b0;
        scan_en = 1'b0;
        enable = 1'b1;
        write_enable = 1'b0;
        read_enable = cycle < cycles + DEPTH;
        read_address = ADDRESS_BITS'(cycle - cycles);
      end else if (cycle > 0) begin
        drive_random();
      end

      // what the edge at the end of this cycle must do at the macro
      port_enable = enable | reset;
      gate_open = port_enable | scan_en;
      read_now = scan_en | (port_enable & pin_read_enable);
      write_now = scan_en | (port_enable & pin_write_enable);

      @(negedge clk);
      sampled_read_enable = macro_read_enable;
      sampled_write_enable = macro_write_enable;
      @(posedge clk);
      #50;
      read_count = read_edges - last_read_edges;
      write_count = write_edges - last_write_edges;
      last_read_edges = read_edges;
      last_write_edges = write_edges;

      if (checking) begin
        if (sampled_read_enable !== pin_read_enable || sampled_write_enable !== pin_write_enable) begin
          fail($sformatf("macro enables %b %b, reference %b %b", sampled_read_enable, sampled_write_enable,
                         pin_read_enable, pin_write_enable));
        end
        if (scan_en) begin
          cycles_shift++;
          read_edges_shift += read_count;
          write_edges_shift += write_count;
          if (read_count != 1 || write_count != 1) begin
            fail($sformatf("shift cycle with %0d read and %0d write clock edges", read_count, write_count));
          end
        end else if (reset && !previous_reset) begin
          cycles_reset_first++;
          read_edges_reset_first += read_count;
          write_edges_reset_first += write_count;
          if (read_count != int'(pin_read_enable) || write_count != int'(pin_write_enable)) begin
            fail($sformatf("first reset edge with %0d read and %0d write clock edges, pin enables %b %b", read_count,
                           write_count, pin_read_enable, pin_write_enable));
          end
        end else if (reset) begin
          cycles_reset_later++;
          read_edges_reset_later += read_count;
          write_edges_reset_later += write_count;
          if (read_count != 0 || write_count != 0) begin
            fail($sformatf("reset cycle with %0d read and %0d write clock edges", read_count, write_count));
          end
        end else if (enable) begin
          cycles_enabled++;
          read_expected += int'(pin_read_enable);
          write_expected += int'(pin_write_enable);
          read_edges_enabled += read_count;
          write_edges_enabled += write_count;
          if (!sampled_read_enable) begin
            read_edges_idle += read_count;
          end
          if (!sampled_write_enable) begin
            write_edges_idle += write_count;
          end
          if (read_count != int'(pin_read_enable)) begin
            fail($sformatf("enabled cycle with %0d read clock edges, read pin enable %b", read_count,
                           pin_read_enable));
          end
          if (write_count != int'(pin_write_enable)) begin
            fail($sformatf("enabled cycle with %0d write clock edges, write pin enable %b", write_count,
                           pin_write_enable));
          end
        end else begin
          cycles_disabled++;
          read_edges_disabled += read_count;
          write_edges_disabled += write_count;
          if (read_count != 0 || write_count != 0) begin
            fail($sformatf("disabled cycle with %0d read and %0d write clock edges", read_count, write_count));
          end
        end
      end

      // the edge: read data register, macro read of the old word, macro write, then the pin registers
      if (gate_open) begin
        expected_data = macro_data & STORED;
        expected_known = macro_known | ~STORED;
      end
      if (read_now && pin_read_enable) begin
        macro_data = memory[pin_read_address];
        macro_known = memory_known[pin_read_address];
        reads_done++;
      end
      if (write_now && pin_write_enable) begin
        if (read_now && pin_read_enable && pin_read_address == pin_write_address) begin
          same_address++;
        end
        memory[pin_write_address] = (memory[pin_write_address] & ~pin_write_bits) | (pin_write_data & pin_write_bits);
        memory_known[pin_write_address] |= pin_write_bits;
        writes_done++;
      end
      if (gate_open) begin
        pin_read_enable = read_enable & ~reset;
        pin_write_enable = write_enable & ~reset;
        pin_read_address = read_address;
        pin_write_address = write_address;
        pin_write_data = write_data & STORED;
        pin_write_bits = group_bits(write_mask) & STORED;
      end

      // the pin enables are known from the first reset edge on
      if (reset) begin
        checking = 1'b1;
      end
      previous_reset = reset & ~scan_en;

      if (checking) begin
        data_compared++;
        if (((read_data ^ expected_data) & expected_known) != '0) begin
          data_mismatches++;
          fail($sformatf("read data %h, reference %h (known bits %h)", read_data, expected_data, expected_known));
        end
      end
    end

    $display("%s (%0dx64, width %0d, %0d mask groups)", NAME, DEPTH, WIDTH, MASK_GROUPS);
    $display("  cycles: enabled %0d, disabled %0d, first reset edge %0d, later reset %0d, shift %0d",
             cycles_enabled, cycles_disabled, cycles_reset_first, cycles_reset_later, cycles_shift);
    $display("  rclk edges: enabled %0d for %0d pin reads (%0d with ren_in low), disabled %0d, first reset edge %0d, later reset %0d, shift %0d",
             read_edges_enabled, read_expected, read_edges_idle, read_edges_disabled, read_edges_reset_first,
             read_edges_reset_later, read_edges_shift);
    $display("  wclk edges: enabled %0d for %0d pin writes (%0d with wen_in low), disabled %0d, first reset edge %0d, later reset %0d, shift %0d",
             write_edges_enabled, write_expected, write_edges_idle, write_edges_disabled, write_edges_reset_first,
             write_edges_reset_later, write_edges_shift);
    $display("  macro reads %0d, writes %0d, read and write of one address on one edge %0d", reads_done, writes_done,
             same_address);
    $display("  read data compared in %0d cycles, %0d mismatches; failures %0d", data_compared, data_mismatches,
             failures);
    done = 1'b1;
  end

endmodule
