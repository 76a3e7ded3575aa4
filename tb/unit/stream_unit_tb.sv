`timescale 1ns / 1ps

module stream_unit_tb;

  import "DPI-C" function int tb_case_begin(input int index, output int config_bits, output int size,
                                            output int frame_min, output int frame_max, output int line_min,
                                            output int line_max);
  import "DPI-C" function int tb_cycle(output bit valid, output bit [3:0] word, output bit [143:0] symbols,
                                       output bit [19:0] owner, output bit switched, output bit [15:0] restart,
                                       output bit locked, output bit down, output bit [15:0] hold);
  import "DPI-C" function void tb_cap(input int count, input bit [143:0] symbols);
  import "DPI-C" function int tb_reset_due();
  import "DPI-C" function int tb_case_end(input bit [287:0] counters, input int overflow, input int events_ok);

  localparam int UNIT = 5;
  localparam logic [15:0] PAGE = 16'h1000 + 16'(64 * UNIT);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = ~clk;

  logic         tp_valid, tp_switch, tp_locked, tp_down;
  logic [3:0]   tp_word;
  logic [143:0] tp_symbols;
  logic [19:0]  tp_owner;
  logic [15:0]  tp_restart, tp_hold;
  logic         reg_req, reg_write, reg_ack, reg_err;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata, reg_rdata;
  logic         stat_snapshot, stat_clear;
  logic         cap_valid, frame_start;
  logic [4:0]   cap_count;
  logic [143:0] cap_symbols;
  logic         ev_crc, ev_framing, ev_frame_time, ev_line_time, ev_line_count, ev_line_length;
  logic         ev_void, ev_void_cause;

  stream_unit #(.UNIT(UNIT)) dut (
    .clk_core       (clk),
    .rst_core       (rst),
    .tp_valid       (tp_valid),
    .tp_word        (tp_word),
    .tp_symbols     (tp_symbols),
    .tp_owner       (tp_owner),
    .tp_epoch       (4'd0),
    .tp_switch      (tp_switch),
    .tp_restart     (tp_restart),
    .tp_locked      (tp_locked),
    .tp_down        (tp_down),
    .tp_hold        (tp_hold),
    .payload_id     (7'h2A),
    .slot_count     (6'd7),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .stat_snapshot  (stat_snapshot),
    .stat_clear     (stat_clear),
    .cap_valid      (cap_valid),
    .cap_count      (cap_count),
    .cap_symbols    (cap_symbols),
    .frame_start    (frame_start),
    .ev_crc         (ev_crc),
    .ev_framing     (ev_framing),
    .ev_frame_time  (ev_frame_time),
    .ev_line_time   (ev_line_time),
    .ev_line_count  (ev_line_count),
    .ev_line_length (ev_line_length),
    .ev_void        (ev_void),
    .ev_void_cause  (ev_void_cause)
  );

  // capture words and event pulses
  int crc_pulses, void_pulses, framing_pulses, frame_time_pulses, line_time_pulses;
  int line_count_pulses, line_length_pulses;
  bit clear_pulses;

  always @(posedge clk) begin
    if (clear_pulses) begin
      {crc_pulses, void_pulses, framing_pulses, frame_time_pulses} <= '0;
      {line_time_pulses, line_count_pulses, line_length_pulses} <= '0;
    end else if (!rst) begin
      if (cap_valid) tb_cap(int'(cap_count), cap_symbols);
      crc_pulses         <= crc_pulses + int'(ev_crc);
      void_pulses        <= void_pulses + int'(ev_void);
      framing_pulses     <= framing_pulses + int'(ev_framing);
      frame_time_pulses  <= frame_time_pulses + int'(ev_frame_time);
      line_time_pulses   <= line_time_pulses + int'(ev_line_time);
      line_count_pulses  <= line_count_pulses + int'(ev_line_count);
      line_length_pulses <= line_length_pulses + int'(ev_line_length);
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 16 && !reg_ack; wait_cycles++) @(negedge clk);
    if (!reg_ack) $fatal(1, "no answer at %h", address);
    rdata = reg_rdata;
    err   = reg_err;
  endtask

  task automatic write_register(input logic [5:0] offset, input int value);
    logic [31:0] ignored;
    logic        err;
    access(1'b1, PAGE + 16'(offset), value, ignored, err);
    if (err) $fatal(1, "write error at offset %h", offset);
  endtask

  task automatic read_register(input logic [5:0] offset, output logic [31:0] value);
    logic err;
    access(1'b0, PAGE + 16'(offset), 32'd0, value, err);
    if (err) $fatal(1, "read error at offset %h", offset);
  endtask

  int passed, failed;

  task automatic configure(input int config_bits, input int size, input int frame_min, input int frame_max,
                           input int line_min, input int line_max);
    write_register(6'h00, config_bits);
    write_register(6'h04, size);
    write_register(6'h08, frame_min);
    write_register(6'h0C, frame_max);
    write_register(6'h10, line_min);
    write_register(6'h14, line_max);
  endtask

  initial begin
    int config_bits, size, frame_min, frame_max, line_min, line_max;
    bit          valid, switched, locked, down;
    bit [3:0]    word;
    bit [143:0]  symbols;
    bit [19:0]   owner;
    bit [15:0]   restart, hold;
    logic [31:0] value, status;
    logic        err;
    bit [287:0]  counters;
    int          events_ok;

    {tp_valid, tp_switch, tp_locked, tp_down} = '0;
    {tp_word, tp_symbols, tp_owner, tp_restart, tp_hold} = '0;
    {reg_req, reg_write, reg_addr, reg_wdata, stat_snapshot, stat_clear} = '0;
    passed = 0;
    failed = 0;

    for (int index = 0; tb_case_begin(index, config_bits, size, frame_min, frame_max, line_min, line_max) != 0;
         index++) begin
      rst = 1'b1;
      {tp_valid, tp_locked, tp_down, tp_switch} = '0;
      repeat (4) @(negedge clk);
      clear_pulses = 1'b1;
      @(negedge clk);
      clear_pulses = 1'b0;
      rst = 1'b0;

      // an address outside the registers of the page, then the configuration
      access(1'b0, PAGE + 16'h0002, 32'd0, value, err);
      if (!err) $fatal(1, "an unaligned address was answered without error");
      configure(config_bits, size, frame_min, frame_max, line_min, line_max);
      read_register(6'h04, value);
      if (value != size) $fatal(1, "STREAM_SIZE reads %h", value);

      // traffic
      forever begin
        int more;
        @(negedge clk);
        more = tb_cycle(valid, word, symbols, owner, switched, restart, locked, down, hold);
        tp_valid   = valid;
        tp_word    = word;
        tp_symbols = symbols;
        tp_owner   = owner;
        tp_switch  = switched;
        tp_restart = restart;
        tp_locked  = locked;
        tp_down    = down;
        tp_hold    = hold;
        if (more == 0) break;

        // reset in mid-traffic, the first access in the cycle after it ends
        if (tb_reset_due() != 0) begin
          tp_valid = 1'b0;
          rst      = 1'b1;
          @(negedge clk);
          @(negedge clk);
          rst       = 1'b0;
          reg_req   = 1'b1;
          reg_write = 1'b1;
          reg_addr  = PAGE;
          reg_wdata = config_bits;
          @(negedge clk);
          reg_req = 1'b0;
          for (int wait_cycles = 0; wait_cycles < 16 && !reg_ack; wait_cycles++) @(negedge clk);
          if (!reg_ack) $fatal(1, "no answer in the first cycle after reset");
          configure(config_bits, size, frame_min, frame_max, line_min, line_max);
          clear_pulses = 1'b1;
          @(negedge clk);
          clear_pulses = 1'b0;
        end
      end
      tp_valid = 1'b0;
      tp_down  = 1'b0;
      repeat (3000) @(negedge clk);

      // counters through their snapshot
      stat_snapshot = 1'b1;
      @(negedge clk);
      stat_snapshot = 1'b0;
      for (int i = 0; i < 9; i++) begin
        read_register(6'(6'h1C + 4 * i), value);
        counters[32*i +: 32] = value;
      end
      read_register(6'h18, status);
      if (status[21:16] != 6'd7 || status[14:8] != 7'h2A) $fatal(1, "STREAM_STATUS reads %h", status);
      events_ok = int'(crc_pulses == int'(counters[32*1 +: 32]) && void_pulses == int'(counters[32*2 +: 32])
                       && (framing_pulses != 0) == (counters[32*5 +: 32] != 0)
                       && framing_pulses <= int'(counters[32*5 +: 32])
                       && (line_length_pulses != 0) == (counters[32*3 +: 32] != 0)
                       && line_length_pulses <= int'(counters[32*3 +: 32])
                       && line_count_pulses == int'(counters[32*4 +: 32])
                       && frame_time_pulses == int'(counters[32*6 +: 32])
                       && line_time_pulses == int'(counters[32*7 +: 32]));
      if (tb_case_end(counters, int'(status[1]), events_ok) != 0) passed++;
      else failed++;

      // a clear leaves zero in every counter
      stat_clear = 1'b1;
      @(negedge clk);
      stat_clear    = 1'b0;
      stat_snapshot = 1'b1;
      @(negedge clk);
      stat_snapshot = 1'b0;
      for (int i = 0; i < 9; i++) begin
        read_register(6'(6'h1C + 4 * i), value);
        if (value != 32'd0) begin
          $display("  counter %0d reads %0d after a clear", i, value);
          failed++;
        end
      end
    end
    $display("stream unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "stream unit testbench failed");
    $finish;
  end

endmodule
