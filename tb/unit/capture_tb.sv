`timescale 1ps/1ps

module capture_tb;

  int failures = 0;
  int checked_records = 0;

  // clocks
  logic clk_core = 1'b0, clk_sdram = 1'b0;
  logic rst_core = 1'b1, rst_sdram = 1'b1;

  always #5555 clk_core = ~clk_core;
  always #4000 clk_sdram = ~clk_sdram;

  // stream inputs
  logic [15:0]   cap_valid = '0;
  logic [79:0]   cap_count = '0;
  logic [2303:0] cap_symbols = '1;
  logic [15:0]   frame_start = '0, ev_crc = '0;
  logic          act_switch = 1'b0, link_down_start = 1'b0;

  // register slice
  logic        reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;

  logic [1:0]  event_valid;
  logic [15:0] event_code;
  logic [47:0] event_data;

  // sdram write sink
  logic        wr_valid, wr_urgent;
  logic        wr_ready = 1'b0, wr_done = 1'b0;
  logic [23:0] wr_addr;
  logic [31:0] wr_data;

  logic        cap_busy, cap_ring;
  logic [23:0] cap_start, cap_words;
  logic        log_busy = 1'b0;
  logic [15:0] log_reg_addr = '0;
  logic [31:0] log_reg_wdata = '0;
  logic [31:0] log_reg_wdata_masked;

  capture u_dut (
    .clk_core, .rst_core,
    .cap_valid, .cap_count, .cap_symbols, .frame_start, .ev_crc, .act_switch, .link_down_start,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .event_valid, .event_code, .event_data,
    .clk_sdram, .rst_sdram,
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_urgent, .wr_done,
    .cap_busy, .cap_ring, .cap_start, .cap_words,
    .log_busy, .log_reg_addr, .log_reg_wdata, .log_reg_wdata_masked
  );

  // sdram: random stalls, refresh-like gaps, done pulses in order a few
  // cycles after each write
  logic [31:0] sdram [logic [23:0]];
  int          ready_percent = 85;
  int          done_delay [$];
  int          sink_cycle = 0;
  int          writes_seen = 0;

  always @(posedge clk_sdram) begin
    sink_cycle <= sink_cycle + 1;
    wr_done    <= 1'b0;
    if (rst_sdram) begin
      wr_ready <= 1'b0;
      done_delay.delete();
    end else begin
      if (wr_valid && wr_ready) begin
        sdram[wr_addr] = wr_data;
        writes_seen++;
        done_delay.push_back(3 + $urandom_range(0, 2));
      end
      foreach (done_delay[i]) done_delay[i]--;
      if (done_delay.size() != 0 && done_delay[0] <= 0) begin
        void'(done_delay.pop_front());
        wr_done <= 1'b1;
      end
      wr_ready <= (sink_cycle % 875 > 20) && ($urandom_range(0, 99) < ready_percent);
    end
  end

  // the control reads its room flag a cycle late, which holds only while
  // records finish at least three cycles apart
  int since_record = 100;

  always @(posedge clk_core) begin
    if (u_dut.record_written) begin
      if (since_record < 3) begin
        $display("FAIL records finished %0d cycles apart", since_record);
        failures++;
      end
      since_record <= 1;
    end else if (since_record < 100) begin
      since_record <= since_record + 1;
    end
  end

  // after an sdram reset the control clears its ports in S_CLEAN, where
  // nothing may take rows or wait for a trigger
  int clean_cycles = 0;

  always @(posedge clk_core) begin
    if (u_dut.state == u_dut.S_CLEAN) begin
      clean_cycles <= clean_cycles + 1;
      if (u_dut.taking || u_dut.armed || u_dut.pack_flush) begin
        $display("FAIL S_CLEAN with taking %b, armed %b, pack_flush %b", u_dut.taking, u_dut.armed,
                 u_dut.pack_flush);
        failures++;
      end
    end
  end

  // port coverage: markers, and markers that wait while another stream of
  // the same port stores a row
  int markers_stored = 0, markers_waited = 0;

  always @(posedge clk_core) begin
    if (u_dut.g_port[3].u_port.store_marker) markers_stored++;
    if ((u_dut.g_port[3].u_port.due & ~u_dut.g_port[3].u_port.row_store) != '0
        && u_dut.g_port[3].u_port.row_store != '0) markers_waited++;
  end

  // register access; a request driven at once starts in the current cycle
  task automatic reg_request(input logic write, input logic [15:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output logic err);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge clk_core);
    reg_req = 1'b0;
    for (int i = 0; i < 16; i++) begin
      @(posedge clk_core);
      if (reg_ack) break;
      if (i == 15) begin
        $display("FAIL no answer at %h", addr);
        failures++;
      end
    end
    rdata = reg_rdata;
    err   = reg_err;
  endtask

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    @(negedge clk_core);
    reg_request(write, addr, data, rdata, err);
  endtask

  task automatic reg_set(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    reg_access(1'b1, addr, data, rdata, err);
    if (err) begin
      $display("FAIL write error at %h", addr);
      failures++;
    end
  endtask

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      $display("FAIL %s", what);
      failures++;
    end
  endfunction

  task automatic reg_get(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    reg_access(1'b0, addr, 32'd0, data, err);
    check(!err, $sformatf("read error at %h", addr));
  endtask

  localparam logic [15:0] CAP_CONTROL = 16'h0700, CAP_SELECT = 16'h0704, CAP_TRIGGER = 16'h0708,
                          CAP_POST = 16'h070C, CAP_START = 16'h0710, CAP_END = 16'h0714,
                          CAP_STATUS = 16'h0718, CAP_WRITE_POINTER = 16'h071C,
                          CAP_TRIGGER_POINTER = 16'h0720, CAP_RECORDS = 16'h0724, CAP_DROPPED = 16'h0728,
                          CAP_TRIGGER_SET = 16'h072C, CAP_TRIGGER_UNITS = 16'h0730;

  // core cycles, counted at the negedge where a cycle's inputs are set
  int core_cycle = 0;
  int trigger_events [$];

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(negedge clk_core) begin
    if (event_valid[0]) begin
      trigger_events.push_back(core_cycle);
      if (event_code[7:0] != 8'h30) begin
        $display("FAIL trigger event code %h", event_code[7:0]);
        failures++;
      end
    end
  end

  // a CAP_CONTROL write in cycle request, with CRC strobes in the cycles
  // request + offsets[i]
  task automatic control_with_strobes(input logic [31:0] control, input int offsets [$], input logic [15:0] masks [$],
                                      output int request);
    int last;
    bit acked;
    last = 6;
    foreach (offsets[i]) if (offsets[i] + 2 > last) last = offsets[i] + 2;
    acked = 1'b0;
    @(negedge clk_core);
    request   = core_cycle;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = CAP_CONTROL;
    reg_wdata = control;
    for (int k = 0; k <= last; k++) begin
      ev_crc = '0;
      foreach (offsets[i]) if (offsets[i] == k) ev_crc = ev_crc | masks[i];
      @(negedge clk_core);
      reg_req = 1'b0;
      if (reg_ack) begin
        acked = 1'b1;
        check(!reg_err, "CAP_CONTROL write with strobes answered with status 1");
      end
    end
    ev_crc = '0;
    check(acked, "CAP_CONTROL write with strobes not answered");
  endtask

  // CRC strobes of masks[i] in the cycles first + i, first the next cycle
  task automatic strobes(input logic [15:0] masks [$], output int first);
    @(negedge clk_core);
    first = core_cycle;
    foreach (masks[i]) begin
      ev_crc = masks[i];
      @(negedge clk_core);
    end
    ev_crc = '0;
  endtask

  // stream model
  // every unit sends its own numbered symbols; slot owners give 4 symbols
  // per slot and core word, and FILL thins some of them out
  // as in the stream engines, unit n is stream n / 4 of engine n mod 4, an
  // engine presents one token a cycle in stream order, and its count and
  // symbols go to all four of its units
  int          owner [64];
  int          fill_percent = 0;
  int unsigned sent [16];
  logic [8:0]  taken [16][$];
  bit          streams_on = 1'b0;
  int          words_sent = 0;
  int          token_unit [4][$];
  int          token_count [4][$];

  function automatic logic [8:0] symbol_of(input int unit, input int unsigned n);
    logic [8:0] s;
    s = 9'((n * 2654435761) >> 7) ^ 9'(unit * 37) ^ 9'(n);
    if (s == 9'h1FE) s = 9'h0F0;
    return s;
  endfunction

  task automatic set_slots(input int unit, input int first, input int count);
    for (int i = 0; i < count; i++) owner[first + i] = unit;
  endtask

  initial begin
    foreach (owner[i]) owner[i] = -1;
    foreach (sent[i]) sent[i] = 0;
    forever begin
      @(negedge clk_core);
      cap_valid = '0;
      cap_symbols = '1;

      // tokens of a new core word
      if (streams_on && $urandom_range(0, 99) < 75) begin
        int w;
        w = words_sent % 16;
        words_sent++;
        for (int e = 0; e < 4; e++) begin
          for (int i = 0; i < 4; i++) begin
            int u, n;
            u = e + 4*i;
            n = 0;
            for (int k = 0; k < 4; k++) if (owner[4*w + k] == u && 4*w + k != 0) n += 4;
            for (int k = 0; k < n && n > 1; k++) if ($urandom_range(0, 99) < fill_percent) n--;
            if (n > 0) begin
              token_unit[e].push_back(u);
              token_count[e].push_back(n);
            end
          end
        end
      end

      // each engine presents at most one token
      for (int e = 0; e < 4; e++) begin
        if (token_unit[e].size() != 0 && $urandom_range(0, 99) < 90) begin
          int u, n;
          logic [143:0] symbols;
          u = token_unit[e].pop_front();
          n = token_count[e].pop_front();
          for (int i = 0; i < 16; i++) symbols[9*i +: 9] = (i < n) ? symbol_of(u, sent[u] + i) : 9'h1FE;
          cap_valid[u] = 1'b1;
          for (int i = 0; i < 4; i++) begin
            cap_count[5*(e + 4*i) +: 5]       = 5'(n);
            cap_symbols[144*(e + 4*i) +: 144] = symbols;
          end
          if (u_dut.port_enable[u]) begin
            for (int i = 0; i < n; i++) taken[u].push_back(symbol_of(u, sent[u] + i));
          end
          sent[u] += n;
        end
      end
    end
  end

  // reference packing, payload bit b in bit b mod 32 of word b / 32
  function automatic void pack(input int unit, input int first, input int count, output logic [31:0] words [72]);
    logic [2303:0] payload;
    payload = '0;
    for (int j = 0; j < count; j++) payload[9*j +: 9] = taken[unit][first + j];
    for (int k = 0; k < 72; k++) words[k] = payload[32*k +: 32];
  endfunction

  // checks one record at a word address against the reference
  int seen_sequence [16][$];
  int seen_symbols [16];

  task automatic check_record(input logic [23:0] addr, input logic [23:0] ring_first, input logic [24:0] ring_size,
                              output bit ok);
    logic [31:0] header, expected [72];
    int unit, count, number, first;
    ok = 1'b1;
    header = sdram.exists(addr) ? sdram[addr] : 32'hDEADBEEF;
    if (header[31:28] != 4'hA) begin
      $display("FAIL header tag at %h: %h", addr, header);
      failures++;
      ok = 1'b0;
      return;
    end
    unit   = int'(header[27:24]);
    count  = int'(header[23:16]) + 1;
    number = int'(header[15:0]);
    first  = 256 * number;
    if (first + count > taken[unit].size()) begin
      $display("FAIL record %0d of unit %0d beyond the %0d symbols taken", number, unit, taken[unit].size());
      failures++;
      ok = 1'b0;
      return;
    end
    pack(unit, first, count, expected);
    for (int k = 0; k < 72; k++) begin
      logic [23:0] a;
      logic [24:0] o;
      o = 25'(addr - ring_first) + 25'(k + 1);
      if (o >= ring_size) o -= ring_size;
      a = ring_first + o[23:0];
      if (!sdram.exists(a) || sdram[a] !== expected[k]) begin
        $display("FAIL unit %0d record %0d word %0d at %h: %h expected %h", unit, number, k, a,
                 sdram.exists(a) ? sdram[a] : 32'hX, expected[k]);
        failures++;
        ok = 1'b0;
        return;
      end
    end
    seen_sequence[unit].push_back(number);
    seen_symbols[unit] += count;
    checked_records++;
  endtask

  task automatic wait_done(input int limit_us, output logic [31:0] status);
    for (int i = 0; i < limit_us * 10; i++) begin
      reg_get(CAP_STATUS, status);
      if (status[3]) return;
      #100000;
    end
    $display("FAIL capture did not end, status %h", status);
    $display("  state %0d pack flush %0d empty %b ports idle %h writer %0d desc empty %b live %b p %0d pool %h",
             u_dut.state, u_dut.u_pack.flush_state, u_dut.pack_empty, u_dut.port_idle, u_dut.u_writer.state,
             u_dut.desc_empty, u_dut.u_pack.live, u_dut.u_pack.p, u_dut.u_pack.pool_free);
    failures++;
  endtask

  task automatic reset_model();
    foreach (taken[u]) taken[u].delete();
    foreach (seen_sequence[u]) seen_sequence[u].delete();
    foreach (seen_symbols[u]) seen_symbols[u] = 0;
    sdram.delete();
  endtask

  // walks a one-shot ring from its start
  task automatic check_one_shot(input logic [23:0] first, input logic [24:0] size, input int records);
    bit ok;
    for (int r = 0; r < records; r++) begin
      check_record(first + 24'(73 * r), first, size, ok);
      if (!ok) break;
    end
  endtask

  // every symbol taken is in a written record or counted as dropped
  task automatic check_accounting(input logic [31:0] dropped);
    longint total_taken, total_written;
    total_taken = 0;
    total_written = 0;
    for (int u = 0; u < 16; u++) begin
      total_taken += taken[u].size();
      total_written += seen_symbols[u];
      for (int i = 1; i < seen_sequence[u].size(); i++)
        check(seen_sequence[u][i] > seen_sequence[u][i-1], $sformatf("unit %0d sequence order", u));
    end
    check(total_taken == total_written + longint'(dropped),
          $sformatf("accounting: taken %0d written %0d dropped %0d", total_taken, total_written, dropped));
  endtask

  // a ring capture after its end: the post-trigger depth, then the newest
  // records that fit the ring word for word
  logic [31:0] ring_records, ring_pointer, ring_trigger;

  task automatic check_ring(input logic [23:0] first, input int size, input int post, input string name);
    logic [31:0] dropped;
    int after;
    bit ok;
    reg_get(CAP_RECORDS, ring_records);
    reg_get(CAP_DROPPED, dropped);
    reg_get(CAP_WRITE_POINTER, ring_pointer);
    reg_get(CAP_TRIGGER_POINTER, ring_trigger);
    check(dropped == 0, $sformatf("%s dropped %0d", name, dropped));
    after = int'(ring_pointer[23:0]) - int'(ring_trigger[23:0]);
    if (after < 0) after += size;
    check(after >= post && after % 73 == 0, $sformatf("%s words after trigger %0d", name, after));
    for (int r = 1; r <= size / 73 && r <= int'(ring_records); r++) begin
      logic [24:0] o;
      o = 25'(ring_pointer[23:0] - first);
      o = (o + 25'(size) * 30 - 25'(73 * r)) % 25'(size);
      check_record(first + o[23:0], first, 25'(size), ok);
      if (!ok) break;
    end
  endtask

  // trigger state of a source 5 capture
  task automatic expect_trigger(input bit fired, input logic [15:0] units, input string what);
    logic [31:0] status, value;
    reg_get(CAP_STATUS, status);
    reg_get(CAP_TRIGGER_UNITS, value);
    if (fired) check(status[2], $sformatf("%s: no trigger, status %h", what, status));
    else       check(status[2:0] == 3'b001, $sformatf("%s: status %h, expected armed", what, status));
    check(value == 32'(units), $sformatf("%s: CAP_TRIGGER_UNITS %h, expected %h", what, value, units));
  endtask

  task automatic end_capture();
    logic [31:0] status;
    reg_set(CAP_CONTROL, 32'h2);
    wait_done(100, status);
  endtask

  // a core reset of 64 cycles with CRC strobes of crc in it, then an access
  // in the first cycle after it
  task automatic reset_then_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                                   input logic [15:0] crc, output logic [31:0] rdata);
    logic err;
    @(negedge clk_core);
    rst_core = 1'b1;
    ev_crc = crc;
    repeat (40) @(negedge clk_core);
    ev_crc = '0;
    repeat (24) @(negedge clk_core);
    rst_core = 1'b0;
    reg_request(write, addr, data, rdata, err);
    check(!err, $sformatf("access to %h in the first cycle after a reset answered with status 1", addr));
  endtask

  task automatic streams_off();
    foreach (owner[i]) owner[i] = -1;
  endtask

  string inject;
  logic [31:0] status, value, records, dropped, write_pointer, trigger_pointer;

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    #100000;
    rst_core = 1'b0;
    #20000;
    rst_sdram = 1'b0;
    #200000;

    // test 1: one-shot, forced trigger, four streams of 13 slots in all
    begin
      reset_model();
      set_slots(2, 1, 3);
      set_slots(5, 20, 3);
      set_slots(9, 33, 3);
      set_slots(14, 50, 4);
      fill_percent = 10;
      streams_on = 1'b1;
      reg_set(CAP_SELECT, 32'h0000_4224);
      reg_set(CAP_TRIGGER, 32'h0);
      reg_set(CAP_START, 32'h10_0000);
      reg_set(CAP_END, 32'h20_0000);
      reg_set(CAP_CONTROL, 32'h1);
      reg_get(CAP_STATUS, status);
      check(status[5:0] == 6'b000001, $sformatf("t1 armed status %h", status));
      #2000000;
      reg_set(CAP_CONTROL, 32'h4);
      #60000000;
      reg_set(CAP_CONTROL, 32'h2);
      wait_done(200, status);
      check(status[5:0] == 6'b001100, $sformatf("t1 end status %h", status));
      reg_get(CAP_RECORDS, records);
      reg_get(CAP_DROPPED, dropped);
      reg_get(CAP_WRITE_POINTER, write_pointer);
      reg_get(CAP_TRIGGER_POINTER, trigger_pointer);
      check(dropped == 0, $sformatf("t1 dropped %0d", dropped));
      check(records > 40, $sformatf("t1 records %0d", records));
      check(trigger_pointer == 32'h10_0000, $sformatf("t1 trigger pointer %h", trigger_pointer));
      check(write_pointer == 32'h10_0000 + 73 * records, $sformatf("t1 write pointer %h", write_pointer));
      check_one_shot(24'h10_0000, 25'h10_0000, int'(records));
      check_accounting(dropped);
      $display("t1 one-shot: %0d records, %0d dropped", records, dropped);
    end

    // test 2: ring with wrap, trigger on FS of unit 5, post-trigger depth
    begin
      reset_model();
      reg_set(CAP_TRIGGER, 32'h0000_0501);
      reg_set(CAP_POST, 32'd1500);
      reg_set(CAP_START, 32'hFF_F000);
      reg_set(CAP_END, 32'hFF_F000 + 2000);
      reg_set(CAP_CONTROL, 32'h9);
      #40000000;
      reg_get(CAP_STATUS, status);
      check(status[5:0] == 6'b010011, $sformatf("t2 ring status %h", status));
      @(negedge clk_core);
      frame_start[3] = 1'b1;
      @(negedge clk_core);
      frame_start[3] = 1'b0;
      #1000000;
      reg_get(CAP_STATUS, status);
      check(!status[2], "t2 trigger from another unit");
      @(negedge clk_core);
      frame_start[5] = 1'b1;
      @(negedge clk_core);
      frame_start[5] = 1'b0;
      wait_done(200, status);
      check(status[5:0] == 6'b011100, $sformatf("t2 end status %h", status));
      check_ring(24'hFF_F000, 2000, 1500, "t2");
      $display("t2 ring: %0d records, pointer %h, trigger %h", ring_records, ring_pointer, ring_trigger);
    end

    // test 3: overload, one stream on 40 slots, records dropped whole
    begin
      reset_model();
      streams_off();
      set_slots(7, 1, 40);
      set_slots(2, 41, 3);
      set_slots(3, 44, 4);
      fill_percent = 0;
      ready_percent = 60;
      reg_set(CAP_SELECT, 32'h0000_008C);
      reg_set(CAP_TRIGGER, 32'h0000_0004);
      reg_set(CAP_START, 32'h0);
      reg_set(CAP_END, 32'h0);
      reg_set(CAP_CONTROL, 32'h1);
      #1000000;
      @(negedge clk_core);
      act_switch = 1'b1;
      @(negedge clk_core);
      act_switch = 1'b0;
      #60000000;
      reg_set(CAP_CONTROL, 32'h2);
      wait_done(200, status);
      check(status[5:0] == 6'b101100, $sformatf("t3 end status %h", status));
      reg_get(CAP_RECORDS, records);
      reg_get(CAP_DROPPED, dropped);
      check(dropped != 0, "t3 nothing dropped");
      check_one_shot(24'h0, 25'h100_0000, int'(records));
      check_accounting(dropped);
      check(seen_sequence[7].size() > 0 && seen_sequence[7][$] >= seen_sequence[7].size(),
            "t3 no sequence skipped");
      check(markers_stored != 0, "t3 no marker stored");
      check(markers_waited != 0, "t3 no marker waited for a row of another stream");
      $display("t3 overload: %0d records, %0d symbols dropped, %0d markers, %0d waits", records, dropped,
               markers_stored, markers_waited);
      ready_percent = 85;
    end

    // test 4: trigger sources, link-down and a CRC error on the chosen unit
    begin
      reset_model();
      streams_off();
      set_slots(1, 1, 8);
      reg_set(CAP_SELECT, 32'h0000_0002);
      reg_set(CAP_TRIGGER, 32'h0000_0003);
      reg_set(CAP_START, 32'h40_0000);
      reg_set(CAP_END, 32'h41_0000);
      reg_set(CAP_CONTROL, 32'h1);
      @(negedge clk_core);
      act_switch = 1'b1;
      ev_crc[1] = 1'b1;
      @(negedge clk_core);
      act_switch = 1'b0;
      ev_crc[1] = 1'b0;
      #200000;
      reg_get(CAP_STATUS, status);
      check(!status[2], "t4 link-down source fired on another event");
      @(negedge clk_core);
      link_down_start = 1'b1;
      @(negedge clk_core);
      link_down_start = 1'b0;
      #200000;
      reg_get(CAP_STATUS, status);
      check(status[2], "t4 link-down source missed");
      #5000000;
      reg_set(CAP_CONTROL, 32'h2);
      wait_done(100, status);
      reg_get(CAP_RECORDS, records);
      check_one_shot(24'h40_0000, 25'h1_0000, int'(records));
      check_accounting(0);

      reset_model();
      reg_set(CAP_TRIGGER, 32'h0000_0102);
      reg_set(CAP_CONTROL, 32'h1);
      @(negedge clk_core);
      ev_crc[0] = 1'b1;
      @(negedge clk_core);
      ev_crc[0] = 1'b0;
      #200000;
      reg_get(CAP_STATUS, status);
      check(!status[2], "t4 CRC source fired on another unit");
      @(negedge clk_core);
      ev_crc[1] = 1'b1;
      @(negedge clk_core);
      ev_crc[1] = 1'b0;
      #200000;
      reg_get(CAP_STATUS, status);
      check(status[2], "t4 CRC source missed");
      reg_set(CAP_CONTROL, 32'h2);
      wait_done(100, status);

      // an arm while the logger runs is ignored, and the logger arm is
      // masked while a capture runs
      log_busy = 1'b1;
      #100000;
      reg_set(CAP_CONTROL, 32'h1);
      reg_get(CAP_STATUS, status);
      check(status[1:0] == 2'b00, "t4 armed beside the logger");
      log_busy = 1'b0;
      #100000;
      reg_set(CAP_TRIGGER, 32'h0);
      reg_set(CAP_CONTROL, 32'h1);
      #100000;
      log_reg_addr  = 16'h0300;
      log_reg_wdata = 32'h41;
      #1;
      check(log_reg_wdata_masked == 32'h40, "t4 logger arm not masked");
      reg_set(CAP_CONTROL, 32'h2);
      wait_done(100, status);
      #100000;
      check(log_reg_wdata_masked == 32'h41, "t4 logger arm masked after the end");
      $display("t4 triggers done");
    end

    // test 5: one-shot ring full, the capture ends with every record that
    // fits and nothing counted as dropped
    begin
      reset_model();
      set_slots(1, 1, 12);
      reg_set(CAP_TRIGGER, 32'h0);
      reg_set(CAP_START, 32'h80_0000);
      reg_set(CAP_END, 32'h80_0000 + 4000);
      reg_set(CAP_CONTROL, 32'h5);
      wait_done(200, status);
      reg_get(CAP_RECORDS, records);
      reg_get(CAP_DROPPED, dropped);
      reg_get(CAP_WRITE_POINTER, write_pointer);
      check(records == 4000 / 73, $sformatf("t5 full ring records %0d", records));
      check(dropped == 0 && !status[5], $sformatf("t5 dropped %0d", dropped));
      check(write_pointer == 32'h80_0000 + 73 * records, $sformatf("t5 write pointer %h", write_pointer));
      check_one_shot(24'h80_0000, 25'd4000, int'(records));
      $display("t5 one-shot full: %0d records, %0d dropped", records, dropped);
    end

    // test 6: core reset mid-capture, then an sdram reset mid-capture
    begin
      reset_model();
      set_slots(1, 1, 12);
      reg_set(CAP_START, 32'h0);
      reg_set(CAP_END, 32'h10_0000);
      reg_set(CAP_CONTROL, 32'h5);
      #5000000;
      rst_core = 1'b1;
      #1000000;
      rst_core = 1'b0;
      #1000000;
      reg_get(CAP_STATUS, status);
      check(status == 0, $sformatf("t6 status after core reset %h", status));
      reg_get(CAP_SELECT, value);
      check(value == 0, "t6 select after core reset");
      #1000000;
      check(!cap_busy, "t6 busy after core reset");

      reset_model();
      reg_set(CAP_SELECT, 32'h0000_0002);
      reg_set(CAP_END, 32'h10_0000);
      reg_set(CAP_CONTROL, 32'h5);
      #5000000;
      check(u_dut.state == u_dut.S_RUN && u_dut.taking, "t6 one-shot taking rows before the sdram reset");
      rst_sdram = 1'b1;
      #1000000;
      check(u_dut.port_enable == '0 && !u_dut.taking, "t6 ports still enabled in the sdram reset");
      rst_sdram = 1'b0;
      wait_done(100, status);
      check(status[1:0] == 2'b00, $sformatf("t6 status after sdram reset %h", status));
      check(clean_cycles > 0, "t6 sdram reset never reached S_CLEAN");

      // a capture right after works
      reset_model();
      reg_set(CAP_CONTROL, 32'h5);
      #10000000;
      reg_set(CAP_CONTROL, 32'h2);
      wait_done(100, status);
      reg_get(CAP_RECORDS, records);
      reg_get(CAP_DROPPED, dropped);
      check(records > 0 && dropped == 0, $sformatf("t6 capture after resets %0d %0d", records, dropped));
      check_one_shot(24'h0, 25'h10_0000, int'(records));
      check_accounting(dropped);
      $display("t6 resets done");
    end

    // test 7: source 5, the trigger set and the units of the trigger cycle
    begin
      int request, first;
      reset_model();
      streams_off();
      reg_get(CAP_TRIGGER_SET, value);
      check(value == 0, $sformatf("t7 CAP_TRIGGER_SET after reset %h", value));
      reg_get(CAP_TRIGGER_UNITS, value);
      check(value == 0, $sformatf("t7 CAP_TRIGGER_UNITS after reset %h", value));
      reg_set(CAP_TRIGGER_SET, 32'hFFFF_A5C3);
      reg_get(CAP_TRIGGER_SET, value);
      check(value == 32'h0000_A5C3, $sformatf("t7 CAP_TRIGGER_SET keeps bits 15:0, reads %h", value));
      reg_set(CAP_TRIGGER_UNITS, 32'hFFFF_FFFF);
      reg_get(CAP_TRIGGER_UNITS, value);
      check(value == 0, $sformatf("t7 CAP_TRIGGER_UNITS written to %h", value));
      reg_set(CAP_SELECT, 32'h0);
      reg_set(CAP_TRIGGER, 32'h0000_0F05);
      reg_get(CAP_TRIGGER, value);
      check(value == 32'h0000_0F05, $sformatf("t7 CAP_TRIGGER reads %h", value));
      reg_set(CAP_START, 32'h20_0000);
      reg_set(CAP_END, 32'h21_0000);

      // outside the set, then several units in one cycle and more in the next
      reg_set(CAP_TRIGGER_SET, 32'h0000_1026);
      reg_set(CAP_CONTROL, 32'h1);
      trigger_events.delete();
      strobes('{16'h0200, 16'h0200, 16'h0008, 16'h0000, 16'hEDD9}, first);
      repeat (10) @(negedge clk_core);
      expect_trigger(1'b0, 16'h0000, "t7 units outside the set");
      check(trigger_events.size() == 0, "t7 trigger event from units outside the set");
      strobes('{16'h0224, 16'h1002, 16'h1026}, first);
      repeat (10) @(negedge clk_core);
      expect_trigger(1'b1, 16'h0024, "t7 units of the trigger cycle");
      check(trigger_events.size() == 1 && trigger_events[0] == first + 3,
            $sformatf("t7 trigger event %0d cycles after the strobe, expected 3",
                      trigger_events.size() ? trigger_events[0] - first : -1));
      end_capture();
      reg_get(CAP_TRIGGER_UNITS, value);
      check(value == 32'h0000_0024, $sformatf("t7 units after the end %h", value));

      // a strobe counts from the third cycle after the arm request
      for (int k = 0; k <= 3; k++) begin
        int offsets [$];
        logic [15:0] masks [$];
        trigger_events.delete();
        offsets = '{k};
        masks = '{16'h1204};
        control_with_strobes(32'h1, offsets, masks, request);
        repeat (10) @(negedge clk_core);
        expect_trigger(k == 3, k == 3 ? 16'h1004 : 16'h0000, $sformatf("t7 strobe %0d cycles after the arm", k));
        if (k == 3)
          check(trigger_events.size() == 1 && trigger_events[0] == request + 6,
                $sformatf("t7 trigger event %0d cycles after the arm, expected 6",
                          trigger_events.size() ? trigger_events[0] - request : -1));
        end_capture();
      end

      // an empty set never triggers, the forced trigger does
      reg_set(CAP_TRIGGER_SET, 32'h0);
      reg_set(CAP_CONTROL, 32'h1);
      strobes('{16'hFFFF, 16'hFFFF, 16'h0001, 16'h8000, 16'hFFFF}, first);
      repeat (10) @(negedge clk_core);
      expect_trigger(1'b0, 16'h0000, "t7 empty set");
      reg_set(CAP_CONTROL, 32'h4);
      expect_trigger(1'b1, 16'h0000, "t7 forced trigger with an empty set");
      end_capture();

      // a forced trigger stores only units of the set, here none
      reg_set(CAP_TRIGGER_SET, 32'h0004);
      reg_set(CAP_CONTROL, 32'h1);
      fork
        begin
          logic [15:0] masks [$];
          repeat (40) masks.push_back(16'hFDFB);
          strobes(masks, first);
        end
        begin
          repeat (12) @(negedge clk_core);
          reg_set(CAP_CONTROL, 32'h4);
        end
      join
      expect_trigger(1'b1, 16'h0000, "t7 forced trigger beside units outside the set");
      end_capture();

      // another source leaves the units at 0
      reg_set(CAP_TRIGGER, 32'h0000_0202);
      reg_set(CAP_CONTROL, 32'h1);
      strobes('{16'h0004}, first);
      repeat (10) @(negedge clk_core);
      expect_trigger(1'b1, 16'h0000, "t7 source 2");
      end_capture();

      // a write of the set while a capture runs is ignored
      reg_set(CAP_TRIGGER, 32'h0000_0005);
      reg_set(CAP_CONTROL, 32'h1);
      reg_set(CAP_TRIGGER_SET, 32'h0000_0200);
      reg_get(CAP_TRIGGER_SET, value);
      check(value == 32'h0000_0004, $sformatf("t7 set written while armed, reads %h", value));
      strobes('{16'h0200}, first);
      repeat (10) @(negedge clk_core);
      expect_trigger(1'b0, 16'h0000, "t7 the ignored set");
      strobes('{16'h0004}, first);
      repeat (10) @(negedge clk_core);
      expect_trigger(1'b1, 16'h0004, "t7 the kept set");
      reg_set(CAP_TRIGGER_SET, 32'h0000_0200);
      reg_get(CAP_TRIGGER_SET, value);
      check(value == 32'h0000_0004, $sformatf("t7 set written after the trigger, reads %h", value));
      end_capture();
      $display("t7 source 5 registers and trigger cycles done");
    end

    // test 8: source 5 in ring mode with a post-trigger depth
    begin
      int first;
      reset_model();
      streams_off();
      set_slots(2, 1, 3);
      set_slots(5, 20, 3);
      set_slots(9, 33, 3);
      set_slots(14, 50, 4);
      fill_percent = 10;
      reg_set(CAP_SELECT, 32'h0000_4224);
      reg_set(CAP_TRIGGER, 32'h0000_0005);
      reg_set(CAP_TRIGGER_SET, 32'h0000_0220);
      reg_set(CAP_POST, 32'd1500);
      reg_set(CAP_START, 32'h30_0000);
      reg_set(CAP_END, 32'h30_0000 + 2000);
      reg_set(CAP_CONTROL, 32'h9);
      #40000000;
      reg_get(CAP_STATUS, status);
      check(status[5:0] == 6'b010011, $sformatf("t8 ring status %h", status));
      strobes('{16'h0010, 16'h4004}, first);
      #1000000;
      reg_get(CAP_STATUS, status);
      check(!status[2], "t8 units outside the set triggered");
      strobes('{16'h0200, 16'h0020}, first);
      wait_done(200, status);
      check(status[5:0] == 6'b011100, $sformatf("t8 end status %h", status));
      check_ring(24'h30_0000, 2000, 1500, "t8");
      reg_get(CAP_TRIGGER_UNITS, value);
      check(value == 32'h0000_0200, $sformatf("t8 units %h", value));
      $display("t8 ring on source 5: %0d records, pointer %h, trigger %h", ring_records, ring_pointer, ring_trigger);
    end

    // test 9: source 5 one-shot, rows taken from the trigger
    begin
      int first;
      reset_model();
      streams_off();
      set_slots(1, 1, 12);
      fill_percent = 0;
      reg_set(CAP_SELECT, 32'h0000_0002);
      reg_set(CAP_TRIGGER_SET, 32'h0000_4002);
      reg_set(CAP_START, 32'h50_0000);
      reg_set(CAP_END, 32'h51_0000);
      reg_set(CAP_CONTROL, 32'h1);
      #5000000;
      reg_get(CAP_STATUS, status);
      check(status[5:0] == 6'b000001, $sformatf("t9 armed status %h", status));
      check(taken[1].size() == 0, "t9 rows taken before the trigger");
      strobes('{16'h4000}, first);
      #10000000;
      reg_set(CAP_CONTROL, 32'h2);
      wait_done(100, status);
      check(status[5:0] == 6'b001100, $sformatf("t9 end status %h", status));
      reg_get(CAP_RECORDS, records);
      reg_get(CAP_DROPPED, dropped);
      reg_get(CAP_TRIGGER_POINTER, trigger_pointer);
      reg_get(CAP_TRIGGER_UNITS, value);
      check(value == 32'h0000_4000, $sformatf("t9 units %h", value));
      check(records > 5 && dropped == 0, $sformatf("t9 records %0d dropped %0d", records, dropped));
      check(trigger_pointer == 32'h50_0000, $sformatf("t9 trigger pointer %h", trigger_pointer));
      check_one_shot(24'h50_0000, 25'h1_0000, int'(records));
      check_accounting(dropped);
      $display("t9 one-shot on source 5: %0d records", records);
    end

    // test 10: core reset in a source 5 capture, accesses in the first cycle after it
    begin
      int first;
      reset_model();
      reg_set(CAP_TRIGGER_SET, 32'h0000_0002);
      reg_set(CAP_CONTROL, 32'h9);
      #3000000;
      reset_then_access(1'b0, CAP_TRIGGER_SET, 32'h0, 16'h0002, value);
      check(value == 0, $sformatf("t10 CAP_TRIGGER_SET in the first cycle after the reset %h", value));
      reg_get(CAP_TRIGGER_UNITS, value);
      check(value == 0, $sformatf("t10 units after the reset %h", value));
      reg_get(CAP_STATUS, status);
      check(status == 0, $sformatf("t10 status after the reset %h", status));

      reset_then_access(1'b1, CAP_TRIGGER_SET, 32'h0000_0010, 16'h0000, value);
      reg_get(CAP_TRIGGER_SET, value);
      check(value == 32'h0000_0010, $sformatf("t10 set written in the first cycle reads %h", value));
      reg_get(CAP_TRIGGER_UNITS, value);
      check(value == 0, $sformatf("t10 units after the second reset %h", value));

      reg_set(CAP_TRIGGER, 32'h0000_0005);
      reg_set(CAP_CONTROL, 32'h1);
      strobes('{16'h0012}, first);
      repeat (10) @(negedge clk_core);
      expect_trigger(1'b1, 16'h0010, "t10 trigger after the resets");
      end_capture();
      reset_then_access(1'b0, CAP_TRIGGER_UNITS, 32'h0, 16'h0010, value);
      check(value == 0, $sformatf("t10 CAP_TRIGGER_UNITS in the first cycle after a reset %h", value));
      $display("t10 source 5 resets done");
    end

    $display("%0d records checked word for word", checked_records);
    if (failures == 0 && checked_records > 100) $display("PASS capture_tb");
    else $display("FAIL capture_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL capture_tb: time-out");
    $finish;
  end

endmodule
