`timescale 1ns/1ps

module regbus_tb;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) $display("FAIL: %s", message);
    end
  endtask

  // clocks and resets
  logic clk_cpu = 1'b0, clk_core = 1'b0, clk_sdram = 1'b0;
  logic rst_cpu = 1'b1;

  always #10    clk_cpu   = !clk_cpu;
  always #5.555 clk_core  = !clk_core;
  always #4     clk_sdram = !clk_sdram;

  longint cycle = 0;

  always @(posedge clk_cpu) cycle <= cycle + 1;

  // bits of domain_in_reset: 0 link, 1 core, 2 sdram, 3 usb
  logic [3:0] in_reset = '0;

  // register bus
  logic        host_req_valid = 1'b0, host_req_ready;
  logic        host_rsp_valid;
  logic [7:0]  host_rsp_status, host_rsp_tag;
  logic [31:0] host_rsp_rdata;

  logic        ctrl_req_ready, ctrl_rsp_valid;
  logic [7:0]  ctrl_rsp_status, ctrl_rsp_tag;
  logic [31:0] ctrl_rsp_rdata;

  logic        cpu_reg_req, cpu_reg_write;
  logic [15:0] cpu_reg_addr;
  logic [31:0] cpu_reg_wdata;
  logic [3:0]  soft_reset;

  logic        core_reg_req, core_reg_write, sdram_reg_req, sdram_reg_write;
  logic [15:0] core_reg_addr, sdram_reg_addr;
  logic [31:0] core_reg_wdata, sdram_reg_wdata;

  regbus u_regbus (
    .clk_cpu, .rst_cpu,
    .host_req_valid, .host_req_ready, .host_req_write(1'b0), .host_req_addr(16'h0010), .host_req_wdata(32'd0),
    .host_req_tag(8'd0), .host_rsp_valid, .host_rsp_ready(1'b1), .host_rsp_status, .host_rsp_rdata, .host_rsp_tag,
    .ctrl_req_valid(1'b0), .ctrl_req_ready, .ctrl_req_write(1'b0), .ctrl_req_addr(16'd0), .ctrl_req_wdata(32'd0),
    .ctrl_req_tag(8'd0), .ctrl_rsp_valid, .ctrl_rsp_ready(1'b1), .ctrl_rsp_status, .ctrl_rsp_rdata, .ctrl_rsp_tag,
    .cpu_reg_req, .cpu_reg_write, .cpu_reg_addr, .cpu_reg_wdata, .cpu_reg_ack(1'b0), .cpu_reg_err(1'b0),
    .cpu_reg_rdata(32'd0),
    .clock_status(4'hF), .domain_in_reset(in_reset), .soft_reset,
    .clk_core, .rst_core(in_reset[1]),
    .core_reg_req, .core_reg_write, .core_reg_addr, .core_reg_wdata,
    .core_reg_ack(1'b0), .core_reg_err(1'b0), .core_reg_rdata(32'd0),
    .clk_sdram, .rst_sdram(1'b0),
    .sdram_reg_req, .sdram_reg_write, .sdram_reg_addr, .sdram_reg_wdata,
    .sdram_reg_ack(1'b0), .sdram_reg_err(1'b0), .sdram_reg_rdata(32'd0)
  );

  // RESET_STATUS read back to back, each answer paired with the cycle its
  // request was taken in
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET  = 10;

  longint taken [$];
  longint rise_at, release_at;
  int     skews [2];
  bit     both_seen;
  logic [3:0] last_status;
  int     reads = 0;
  bit [LAST_OFFSET-FIRST_OFFSET:0] rise_offsets, release_offsets;

  always @(posedge clk_cpu) begin
    if (host_req_valid && host_req_ready) taken.push_back(cycle);
    if (host_rsp_valid) begin
      longint at;
      at = taken.size() != 0 ? taken.pop_front() : -1;
      reads++;
      check(host_rsp_status == 8'd0 && host_rsp_rdata[31:4] == '0,
            $sformatf("RESET_STATUS answer status %0d, data %08h", host_rsp_status, host_rsp_rdata));
      check(!(host_rsp_rdata[1] && !host_rsp_rdata[0]),
            $sformatf("RESET_STATUS %01h taken in cycle %0d, %0d after the core bit rose and %0d after the release began, skews %0d and %0d",
                      host_rsp_rdata[3:0], at, at - rise_at, at - release_at, skews[0], skews[1]));
      if (host_rsp_rdata[1:0] == 2'b11) both_seen = 1'b1;
      last_status = host_rsp_rdata[3:0];
      if (at - rise_at >= FIRST_OFFSET && at - rise_at <= LAST_OFFSET) rise_offsets[at - rise_at - FIRST_OFFSET] = 1'b1;
      if (at - release_at >= FIRST_OFFSET && at - release_at <= LAST_OFFSET)
        release_offsets[at - release_at - FIRST_OFFSET] = 1'b1;
    end
  end

  // the core bit rises rise_skew cycles before the link bit. At the release
  // the link bit falls first for a negative release_skew, the core bit first
  // for a positive one. Each pair runs at the three phases of the read, which
  // takes three cycles.
  task automatic skewed_reset(input int rise_skew, input int release_skew);
    skews           = '{rise_skew, release_skew};
    rise_offsets    = '0;
    release_offsets = '0;
    for (int phase = 0; phase < 3; phase++) begin
      both_seen = 1'b0;
      do @(negedge clk_cpu); while (!host_req_ready);
      repeat (phase) @(negedge clk_cpu);
      rise_at    = cycle;
      release_at = cycle + 1000;
      in_reset[1] = 1'b1;
      repeat (rise_skew) @(negedge clk_cpu);
      in_reset[0] = 1'b1;
      repeat (12) @(negedge clk_cpu);

      release_at = cycle;
      if (release_skew < 0) begin
        in_reset[0] = 1'b0;
        repeat (-release_skew) @(negedge clk_cpu);
        in_reset[1] = 1'b0;
      end else begin
        in_reset[1] = 1'b0;
        repeat (release_skew) @(negedge clk_cpu);
        in_reset[0] = 1'b0;
      end
      repeat (16) @(negedge clk_cpu);
      check(both_seen && last_status == 4'h0,
            $sformatf("RESET_STATUS showed both in reset %0d and ends at %01h, skews %0d and %0d", both_seen,
                      last_status, rise_skew, release_skew));
    end
    check(&rise_offsets && &release_offsets,
          $sformatf("RESET_STATUS read at every offset, skews %0d and %0d: %b %b", rise_skew, release_skew,
                    rise_offsets, release_offsets));
  endtask

  initial begin
    rise_at    = -1000;
    release_at = -1000;
    repeat (4) @(negedge clk_cpu);
    rst_cpu = 1'b0;
    repeat (4) @(negedge clk_cpu);
    host_req_valid = 1'b1;
    repeat (8) @(negedge clk_cpu);

    for (int rise_skew = 0; rise_skew <= 3; rise_skew++)
      for (int release_skew = -3; release_skew <= 3; release_skew++)
        skewed_reset(rise_skew, release_skew);

    host_req_valid = 1'b0;
    repeat (8) @(negedge clk_cpu);
    check(taken.size() == 0, "every RESET_STATUS read answered");
    $display("regbus_tb: %0d RESET_STATUS reads, %0d checks, %0d failures", reads, checks, failures);
    if (failures == 0) $display("PASS regbus_tb");
    else               $display("FAIL regbus_tb");
    $finish;
  end

endmodule
