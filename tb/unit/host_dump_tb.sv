`timescale 1ns/1ps

module host_dump_tb;

  logic clk = 1'b0, rst = 1'b1;
  always #8.333 clk = ~clk;

  logic        rx_request, rx_valid = 1'b0;
  logic [3:0]  rx_request_count;
  logic [7:0]  rx_data = '0;
  logic        tx_valid, tx_ready = 1'b0;
  logic [7:0]  tx_data;

  logic        reg_req_push, reg_req_write;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic [7:0]  reg_req_tag;
  logic        reg_rsp_empty = 1'b1, reg_rsp_pop;
  logic [7:0]  reg_rsp_status = '0, reg_rsp_tag = '0;
  logic [31:0] reg_rsp_rdata = '0;

  logic        dump_req_push;
  logic [23:0] dump_req_addr, dump_req_count;
  logic [7:0]  dump_req_tag;
  logic        dump_data_empty, dump_data_pop;
  logic [33:0] dump_data;
  logic        sdram_in_reset = 1'b0;

  host_command u_command (
    .clk_usb(clk), .rst_usb(rst),
    .rx_request, .rx_request_count, .rx_valid, .rx_data,
    .tx_valid, .tx_ready, .tx_data,
    .reg_req_push, .reg_req_full(1'b0), .reg_req_write, .reg_req_addr, .reg_req_wdata, .reg_req_tag,
    .reg_rsp_empty, .reg_rsp_pop, .reg_rsp_status, .reg_rsp_rdata, .reg_rsp_tag,
    .dump_req_push, .dump_req_full(1'b0), .dump_req_addr, .dump_req_count, .dump_req_tag,
    .dump_data_empty, .dump_data_pop, .dump_data,
    .sdram_in_reset
  );

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("%0t ns FAIL %s", $time, message);
  endtask

  function automatic logic [31:0] sdram_word(input logic [23:0] address);
    return {address[7:0], ~address[15:8], address[23:16], 8'hA5} ^ 32'h13579BDF;
  endfunction

  // host byte stream in, with the bus sequencer's request count
  byte unsigned from_host [$];
  int want = 0;

  always @(posedge clk) begin
    rx_valid <= 1'b0;
    if (!rst && want > 0 && from_host.size() > 0 && ($urandom % 4 != 0)) begin
      rx_valid <= 1'b1;
      rx_data  <= from_host.pop_front();
      want = want - 1;
    end
    if (rx_request && !rst) want = want + int'(rx_request_count);
  end

  // bytes to the host, with random stalls
  byte unsigned to_host [$];
  int stall_percent = 30;

  always @(posedge clk) begin
    if (tx_valid && tx_ready) to_host.push_back(tx_data);
    tx_ready <= ($urandom % 100) >= stall_percent;
  end

  // register target: answers each request a few cycles later
  always @(posedge clk) begin
    if (reg_rsp_pop) reg_rsp_empty <= 1'b1;
    if (reg_req_push) begin
      reg_rsp_status <= 8'd0;
      reg_rsp_rdata  <= 32'hC0DE0000 | 32'(reg_req_addr);
      reg_rsp_tag    <= reg_req_tag;
      reg_rsp_empty  <= 1'b0;
    end
  end

  // readout and dump data fifo model
  // plan of the next dump: refused, words before an early last, words before
  // an sdram reset (-1 for none)
  bit refuse_next = 0;
  int early_last_after = -1;
  int reset_after_pops = -1;
  int reset_at_issue = 0;
  int reset_before_header = 0;
  bit reset_after_last = 0;
  int reset_cycles = 40;

  logic [33:0] readout [$];
  int popped_words = 0;
  bit reset_pending = 0;

  logic data_stall = 1'b0;
  always @(posedge clk) data_stall <= ($urandom % 5) == 0;

  logic readout_empty = 1'b1;

  assign dump_data_empty = readout_empty || data_stall || sdram_in_reset;

  task automatic sdram_reset();
    readout.delete();
    sdram_in_reset = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    #1 sdram_in_reset = 1'b0;
  endtask

  always @(posedge clk) begin
    if (dump_data_pop && readout.size() != 0) begin
      logic [33:0] entry;
      entry = readout.pop_front();
      if (!entry[32]) popped_words++;
      if ((reset_after_pops >= 0 && popped_words == reset_after_pops && !entry[32]) ||
          (reset_after_last && entry[33])) begin
        reset_after_pops = -1;
        reset_after_last = 0;
        fork sdram_reset(); join_none
      end
    end
    if (dump_req_push) begin
      popped_words = 0;
      if (reset_before_header) begin
        reset_before_header = 0;
        fork sdram_reset(); join_none
      end else if (refuse_next) begin
        readout.push_back({1'b1, 1'b1, 8'd3, 24'd0});
        refuse_next = 0;
      end else begin
        int words;
        words = (early_last_after >= 0) ? early_last_after : int'(dump_req_count);
        readout.push_back({dump_req_count == 0, 1'b1, 8'd0, dump_req_count});
        for (int i = 0; i < words; i++)
          readout.push_back({i == words - 1, 1'b0, sdram_word(dump_req_addr + 24'(i))});
        early_last_after = -1;
      end
    end
    readout_empty <= readout.size() == 0;
    dump_data     <= (readout.size() != 0) ? readout[0] : 34'd0;
  end

  // host side
  byte unsigned next_tag = 8'h20;

  task automatic take(output byte unsigned value);
    int waited = 0;
    while (to_host.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail("no byte from the engine");
        $finish;
      end
    end
    value = to_host.pop_front();
  endtask

  task automatic take_field(input int bytes, output int unsigned value);
    byte unsigned b;
    value = 0;
    for (int i = 0; i < bytes; i++) begin
      take(b);
      value |= int'(b) << (8 * i);
    end
  endtask

  task automatic read_send(input logic [15:0] address, output byte unsigned tag);
    tag = next_tag++;
    from_host.push_back(8'h01); from_host.push_back(tag);
    from_host.push_back(address[7:0]); from_host.push_back(address[15:8]);
  endtask

  task automatic read_take(input logic [15:0] address, input byte unsigned tag);
    byte unsigned b;
    int unsigned data;
    take(b);
    if (b != 8'h81) fail($sformatf("read answered with %02h", b));
    take(b);
    if (b != tag) fail($sformatf("read tag %02h, sent %02h", b, tag));
    take(b);
    if (b != 0) fail($sformatf("read status %0d", b));
    take_field(4, data);
    if (data != (32'hC0DE0000 | 32'(address))) fail($sformatf("read data %08h", data));
  endtask

  task automatic read_check(input logic [15:0] address);
    byte unsigned tag;
    read_send(address, tag);
    read_take(address, tag);
  endtask

  // one dump with its expected header status, trailer status and valid count
  // (-1 for the words the readout delivered), and a read queued behind it
  task automatic dump_check(input string name, input int address, input int count,
                            input int header_status, input int trailer_status, input int valid_expected);
    byte unsigned tag = next_tag++;
    byte unsigned read_tag;
    logic [15:0] read_address = 16'(address >> 4);
    byte unsigned b;
    int unsigned value, announced, valid, words [$];
    int bad_data = 0;
    from_host.push_back(8'h03); from_host.push_back(tag);
    from_host.push_back(address[7:0]); from_host.push_back(address[15:8]); from_host.push_back(address[23:16]);
    from_host.push_back(count[7:0]); from_host.push_back(count[15:8]); from_host.push_back(count[23:16]);
    read_send(read_address, read_tag);

    take(b);
    if (b != 8'h83) fail($sformatf("%s: header opcode %02h", name, b));
    take(b);
    if (b != tag) fail($sformatf("%s: header tag %02h, sent %02h", name, b, tag));
    take(b);
    if (b != header_status) fail($sformatf("%s: header status %0d, expected %0d", name, b, header_status));
    take_field(3, announced);
    if (header_status == 0 && announced != count) fail($sformatf("%s: count %0d announced for %0d", name, announced, count));
    if (header_status != 0 && announced != 0) fail($sformatf("%s: count %0d with status %0d", name, announced, header_status));
    for (int i = 0; i < int'(announced); i++) begin
      take_field(4, value);
      words.push_back(value);
    end

    take(b);
    if (b != 8'h84) fail($sformatf("%s: trailer opcode %02h", name, b));
    take(b);
    if (b != tag) fail($sformatf("%s: trailer tag %02h, sent %02h", name, b, tag));
    take(b);
    if (b != trailer_status) fail($sformatf("%s: trailer status %0d, expected %0d", name, b, trailer_status));
    take_field(3, valid);
    if (valid_expected < 0) valid_expected = popped_words;
    if (valid != valid_expected) fail($sformatf("%s: valid count %0d, expected %0d", name, valid, valid_expected));
    if (valid > announced) fail($sformatf("%s: valid count %0d above the count %0d", name, valid, announced));
    if (trailer_status == 4 && valid == announced) fail($sformatf("%s: status 4 with no padding", name));

    for (int i = 0; i < words.size(); i++) begin
      logic [31:0] want_word;
      want_word = (i < int'(valid)) ? sdram_word(24'(address + i)) : 32'd0;
      if (words[i] != want_word) begin
        if (bad_data < 3) fail($sformatf("%s: word %0d is %08h, expected %08h", name, i, words[i], want_word));
        bad_data++;
      end
    end
    read_take(read_address, read_tag);
    $display("%s: count %0d, trailer status %0d, valid %0d", name, announced, trailer_status, valid);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    repeat (5) @(posedge clk);

    read_check(16'h0014);
    dump_check("whole dump", 24'h001000, 200, 0, 0, 200);
    dump_check("empty dump", 24'h002000, 0, 0, 0, 0);
    refuse_next = 1;
    dump_check("refused dump", 24'h003000, 16, 3, 3, 0);
    read_check(16'h0100);

    reset_after_pops = 77;
    dump_check("sdram reset mid-dump", 24'h004000, 300, 0, 4, -1);
    read_check(16'h0104);

    early_last_after = 31;
    dump_check("early last", 24'h005000, 50, 0, 4, 31);

    reset_after_pops = 1;
    dump_check("sdram reset after the first word", 24'h006000, 64, 0, 4, -1);

    reset_after_last = 1;
    dump_check("sdram reset after the last word", 24'h007000, 40, 0, 0, 40);
    repeat (60) @(posedge clk);

    reset_before_header = 1;
    dump_check("sdram reset before the header", 24'h008000, 32, 1, 1, 0);
    repeat (60) @(posedge clk);

    fork
      begin
        sdram_in_reset = 1'b1;
        repeat (400) @(posedge clk);
        #1 sdram_in_reset = 1'b0;
      end
      dump_check("dump during an sdram reset", 24'h009000, 8, 1, 1, 0);
    join

    // a slow host keeps the trailer in the serializer while the next read is answered
    stall_percent = 85;
    dump_check("whole dump, slow host", 24'h00A000, 3, 0, 0, 3);
    refuse_next = 1;
    dump_check("refused dump, slow host", 24'h00B000, 3, 3, 3, 0);

    stall_percent = 0;
    dump_check("whole dump, no stalls", 24'hFFFFF0, 33, 0, 0, 33);
    read_check(16'h0000);

    repeat (20) @(posedge clk);
    if (to_host.size() != 0) fail($sformatf("%0d bytes left over", to_host.size()));
    if (failures == 0) $display("PASS host_dump");
    else $display("FAIL host_dump (%0d)", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL host_dump time-out");
    $finish;
  end

endmodule
