`timescale 1ns/1ps

module cpu_tb;

  string program_name, image_dir;
  int    failures = 0;

  // clocks and resets
  logic clk_cpu = 1'b0, clk_core = 1'b0;
  logic rst_cpu = 1'b1, rst_core = 1'b1;

  always #10    clk_cpu  = !clk_cpu;
  always #5.555 clk_core = !clk_core;

  // register bus
  logic        host_req_valid = 1'b0, host_req_ready, host_req_write = 1'b0;
  logic [15:0] host_req_addr = '0;
  logic [31:0] host_req_wdata = '0;
  logic [7:0]  host_req_tag = '0;
  logic        host_rsp_valid;
  logic [7:0]  host_rsp_status, host_rsp_tag;
  logic [31:0] host_rsp_rdata;

  logic        core_req_valid, core_req_ready, core_req_write, core_rsp_valid, core_rsp_ready;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_wdata, core_rsp_rdata;
  logic [7:0]  core_req_tag, core_rsp_status, core_rsp_tag;

  logic        cpu_reg_req, cpu_reg_write, cpu_reg_ack, cpu_reg_err;
  logic [15:0] cpu_reg_addr;
  logic [31:0] cpu_reg_wdata, cpu_reg_rdata;

  logic        core_reg_req, core_reg_write, core_reg_ack = 1'b0, core_reg_err = 1'b0;
  logic [15:0] core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata = '0;

  logic        sdram_reg_req, sdram_reg_write;
  logic [15:0] sdram_reg_addr;
  logic [31:0] sdram_reg_wdata;
  logic [3:0]  soft_reset;

  regbus u_regbus (
    .clk_cpu, .rst_cpu,
    .host_req_valid, .host_req_ready, .host_req_write, .host_req_addr, .host_req_wdata, .host_req_tag,
    .host_rsp_valid, .host_rsp_ready(1'b1), .host_rsp_status, .host_rsp_rdata, .host_rsp_tag,
    .ctrl_req_valid(core_req_valid), .ctrl_req_ready(core_req_ready), .ctrl_req_write(core_req_write),
    .ctrl_req_addr(core_req_addr), .ctrl_req_wdata(core_req_wdata), .ctrl_req_tag(core_req_tag),
    .ctrl_rsp_valid(core_rsp_valid), .ctrl_rsp_ready(core_rsp_ready), .ctrl_rsp_status(core_rsp_status),
    .ctrl_rsp_rdata(core_rsp_rdata), .ctrl_rsp_tag(core_rsp_tag),
    .cpu_reg_req, .cpu_reg_write, .cpu_reg_addr, .cpu_reg_wdata, .cpu_reg_ack, .cpu_reg_err, .cpu_reg_rdata,
    .clock_status(4'hF), .domain_in_reset({2'b01, rst_core, 1'b0}), .soft_reset,
    .clk_core, .rst_core,
    .core_reg_req, .core_reg_write, .core_reg_addr, .core_reg_wdata,
    .core_reg_ack, .core_reg_err, .core_reg_rdata,
    .clk_sdram(clk_core), .rst_sdram(1'b1),
    .sdram_reg_req, .sdram_reg_write, .sdram_reg_addr, .sdram_reg_wdata,
    .sdram_reg_ack(1'b0), .sdram_reg_err(1'b0), .sdram_reg_rdata(32'd0)
  );

  control_core u_control (
    .clk_cpu, .rst_cpu,
    .reg_req(cpu_reg_req), .reg_write(cpu_reg_write), .reg_addr(cpu_reg_addr), .reg_wdata(cpu_reg_wdata),
    .reg_ack(cpu_reg_ack), .reg_err(cpu_reg_err), .reg_rdata(cpu_reg_rdata),
    .ctrl_req_valid(core_req_valid), .ctrl_req_ready(core_req_ready), .ctrl_req_write(core_req_write),
    .ctrl_req_addr(core_req_addr), .ctrl_req_wdata(core_req_wdata), .ctrl_req_tag(core_req_tag),
    .ctrl_rsp_valid(core_rsp_valid), .ctrl_rsp_ready(core_rsp_ready), .ctrl_rsp_status(core_rsp_status),
    .ctrl_rsp_rdata(core_rsp_rdata), .ctrl_rsp_tag(core_rsp_tag)
  );

  // core domain targets: sideband, message engine, statistics and counters
  logic [31:0] topology [2048];
  logic [12:2] topology_address = '0;
  logic [31:0] up_buffer [16];
  logic [31:0] up_reply [16];
  logic [5:0]  up_address = '0;
  logic [3:0]  up_status = '0;
  logic        hpd = 1'b0;
  int          snapshots = 0;
  int          reply_countdown = -1;
  int          topology_writes = 0;
  byte unsigned posted [$][$];

  function automatic logic [31:0] counter_value(logic [15:0] address);
    return {8'hC0, 8'(snapshots), address};
  endfunction

  function automatic logic counter_address(logic [15:0] a);
    return (a >= 16'h0104 && a <= 16'h0110) || (a >= 16'h0120 && a <= 16'h0130) || (a >= 16'h0204 && a <= 16'h020C)
        || (a >= 16'h0504 && a <= 16'h0524) || (a >= 16'h0604 && a <= 16'h0620) || a == 16'h0644
        || a == 16'h0724 || a == 16'h0728 || a == 16'h080C || a == 16'h0810
        || (a >= 16'h1000 && a < 16'h1400 && a[5:0] >= 6'h1C);
  endfunction

  initial for (int i = 0; i < 2048; i++) topology[i] = 32'hDEADBEEF;

  task automatic target_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                               output logic err, output logic [31:0] rdata);
    err   = 1'b0;
    rdata = '0;
    case (address)
      16'h0210: begin
        rdata = {31'd0, hpd};
        if (write) hpd = wdata[0];
      end
      16'h0624: begin
        if (write && wdata[0]) begin
          byte unsigned chunk [$];
          for (int i = 0; i < int'(wdata[13:8]); i++) chunk.push_back(up_buffer[i / 4][8 * (i % 4) +: 8]);
          posted.push_back(chunk);
          up_status       = 4'b0001;
          reply_countdown = 300;
        end
      end
      16'h0628: rdata = {28'd0, up_status};
      16'h062C: begin
        rdata = {26'd0, up_address};
        if (write) up_address = wdata[5:0];
      end
      16'h0630: begin
        rdata = up_reply[up_address[5:2]];
        if (write) up_buffer[up_address[5:2]] = wdata;
        up_address = up_address + 6'd4;
      end
      16'h0634: begin
        rdata = {19'd0, topology_address, 2'b00};
        if (write) topology_address = wdata[12:2];
      end
      16'h0638: begin
        rdata = topology[topology_address];
        if (write) begin
          topology[topology_address] = wdata;
          topology_writes++;
        end
        topology_address = topology_address + 11'd1;
      end
      16'h0800: if (write && wdata[0]) snapshots++;
      default: begin
        if (counter_address(address) && !write) rdata = counter_value(address);
        else if (!counter_address(address)) err = 1'b1;
      end
    endcase
  endtask

  // core pages through the register bus
  // every access is answered 16 core cycles after its request, the slowest
  // that a register target may be, so the mailbox times are upper figures
  int          target_wait = -1;
  logic        target_err;
  logic [31:0] target_rdata;

  always @(posedge clk_core) begin
    logic        err;
    logic [31:0] rdata;
    core_reg_ack   <= 1'b0;
    core_reg_err   <= 1'b0;
    core_reg_rdata <= '0;

    if (reply_countdown > 0) reply_countdown <= reply_countdown - 1;
    if (reply_countdown == 0) begin
      reply_countdown <= -1;
      up_status[0]    <= 1'b0;
      up_status[1]    <= 1'b1;
    end

    if (core_reg_req) begin
      target_access(core_reg_write, core_reg_addr, core_reg_wdata, err, rdata);
      target_err   <= err;
      target_rdata <= rdata;
      target_wait  <= 15;
    end
    if (target_wait > 0) target_wait <= target_wait - 1;
    if (target_wait == 0) begin
      target_wait    <= -1;
      core_reg_ack   <= 1'b1;
      core_reg_err   <= target_err;
      core_reg_rdata <= target_err ? 32'd0 : target_rdata;
    end
  end

  // host accesses
  // driven and sampled at the falling edge, where the bus is settled
  task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [7:0] status, output logic [31:0] rdata);
    @(negedge clk_cpu);
    host_req_valid = 1'b1;
    host_req_write = write;
    host_req_addr  = address;
    host_req_wdata = wdata;
    host_req_tag   = host_req_tag + 8'd1;
    #1;
    while (!host_req_ready) begin
      @(negedge clk_cpu);
      #1;
    end
    @(negedge clk_cpu);
    host_req_valid = 1'b0;
    while (!host_rsp_valid) @(negedge clk_cpu);
    status = host_rsp_status;
    rdata  = host_rsp_rdata;
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] wdata, input logic [7:0] expect_status = 0);
    /*verilator no_inline_task*/
    logic [7:0]  status;
    logic [31:0] rdata;
    host_access(1'b1, address, wdata, status, rdata);
    if (status !== expect_status) begin
      $display("FAIL: write 0x%04h <= 0x%08h gave status %0d, expected %0d", address, wdata, status, expect_status);
      failures++;
    end
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] rdata, input logic [7:0] expect_status = 0);
    /*verilator no_inline_task*/
    logic [7:0] status;
    host_access(1'b0, address, 32'd0, status, rdata);
    if (status !== expect_status) begin
      $display("FAIL: read 0x%04h gave status %0d, expected %0d", address, status, expect_status);
      failures++;
    end
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    /*verilator no_inline_task*/
    if (got !== expected) begin
      $display("FAIL: %s: 0x%08h, expected 0x%08h", what, got, expected);
      failures++;
    end
  endtask

  // page 0x09
  localparam logic [15:0] CPU_CONTROL        = 16'h0900;
  localparam logic [15:0] CPU_STATUS         = 16'h0904;
  localparam logic [15:0] CPU_PC             = 16'h0908;
  localparam logic [15:0] CPU_FIRMWARE       = 16'h090C;
  localparam logic [15:0] MAILBOX_COMMAND    = 16'h0910;
  localparam logic [15:0] MAILBOX_ARGUMENT   = 16'h0914;
  localparam logic [15:0] MAILBOX_RESULT     = 16'h0918;
  localparam logic [15:0] MAILBOX_STATUS     = 16'h091C;
  localparam logic [15:0] CPU_MEMORY_ADDRESS = 16'h0920;
  localparam logic [15:0] CPU_MEMORY_DATA    = 16'h0924;
  localparam logic [15:0] CPU_BUS_ERRORS     = 16'h0928;

  // firmware load through the page
  logic [31:0] instruction_image [4096];
  logic [31:0] data_image [8192];

  task automatic load_program(input string name);
    /*verilator no_inline_task*/
    logic [31:0] value;
    $readmemh({image_dir, "/", name, "_instruction.hex"}, instruction_image);
    $readmemh({image_dir, "/", name, "_data.hex"}, data_image);

    host_write(CPU_CONTROL, 32'd0);
    host_read(CPU_STATUS, value);
    check("halted", value & 32'd1, 32'd0);

    host_write(CPU_MEMORY_ADDRESS, 32'h00000000);
    for (int i = 0; i < 4096; i++) host_write(CPU_MEMORY_DATA, instruction_image[i]);
    host_write(CPU_MEMORY_ADDRESS, 32'h00010000);
    for (int i = 0; i < 8192; i++) host_write(CPU_MEMORY_DATA, data_image[i]);

    // read back the first instructions and the last data word
    host_write(CPU_MEMORY_ADDRESS, 32'h00000000);
    for (int i = 0; i < 8; i++) begin
      host_read(CPU_MEMORY_DATA, value);
      check("instruction read back", value, instruction_image[i]);
    end
    host_read(CPU_MEMORY_ADDRESS, value);
    check("address advanced", value, 32'h00000020);
    host_write(CPU_MEMORY_ADDRESS, 32'h00017FFC);
    host_read(CPU_MEMORY_DATA, value);
    check("data read back", value, data_image[8191]);
    host_read(CPU_MEMORY_DATA, value, 8'd1);

    host_write(CPU_CONTROL, 32'd1);
    host_read(CPU_STATUS, value);
    check("running", value & 32'd1, 32'd1);

    // the instruction memory is the core's while it runs
    host_write(CPU_MEMORY_ADDRESS, 32'h00000000);
    host_write(CPU_MEMORY_DATA, 32'h00000013, 8'd1);
    host_read(CPU_MEMORY_DATA, value, 8'd1);
  endtask

  task automatic wait_firmware(input logic [31:0] mask, input logic [31:0] match, input int limit, output logic [31:0] value);
    /*verilator no_inline_task*/
    int tries = 0;
    do begin
      host_read(CPU_FIRMWARE, value);
      tries++;
    end while ((value & mask) != match && tries < limit);
  endtask

  // instruction-set self-test
  localparam int LAST_TEST = 161;

  // restarts that meet a bus request of the core still waiting for the bus
  int         cut_requests = 0, cut_responses = 0;
  logic [1:0] master_previous = '0;

  always @(negedge clk_cpu) begin
    if (u_control.core_reset && master_previous == 2'd1) cut_requests++;
    if (u_control.core_reset && master_previous == 2'd2) cut_responses++;
    master_previous = u_control.u_bus_master.state;
  end

  task automatic run_selftest();
    /*verilator no_inline_task*/
    logic [31:0] value, errors;

    load_program("isa_test");

    // host reads of the data memory and the system page run alongside
    for (int tries = 0; tries < 10000; tries++) begin
      logic [31:0] word;
      host_read(CPU_FIRMWARE, value);
      if (value[31:16] == 16'h600D || value[31:16] == 16'hBAD0) break;
      host_write(CPU_MEMORY_ADDRESS, 32'h00010000);
      host_read(CPU_MEMORY_DATA, word);
      check("data word during the self-test", word, data_image[0]);
      host_read(16'h0000, word);
      check("ID during the self-test", word, 32'h4D535442);
    end

    if (value[31:16] == 16'h600D && value[15:0] == 16'(LAST_TEST)) $display("selftest: pass, %0d tests", LAST_TEST);
    else begin
      $display("FAIL: selftest status 0x%08h (0xBAD0nnnn is test nnnn)", value);
      failures++;
    end
    host_read(CPU_BUS_ERRORS, value);
    check("bus errors seen by the page", value, 32'd2);

    // halt and restart
    host_write(CPU_CONTROL, 32'd0);
    host_write(CPU_MEMORY_ADDRESS, 32'h0001000C);
    host_read(CPU_STATUS, value);
    check("halted again", value & 32'd1, 32'd0);
    host_write(CPU_CONTROL, 32'd3);
    repeat (100) @(posedge clk_cpu);
    wait_firmware(32'hFFFF0000, 32'h600D0000, 20000, value);
    check("self-test after restart", value, 32'h600D0000 | LAST_TEST);

    // restarts in mid-traffic, stepped across the first register bus accesses
    for (int k = 0; k < 40; k++) begin
      host_write(CPU_CONTROL, 32'd3);
      @(posedge clk_cpu iff core_req_valid);
      repeat (k) @(posedge clk_cpu);
      host_write(CPU_CONTROL, 32'd3);
      repeat (100) @(posedge clk_cpu);
      wait_firmware(32'hFFFF0000, 32'h600D0000, 20000, value);
      check($sformatf("self-test after a restart %0d cycles into bus traffic", k), value, 32'h600D0000 | LAST_TEST);
    end
    if (cut_requests == 0) begin
      $display("FAIL: no restart met a waiting bus request");
      failures++;
    end

    // a program that restarts its own core through the bus, so the answer to
    // its write arrives after the restart: lui x1, 0x31; addi x2, x0, 3;
    // sw x2, -0x700(x1); jal x0, 0
    host_write(CPU_CONTROL, 32'd0);
    host_read(CPU_BUS_ERRORS, errors);
    host_write(CPU_MEMORY_ADDRESS, 32'h00000000);
    host_write(CPU_MEMORY_DATA, 32'h000310B7);
    host_write(CPU_MEMORY_DATA, 32'h00300113);
    host_write(CPU_MEMORY_DATA, 32'h9020A023);
    host_write(CPU_MEMORY_DATA, 32'h0000006F);
    host_write(CPU_CONTROL, 32'd1);
    repeat (2000) @(posedge clk_cpu);
    host_write(CPU_CONTROL, 32'd0);
    if (cut_responses == 0) begin
      $display("FAIL: no restart left a bus answer outstanding");
      failures++;
    end
    host_read(16'h0000, value);
    check("ID after self-restarts", value, 32'h4D535442);
    host_read(CPU_BUS_ERRORS, value);
    check("no bus errors from self-restarts", value, errors);
  endtask

  // firmware
  localparam int NODE_COUNT = 5;
  localparam int EDID_COUNT = 2;

  typedef struct {
    byte unsigned kind, ports, revision, edid, parent, port, plugged, sdp;
    int           pbn;
  } node_t;

  node_t       nodes [NODE_COUNT];
  byte unsigned description [$];

  function automatic byte unsigned guid_byte(int n, int i);
    return 8'(16 * n + i + 1);
  endfunction

  function automatic byte unsigned dpcd_byte(int n, int i);
    return 8'(n * 7 + i * 3 + 5);
  endfunction

  function automatic byte unsigned edid_byte(int e, int i);
    return 8'((e + 1) * 31 + i);
  endfunction

  function automatic logic [3:0] crc4(byte unsigned bytes [$], int nibbles);
    logic [3:0] crc = 4'd0;
    for (int i = 0; i < nibbles; i++) begin
      logic [3:0] nibble = (i % 2) ? bytes[i / 2][3:0] : bytes[i / 2][7:4];
      for (int b = 3; b >= 0; b--) crc = {crc[2:0], 1'b0} ^ ((crc[3] ^ nibble[b]) ? 4'b0011 : 4'b0000);
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8(byte unsigned bytes [$], int first, int count);
    logic [7:0] crc = 8'd0;
    for (int i = first; i < first + count; i++) begin
      for (int b = 7; b >= 0; b--) crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bytes[i][b]) ? 8'hD5 : 8'h00);
    end
    return crc;
  endfunction

  // description bytes of a node list and its EDIDs, in the manual's layout
  function automatic void encode_nodes(input node_t list [$], input int edids, output byte unsigned bytes [$]);
    int length = 16 + list.size() * 96 + edids * 256;
    bytes = '{8'h54, 8'h4F, 8'h50, 8'h4F, 8'd1, 8'(list.size()), 8'(edids), 8'd0};
    for (int i = 0; i < 4; i++) bytes.push_back(8'(length >> (8 * i)));
    for (int i = 0; i < 4; i++) bytes.push_back(8'd0);
    foreach (list[n]) begin
      bytes.push_back(list[n].kind);
      bytes.push_back(list[n].ports);
      bytes.push_back(list[n].revision);
      bytes.push_back(list[n].edid);
      for (int i = 0; i < 16; i++) bytes.push_back(guid_byte(n, i));
      bytes.push_back(8'(list[n].pbn));
      bytes.push_back(8'(list[n].pbn >> 8));
      bytes.push_back(list[n].sdp);
      bytes.push_back(list[n].parent);
      bytes.push_back(list[n].port);
      bytes.push_back(list[n].plugged);
      for (int i = 26; i < 32; i++) bytes.push_back(8'd0);
    end
    foreach (list[n]) for (int i = 0; i < 64; i++) bytes.push_back(dpcd_byte(n, i));
    for (int e = 0; e < edids; e++) for (int i = 0; i < 256; i++) bytes.push_back(edid_byte(e, i));
  endfunction

  task automatic define_topology();
    /*verilator no_inline_task*/
    nodes[0] = '{kind: 2, ports: 4, revision: 8'h12, edid: 8'hFF, parent: 8'hFF, port: 0, plugged: 1, sdp: 8'h11, pbn: 2560};
    nodes[1] = '{kind: 3, ports: 0, revision: 8'h12, edid: 0,     parent: 0,     port: 1, plugged: 1, sdp: 8'h11, pbn: 1000};
    nodes[2] = '{kind: 2, ports: 3, revision: 8'h14, edid: 8'hFF, parent: 0,     port: 2, plugged: 1, sdp: 8'h22, pbn: 1500};
    nodes[3] = '{kind: 3, ports: 0, revision: 8'h12, edid: 1,     parent: 2,     port: 1, plugged: 0, sdp: 8'h11, pbn: 800};
    nodes[4] = '{kind: 3, ports: 0, revision: 8'h12, edid: 8'hFF, parent: 2,     port: 2, plugged: 1, sdp: 8'h11, pbn: 700};

    begin
      node_t list [$];
      foreach (nodes[n]) list.push_back(nodes[n]);
      encode_nodes(list, EDID_COUNT, description);
    end
  endtask

  task automatic write_description(input logic corrupt);
    /*verilator no_inline_task*/
    host_write(CPU_MEMORY_ADDRESS, 32'h00014000);
    for (int i = 0; i < description.size(); i += 4) begin
      logic [31:0] word = {description[i + 3], description[i + 2], description[i + 1], description[i]};
      if (corrupt && i == 0) word ^= 32'h1;
      host_write(CPU_MEMORY_DATA, word);
    end
  endtask

  // port byte pair of a branch, as the topology tables define it
  function automatic logic [15:0] port_pair(int parent, int p);
    if (nodes[parent].kind != 2 || p >= nodes[parent].ports) return 16'hFF00;
    if (p == 0) return {8'hFF, 8'h80 | 8'h40 | ((parent == 0 ? 8'd1 : 8'd2) << 3) | 8'h04 | 8'h02};
    for (int n = 1; n < NODE_COUNT; n++) begin
      if (nodes[n].parent == parent && nodes[n].port == p && nodes[n].plugged)
        return nodes[n].kind == 2 ? {8'(n), 8'h80 | 8'h10 | 8'h04 | 8'h02} : {8'(n), 8'h80 | 8'h18 | 8'h02};
    end
    return 16'hFF80;
  endfunction

  function automatic byte unsigned record_byte(int n, int i);
    if (n >= NODE_COUNT) return 8'd0;
    if (i == 0) return nodes[n].kind;
    if (i == 1) return nodes[n].ports;
    if (i == 2) return nodes[n].revision;
    if (i == 3) return nodes[n].edid;
    if (i >= 4 && i < 20) return guid_byte(n, i - 4);
    if (i == 20) return 8'(nodes[n].pbn >> 8);
    if (i == 21) return 8'(nodes[n].pbn);
    if (i == 22) return nodes[n].sdp;
    if (i >= 32 && i < 62) begin
      logic [15:0] pair = port_pair(n, (i - 32) / 2);
      return i % 2 ? pair[15:8] : pair[7:0];
    end
    return 8'd0;
  endfunction

  function automatic byte unsigned topology_byte(int address);
    return topology[address / 4][8 * (address % 4) +: 8];
  endfunction

  task automatic check_topology();
    /*verilator no_inline_task*/
    int wrong = 0;
    for (int n = 0; n < 32; n++)
      for (int i = 0; i < 64; i++)
        if (topology_byte(64 * n + i) !== record_byte(n, i)) begin
          if (wrong < 4) $display("FAIL: record %0d byte %0d is 0x%02h, expected 0x%02h", n, i, topology_byte(64 * n + i), record_byte(n, i));
          wrong++;
        end
    for (int n = 0; n < 32; n++)
      for (int i = 0; i < 64; i++)
        if (topology_byte(16'h0800 + 64 * n + i) !== (n < NODE_COUNT ? dpcd_byte(n, i) : 8'd0)) wrong++;
    for (int e = 0; e < EDID_COUNT; e++)
      for (int i = 0; i < 256; i++)
        if (topology_byte(16'h1000 + 256 * e + i) !== edid_byte(e, i)) wrong++;
    if (wrong != 0) begin
      $display("FAIL: %0d topology memory bytes differ", wrong);
      failures++;
    end
  endtask

  // one posted chunk against the expected notify
  task automatic check_notify(input byte unsigned id, input int node, input byte unsigned seqno);
    /*verilator no_inline_task*/
    byte unsigned chunk [$];
    int parent = nodes[node].parent;
    int body = (id == 8'h02) ? 19 : 20;
    logic [15:0] pair = port_pair(parent, nodes[node].port);

    if (posted.size() == 0) begin
      $display("FAIL: no up request posted for 0x%02h", id);
      failures++;
      return;
    end
    chunk = posted.pop_front();

    // node 2 hangs off port 2 of node 0, so its requests have LCT 2
    check("chunk length", chunk.size(), 4 + body + 1);
    check("LCT and LCR", chunk[0], parent == 0 ? 8'h10 : 8'h21);
    if (parent != 0) check("RAD", chunk[1], {4'(nodes[parent].port), 4'd0});
    check("body length", chunk[2], body + 1);
    check("SOMT, EOMT, seqno", chunk[3][7:4], {2'b11, 1'b0, seqno[0]});
    check("header CRC-4", chunk[3][3:0], crc4(chunk, 7));
    check("request ID", chunk[4], id);
    check("port", chunk[5], {4'(nodes[node].port), 4'd0});
    for (int i = 0; i < 16; i++) check("GUID", chunk[6 + i], guid_byte(node, i));
    if (id == 8'h02) check("plug status", chunk[22], (pair[1] ? 8'h20 : 8'h00) | (pair[2] ? 8'h10 : 8'h00) | 8'(pair[5:3]));
    else check("available PBN", {chunk[22], chunk[23]}, nodes[node].plugged ? 16'(nodes[node].pbn) : 16'd0);
    check("body CRC-8", chunk[4 + body], crc8(chunk, 4, body));
  endtask

  // mailbox latency from the ring to done, per command (7 for any other)
  int   mailbox_cycles = 0, mailbox_accesses = 0, mailbox_bus_cycles = 0;
  int   worst_cycles [8] = '{default: 0}, worst_accesses [8] = '{default: 0}, worst_bus_cycles [8] = '{default: 0};
  logic mailbox_was_busy = 1'b0;
  int   access_cycles = 0, longest_access = 0, grant_cycles = 0, longest_grant = 0;

  always @(posedge clk_cpu) begin
    if (u_control.u_page.busy) begin
      mailbox_cycles++;
      if (core_req_valid && core_req_ready) mailbox_accesses++;
      if (u_control.u_bus_master.state != 2'd0) mailbox_bus_cycles++;
    end else if (mailbox_was_busy) begin
      int slot;
      slot = u_control.u_page.command < 7 ? int'(u_control.u_page.command) : 7;
      if (mailbox_cycles > worst_cycles[slot]) begin
        worst_cycles[slot]     = mailbox_cycles;
        worst_accesses[slot]   = mailbox_accesses;
        worst_bus_cycles[slot] = mailbox_bus_cycles;
      end
      mailbox_cycles     = 0;
      mailbox_accesses   = 0;
      mailbox_bus_cycles = 0;
    end
    mailbox_was_busy = u_control.u_page.busy;

    if (u_control.u_bus_master.state != 2'd0) access_cycles++;
    else begin
      if (access_cycles > longest_access) longest_access = access_cycles;
      access_cycles = 0;
    end
    if (u_control.u_bus_master.state == 2'd1) grant_cycles++;
    else begin
      if (grant_cycles > longest_grant) longest_grant = grant_cycles;
      grant_cycles = 0;
    end
  end

  task automatic mailbox(input logic [31:0] command, input logic [31:0] argument, output logic [31:0] result);
    /*verilator no_inline_task*/
    logic [31:0] value;
    realtime start;
    host_write(MAILBOX_COMMAND, command);
    host_write(MAILBOX_ARGUMENT, argument);
    host_write(MAILBOX_STATUS, 32'd1);
    start = $realtime;

    // a core page read between polls, so the core's accesses wait behind the host's
    do begin
      host_read(16'h0104, value);
      host_read(MAILBOX_STATUS, value);
    end while (value[1:0] != 2'b10 && $realtime - start < 10ms);
    if (value[1:0] != 2'b10) begin
      $display("FAIL: command 0x%02h not done, MAILBOX_STATUS 0x%08h", command, value);
      failures++;
    end
    host_read(MAILBOX_RESULT, result);
  endtask

  task automatic run_firmware();
    /*verilator no_inline_task*/
    logic [31:0] value, result;
    int          writes;

    check("CRC-4 check value", 32'(crc4('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}, 18)), 32'hE);
    check("CRC-8 check value", 32'(crc8('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}, 0, 9)), 32'hBC);

    load_program("firmware");
    wait_firmware(32'h00000100, 32'h00000100, 20000, value);
    check("firmware ready", value, 32'h00000101);

    mailbox(32'h00, 32'd0, result);
    check("ping", result, 32'd1);
    mailbox(32'h77, 32'd0, result);
    check("unknown command", result, 32'hFFFFFFFF);
    mailbox(32'h02, 32'd3, result);
    check("plug before a topology", result, 32'd5);

    // a bad description is refused before anything is written
    define_topology();
    write_description(1'b1);
    writes = topology_writes;
    mailbox(32'h01, 32'd0, result);
    check("bad magic", result, 32'd1);
    check("no topology writes", topology_writes, writes);

    write_description(1'b0);
    host_write(MAILBOX_COMMAND, 32'h01);
    host_write(MAILBOX_STATUS, 32'd1);
    host_write(MAILBOX_STATUS, 32'd1, 8'd1);
    host_write(MAILBOX_COMMAND, 32'h04, 8'd1);
    do host_read(MAILBOX_STATUS, value); while (value[1:0] != 2'b10);
    host_read(MAILBOX_RESULT, result);
    check("load topology", result, 32'd0);
    check_topology();
    check("HPD", {31'd0, hpd}, 32'd1);
    host_read(CPU_FIRMWARE, value);
    check("firmware status", value, 32'h00000701);

    // plug and unplug of node 3
    nodes[3].plugged = 1;
    mailbox(32'h02, 32'd3, result);
    check("plug", result, 32'd0);
    check_notify(8'h02, 3, 0);
    check_notify(8'h13, 3, 1);
    check_topology();

    nodes[3].plugged = 0;
    mailbox(32'h03, 32'd3, result);
    check("unplug", result, 32'd0);
    check_notify(8'h02, 3, 0);
    check_notify(8'h13, 3, 1);
    check_topology();
    check("nothing else posted", posted.size(), 0);
    mailbox(32'h03, 32'd9, result);
    check("unplug of a node not described", result, 32'd6);

    // statistics copy
    mailbox(32'h04, 32'd0, result);
    check("snapshot words", result, 32'd178);
    check("snapshots taken", snapshots, 1);
    begin
      logic [15:0] order [$];
      for (int a = 16'h0104; a <= 16'h0110; a += 4) order.push_back(16'(a));
      for (int a = 16'h0120; a <= 16'h0130; a += 4) order.push_back(16'(a));
      for (int a = 16'h0204; a <= 16'h020C; a += 4) order.push_back(16'(a));
      for (int a = 16'h0504; a <= 16'h0524; a += 4) order.push_back(16'(a));
      for (int a = 16'h0604; a <= 16'h0620; a += 4) order.push_back(16'(a));
      order.push_back(16'h0644);
      order.push_back(16'h0724);
      order.push_back(16'h0728);
      order.push_back(16'h080C);
      order.push_back(16'h0810);
      for (int u = 0; u < 16; u++) for (int o = 16'h1C; o <= 16'h3C; o += 4) order.push_back(16'(16'h1000 + 16'h40 * u + o));

      host_write(CPU_MEMORY_ADDRESS, 32'h00016000);
      host_read(CPU_MEMORY_DATA, value);
      check("snapshot sequence", value, 32'd1);
      host_write(CPU_MEMORY_ADDRESS, 32'h0001600C);
      host_read(CPU_MEMORY_DATA, value);
      check("snapshot count", value, 32'(order.size()));
      host_read(CPU_MEMORY_DATA, value);
      check("snapshot failures", value, 32'd0);
      host_write(CPU_MEMORY_ADDRESS, 32'h00016020);
      foreach (order[i]) begin
        host_read(CPU_MEMORY_DATA, value);
        check($sformatf("counter 0x%04h", order[i]), value, {8'hC0, 8'd1, order[i]});
      end
    end

    // periodic snapshots from the timer
    mailbox(32'h06, 32'd200, result);
    check("snapshot period", result, 32'd0);
    #1ms;
    mailbox(32'h06, 32'd0, result);
    if (snapshots < 5 || snapshots > 7) begin
      $display("FAIL: %0d snapshots after 1 ms at a 200 us period", snapshots - 1);
      failures++;
    end
    writes = snapshots;
    #500us;
    check("period stopped", snapshots, writes);

    // commands that land in back-to-back snapshots
    mailbox(32'h06, 32'd1, result);
    for (int i = 0; i < 4; i++) begin
      #(37us * i);
      mailbox(32'h00, 32'd0, result);
      check("ping during snapshots", result, 32'd1);
      mailbox(32'h04, 32'd0, result);
      check("snapshot during snapshots", result, 32'd178);
      mailbox(32'h05, 32'd1, result);
      check("HPD during snapshots", result, 32'd0);
      mailbox(32'h06, 32'd1, result);
      check("period during snapshots", result, 32'd0);
    end
    mailbox(32'h06, 32'd0, result);
    writes = snapshots;
    #500us;
    check("short period stopped", snapshots, writes);

    mailbox(32'h05, 32'd0, result);
    check("HPD low", {31'd0, hpd}, 32'd0);

    load_largest_topology();
    report_mailbox();
  endtask

  // 32 nodes and 16 EDIDs, the most that LOAD_TOPOLOGY can be given, and
  // every branch has 15 ports. Nodes 1 to 14 form a chain of branches on port 1
  // down to the deepest one allowed, 14 links below node 0. Nodes 16 to 29 sit
  // on port 2 of nodes 0 to 13, nodes 30 and 31 on port 3 of nodes 0 and 1,
  // and node 15 where the case puts it.
  task automatic write_largest_topology(input byte unsigned kind, input byte unsigned parent, input byte unsigned port);
    /*verilator no_inline_task*/
    node_t list [$];
    for (int n = 0; n < 32; n++) begin
      node_t node = '{kind: 2, ports: 15, revision: 8'h14, edid: 8'hFF, parent: 8'hFF, port: 0, plugged: 1, sdp: 8'h11,
                      pbn: 1000};
      if (n == 15) begin
        node.kind   = kind;
        node.ports  = kind == 8'd3 ? 8'd0 : 8'd15;
        node.parent = parent;
        node.port   = port;
      end else if (n > 0) begin
        node.parent = n < 15 ? 8'(n - 1) : n < 30 ? 8'(n - 16) : 8'(n - 30);
        node.port   = n < 15 ? 8'd1 : n < 30 ? 8'd2 : 8'd3;
      end
      list.push_back(node);
    end
    encode_nodes(list, 16, description);
    write_description(1'b0);
  endtask

  task automatic load_largest_topology();
    /*verilator no_inline_task*/
    logic [31:0] result;
    int writes;

    // one more branch at the bottom of the chain cannot be addressed
    write_largest_topology(8'd2, 8'd14, 8'd1);
    writes = topology_writes;
    mailbox(32'h01, 32'd0, result);
    check("branch 15 links below node 0", result, 32'd3);
    check("no topology writes after the refusal", topology_writes, writes);

    // 32 branches
    write_largest_topology(8'd2, 8'd2, 8'd3);
    writes = topology_writes;
    mailbox(32'h01, 32'd0, result);
    check("load of the largest topology", result, 32'd0);
    check("topology words written", topology_writes - writes, 32'd2048);
    check("port 1 of the deepest branch", {topology_byte(64 * 14 + 35), topology_byte(64 * 14 + 34)}, 16'hFF80);

    // a sink below the deepest branch, whose plug sends the longest legal header (LCT 15)
    write_largest_topology(8'd3, 8'd14, 8'd1);
    writes = topology_writes;
    mailbox(32'h01, 32'd0, result);
    check("sink 15 links below node 0", result, 32'd0);
    check("topology words written", topology_writes - writes, 32'd2048);
    check("port 1 of the deepest branch", {topology_byte(64 * 14 + 35), topology_byte(64 * 14 + 34)}, 16'h0F9A);

    mailbox(32'h03, 32'd15, result);
    check("unplug of the deepest sink", result, 32'd0);
    mailbox(32'h02, 32'd15, result);
    check("plug of the deepest sink", result, 32'd0);
    check("chunks posted", posted.size(), 4);
    check("LCT and LCR of the deepest branch", posted[0][0], 8'hFE);
    posted.delete();
  endtask

  // each command against the manual's time from the ring to done
  task automatic report_mailbox();
    /*verilator no_inline_task*/
    string names [8] = '{"PING", "LOAD_TOPOLOGY", "PLUG", "UNPLUG", "SNAPSHOT", "SET_HPD", "SNAPSHOT_PERIOD", "other"};
    real   bound_us [8] = '{310.0, 4850.0, 640.0, 640.0, 610.0, 310.0, 310.0, 310.0};

    // the source here answers each of the two up requests 300 core cycles after its post
    bound_us[2] += 2 * 300 / 90.0;
    bound_us[3] += 2 * 300 / 90.0;
    foreach (names[i]) begin
      $display("cpu_tb mailbox: %-16s worst %8.2f us (%0d cycles, %0d bus accesses in %0d cycles), bound %0.2f us",
               names[i], worst_cycles[i] / 50.0, worst_cycles[i], worst_accesses[i], worst_bus_cycles[i], bound_us[i]);
      if (worst_cycles[i] == 0 || worst_cycles[i] / 50.0 > bound_us[i]) begin
        $display("FAIL: %s done %0.2f us after the ring, bound %0.2f us", names[i], worst_cycles[i] / 50.0, bound_us[i]);
        failures++;
      end
    end
    $display("cpu_tb mailbox: longest register bus access of the core %0d cycles (%0d waiting for the grant), allowed 40",
             longest_access, longest_grant);
    if (longest_access > 40) begin
      $display("FAIL: a register bus access of the core took %0d cycles, over 40", longest_access);
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("program=%s", program_name)) program_name = "selftest";
    if (!$value$plusargs("images=%s", image_dir)) image_dir = ".";

    // the first access goes in the first cycle after the reset ends
    repeat (5) @(posedge clk_cpu);
    #1;
    rst_cpu  = 1'b0;
    rst_core = 1'b0;
    begin
      logic [31:0] value;
      host_read(CPU_CONTROL, value);
      check("CPU_CONTROL after power-on", value, 32'd1);
    end

    if (program_name == "selftest") run_selftest();
    else if (program_name == "firmware") run_firmware();
    else begin
      $display("FAIL: unknown program %s", program_name);
      failures++;
    end

    $display("cpu_tb %s: %0d failed checks", program_name, failures);
    if (failures == 0) $display("cpu_tb: 1 passed, 0 failed");
    else $display("cpu_tb: 0 passed, 1 failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $display("cpu_tb: 0 passed, 1 failed");
    $finish;
  end

endmodule
