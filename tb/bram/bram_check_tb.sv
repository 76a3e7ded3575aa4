`timescale 1ns/1ps

module bram_check_tb;

  logic        clk = 1'b0;
  logic        cpu_enable = 1'b0;
  logic [3:0]  cpu_write = '0;
  logic [12:0] cpu_address = '0;
  logic [31:0] cpu_wdata = '0;
  logic        box_write = 1'b0;
  logic [10:0] box_write_address = '0, box_read_address = '0;
  logic [7:0]  box_write_data = '0;
  logic        pair_write = 1'b0;
  logic [9:0]  pair_address_a = '0, pair_address_b = '0;
  logic [15:0] pair_write_data = '0;
  logic        wide_write = 1'b0;
  logic [8:0]  wide_write_address = '0, wide_read_address = '0;
  logic [31:0] wide_write_data = '0;

  wire [31:0] rtl_instruction, rtl_data, gate_instruction, gate_data;
  wire [7:0]  rtl_box, gate_box;
  wire [15:0] rtl_pair_a, rtl_pair_b, gate_pair_a, gate_pair_b;
  wire [31:0] rtl_wide, gate_wide;

  bram_cases #(.INSTRUCTION_INIT(`INSTRUCTION_INIT), .DATA_INIT(`DATA_INIT)) rtl (
    .clk, .cpu_enable, .cpu_write, .cpu_address, .cpu_wdata,
    .instruction_rdata(rtl_instruction), .data_rdata(rtl_data),
    .box_write, .box_write_address, .box_write_data, .box_read_address, .box_read_data(rtl_box),
    .pair_write, .pair_address_a, .pair_address_b, .pair_write_data,
    .pair_read_a(rtl_pair_a), .pair_read_b(rtl_pair_b),
    .wide_write, .wide_write_address, .wide_write_data, .wide_read_address, .wide_read_data(rtl_wide)
  );

  bram_cases_gate gate (
    .clk, .cpu_enable, .cpu_write, .cpu_address, .cpu_wdata,
    .instruction_rdata(gate_instruction), .data_rdata(gate_data),
    .box_write, .box_write_address, .box_write_data, .box_read_address, .box_read_data(gate_box),
    .pair_write, .pair_address_a, .pair_address_b, .pair_write_data,
    .pair_read_a(gate_pair_a), .pair_read_b(gate_pair_b),
    .wide_write, .wide_write_address, .wide_write_data, .wide_read_address, .wide_read_data(gate_wide)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int compared = 0;
  bit check_cpu, check_pair_b, check_rest;

  task automatic compare(input string what, input logic [31:0] expected, input logic [31:0] seen);
    compared++;
    if (expected !== seen) begin
      errors++;
      if (errors <= 10) $display("FAIL %s at %0t: rtl %h, netlist %h", what, $time, expected, seen);
    end
  endtask

  // outputs of the cycle before, after the edge that produced them
  always @(posedge clk) begin
    #1;
    if (check_cpu) begin
      compare("instruction memory", rtl_instruction, gate_instruction);
      compare("data memory", rtl_data, gate_data);
    end
    if (check_rest) begin
      compare("message box", {24'd0, rtl_box}, {24'd0, gate_box});
      compare("dual port a", {16'd0, rtl_pair_a}, {16'd0, gate_pair_a});
      compare("36-bit port", rtl_wide, gate_wide);
    end
    if (check_pair_b) compare("dual port b", {16'd0, rtl_pair_b}, {16'd0, gate_pair_b});
  end

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
    repeat (2) @(negedge clk);

    // contents from synthesis, every word of both control core memories
    for (int a = 0; a < 8192; a++) begin
      cpu_enable = 1'b1;
      cpu_write = '0;
      cpu_address = 13'(a);
      check_cpu = 1'b1;
      @(negedge clk);
    end

    // random traffic on every port
    repeat (cycles) begin
      cpu_enable = $urandom_range(0, 3) != 0;
      cpu_write = $urandom_range(0, 1) ? 4'($urandom) : 4'd0;
      cpu_address = 13'($urandom);
      cpu_wdata = $urandom;
      box_write = $urandom_range(0, 1);
      box_write_address = 11'($urandom_range(0, 63));
      box_write_data = 8'($urandom);
      box_read_address = 11'($urandom_range(0, 63));
      if (box_write && box_read_address == box_write_address) box_read_address = box_read_address + 11'd1;
      pair_write = $urandom_range(0, 1);
      pair_address_a = 10'($urandom_range(0, 127));
      pair_address_b = 10'($urandom_range(0, 127));
      pair_write_data = 16'($urandom);
      wide_write = $urandom_range(0, 1);
      wide_write_address = 9'($urandom_range(0, 63));
      wide_read_address = 9'($urandom_range(0, 63));
      if (wide_write && wide_read_address == wide_write_address) wide_read_address = wide_read_address + 9'd1;
      check_rest = 1'b1;
      check_pair_b = !(pair_write && pair_address_a == pair_address_b);
      @(negedge clk);
    end

    @(negedge clk);
    check_cpu = 1'b0;
    check_rest = 1'b0;
    check_pair_b = 1'b0;
    @(negedge clk);
    if (errors == 0 && compared > 0) $display("PASS bram_check: %0d comparisons", compared);
    else $display("FAIL bram_check: %0d of %0d comparisons differ", errors, compared);
    $finish;
  end

endmodule
