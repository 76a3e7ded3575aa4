`timescale 1ns/1ps

module stats_log_tb;

  localparam int PORTS = 10;
  localparam int FLAGS = PORTS + 112;
  // the audit entry is a source of its own, after the flags
  localparam int AUDIT = FLAGS;
  localparam longint unsigned TIME_MASK = 64'hFF_FFFF_FFFF;

  localparam logic [15:0] STAT_CONTROL = 16'h0800;
  localparam logic [15:0] TIME_LOW     = 16'h0804;
  localparam logic [15:0] TIME_HIGH    = 16'h0808;
  localparam logic [15:0] EVENT_COUNT  = 16'h080C;
  localparam logic [15:0] EVENT_LOST   = 16'h0810;
  localparam logic [15:0] EVENT_HEAD0  = 16'h0814;
  localparam logic [15:0] EVENT_HEAD1  = 16'h0818;
  localparam logic [15:0] EVENT_HEAD2  = 16'h081C;
  localparam logic [15:0] EVENT_POP    = 16'h0820;
  localparam logic [15:0] AUDIT_ERRORS = 16'h0824;
  localparam logic [15:0] AUDIT_STATE0 = 16'h0840;

  // burst limit of the specification
  localparam int WINDOW        = 90;
  localparam int WINDOW_EVENTS = 86;
  localparam int WINDOW_CYCLES = 16;

  localparam logic [7:0] PORT_CODES [PORTS] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05,
                                                 8'h20, 8'h21, 8'h22, 8'h30, 8'h31};

  typedef struct packed {
    logic [39:0] stamp;
    logic [7:0]  code;
    logic [23:0] data;
  } entry_t;

  // dut
  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;
  logic        stat_snapshot, stat_clear;

  logic [15:0] ev_crc = '0, ev_void = '0, ev_void_cause = '0, ev_framing = '0;
  logic [15:0] ev_frame_time = '0, ev_line_time = '0, ev_line_count = '0, ev_line_length = '0;
  logic [PORTS-1:0]    event_valid = '0;
  logic [8*PORTS-1:0]  event_code = '0;
  logic [24*PORTS-1:0] event_data = '0;
  logic        verdict_valid = 1'b0;
  logic [3:0]  verdict_unit = '0;
  logic [2:0]  verdict_code = '0;
  logic [5:0]  verdict_allocated = '0;
  logic [6:0]  verdict_required = '0;

  stats_log #(.EVENT_PORTS(PORTS)) dut (
    .clk_core(clk), .rst_core(rst),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .stat_snapshot, .stat_clear,
    .ev_crc, .ev_void, .ev_void_cause, .ev_framing, .ev_frame_time, .ev_line_time,
    .ev_line_count, .ev_line_length, .event_valid, .event_code, .event_data,
    .verdict_valid, .verdict_unit, .verdict_code, .verdict_allocated, .verdict_required
  );

  always #5.5 clk = ~clk;

  // bookkeeping
  int failures = 0;
  int reported = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      if (reported < 20) $display("FAIL %0d: %s", tick, what);
      reported++;
    end
  endtask

  // tick counts every cycle and is never reset. cycles counts core cycles
  // since the reset, as the event time does, and offset follows forced times
  longint tick = 0;
  longint unsigned cycles = 0;
  longint unsigned offset = 0;

  always @(posedge clk) tick <= tick + 1;
  always @(posedge clk or posedge rst) begin
    if (rst) cycles <= 0;
    else     cycles <= cycles + 1;
  end

  function automatic longint unsigned now_time();
    return (cycles + offset) & TIME_MASK;
  endfunction

  // reference log
  entry_t expected [$];
  longint expected_tick [$];
  longint generated = 0;

  // pulse monitor
  longint snapshot_seen [$], clear_seen [$];
  bit     outstanding = 1'b0;

  always @(negedge clk) begin
    if (stat_snapshot) snapshot_seen.push_back(tick);
    if (stat_clear)    clear_seen.push_back(tick);
    if (reg_ack) begin
      check(outstanding, "answer without a request");
      outstanding = 1'b0;
    end
  end

  // register access
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err, output bit answered,
                        output longint request_tick, output longint unsigned request_time);
    @(negedge clk);
    reg_req      = 1'b1;
    reg_write    = write;
    reg_addr     = address;
    reg_wdata    = wdata;
    request_tick = tick;
    request_time = now_time();
    outstanding  = address[15:8] == 8'h08;
    answered     = 1'b0;
    rdata        = '0;
    err          = 1'b0;
    for (int n = 1; n <= 20; n++) begin
      @(negedge clk);
      if (n == 1) begin
        reg_req   = 1'b0;
        reg_write = 1'($urandom);
        reg_addr  = 16'($urandom);
        reg_wdata = $urandom;
      end
      if (reg_ack) begin
        answered    = 1'b1;
        rdata       = reg_rdata;
        err         = reg_err;
        check(n <= 16, $sformatf("answer to %04h after %0d cycles", address, n));
        break;
      end
    end
    if (address[15:8] == 8'h08) check(answered, $sformatf("no answer to %04h", address));
    else                        check(!answered, $sformatf("answer to %04h outside the page", address));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] rdata);
    bit err, answered;
    longint request_tick;
    longint unsigned request_time;
    access(1'b0, address, 32'd0, rdata, err, answered, request_tick, request_time);
    check(!err, $sformatf("read of %04h has status 1", address));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] wdata, output longint request_tick);
    bit err, answered;
    logic [31:0] rdata;
    longint unsigned request_time;
    access(1'b1, address, wdata, rdata, err, answered, request_tick, request_time);
    check(!err, $sformatf("write of %04h has status 1", address));
  endtask

  task automatic check_time_read();
    logic [31:0] low, high;
    bit err, answered;
    longint request_tick;
    longint unsigned request_time, seen;
    access(1'b0, TIME_LOW, 32'd0, low, err, answered, request_tick, request_time);
    read_reg(TIME_HIGH, high);
    seen = {high[7:0], low};
    check(high[31:8] == 0, "TIME_HIGH bits 31:8");
    check(seen == ((request_time + 1) & TIME_MASK),
          $sformatf("time %010h, expected %010h", seen, (request_time + 1) & TIME_MASK));
  endtask

  // one entry off the head
  task automatic take_entry(output entry_t seen);
    logic [31:0] head0, head1, head2;
    longint request_tick;
    read_reg(EVENT_HEAD0, head0);
    read_reg(EVENT_HEAD1, head1);
    read_reg(EVENT_HEAD2, head2);
    write_reg(EVENT_POP, 32'd1, request_tick);
    check(head2[31:8] == 0, "EVENT_HEAD2 bits 31:8");
    seen = {head2[7:0], head1, head0};
  endtask

  function automatic string show(input entry_t e);
    return $sformatf("time %010h code %02h data %06h", e.stamp, e.code, e.data);
  endfunction

  int audit_logged = 0;

  task automatic compare_strict(input entry_t seen);
    entry_t want;
    if (expected.size() == 0) begin
      check(1'b0, $sformatf("entry %s with none expected", show(seen)));
      return;
    end
    want = expected.pop_front();
    void'(expected_tick.pop_front());
    if (seen.code == 8'h15) audit_logged++;
    check(seen == want, $sformatf("entry %s, expected %s", show(seen), show(want)));
  endtask

  // while the queue may drop, what is missing from the log must be whole cycles
  longint skipped = 0;
  longint last_matched_tick = -1;

  task automatic compare_gaps(input entry_t seen);
    while (expected.size() > 0 && expected[0] != seen) begin
      longint gap;
      gap = expected_tick[0];
      check(gap != last_matched_tick, $sformatf("part of cycle %0d missing at %s", gap, show(expected[0])));
      while (expected.size() > 0 && expected_tick[0] == gap) begin
        void'(expected.pop_front());
        void'(expected_tick.pop_front());
        skipped++;
      end
    end
    if (expected.size() == 0) begin
      check(1'b0, $sformatf("entry %s not expected", show(seen)));
      return;
    end
    last_matched_tick = expected_tick[0];
    void'(expected.pop_front());
    void'(expected_tick.pop_front());
  endtask

  task automatic drain(input bit gaps);
    logic [31:0] count, head;
    entry_t seen;
    read_reg(EVENT_COUNT, count);
    while (count != 0) begin
      take_entry(seen);
      if (gaps) compare_gaps(seen);
      else      compare_strict(seen);
      read_reg(EVENT_COUNT, count);
    end
    read_reg(EVENT_HEAD0, head);
    check(head == 0, "EVENT_HEAD0 of the drained log");
    read_reg(EVENT_HEAD1, head);
    check(head == 0, "EVENT_HEAD1 of the drained log");
  endtask

  task automatic idle(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic expect_count_lost(input longint count, input longint lost, input string what);
    logic [31:0] value;
    read_reg(EVENT_COUNT, value);
    check(value == 32'(count), $sformatf("%s: EVENT_COUNT %0d, expected %0d", what, value, count));
    read_reg(EVENT_LOST, value);
    check(value == 32'(lost), $sformatf("%s: EVENT_LOST %0d, expected %0d", what, value, lost));
  endtask

  // audit entries as the statistics unit should hold them, and AUDIT_ERRORS
  typedef struct packed {
    logic [2:0] code;
    logic [5:0] allocated;
    logic [6:0] required;
  } audit_entry_t;

  typedef struct {
    longint       at;
    int           unit;
    audit_entry_t entry;
  } verdict_t;

  audit_entry_t audit_entries [16];
  verdict_t     verdict_plan [$];
  bit           audit_due = 1'b0, audit_error = 1'b0;
  logic [23:0]  audit_data;
  longint       audit_last_drive = -1000;
  bit           audit_paced = 1'b0;
  int           audit_events = 0, audit_unchanged = 0;
  longint       audit_count_model = 0, audit_copy_model = 0;
  bit           snapshot_late = 1'b0, clear_late = 1'b0;

  longint       burst_watch = -1;
  bit           burst_seen = 1'b0;

  // event driver
  typedef enum int {IDLE, LIMIT, LINK_DOWN, FLOOD, EVERY, EVERY_NOW, PATTERN, DIRECTED} mode_t;
  mode_t mode = IDLE;
  bit    throttle = 1'b1;
  bit    limit_waived = 1'b0;
  int    run_cycles = 0;
  int    flood_budget = 0;
  int    pattern [$];
  longint directed_tick = -1;
  int    directed_sources [$];

  int window_events [WINDOW];
  int window_cycles [WINDOW];
  int window_event_sum = 0, window_cycle_sum = 0;
  int window_violations = 0;

  int pick_list [FLAGS];

  // source 0-9 port, 10+16y+u stream flag y of unit u
  function automatic entry_t describe(input int source, input longint unsigned stamp, input logic cause,
                                      input logic [23:0] port_data);
    entry_t e;
    int y, u;
    e.stamp = stamp[39:0];
    if (source == AUDIT) begin
      e.code = 8'h15;
      e.data = audit_data;
      return e;
    end
    if (source < PORTS) begin
      e.code = PORT_CODES[source];
      e.data = port_data;
      return e;
    end
    y = (source - PORTS) / 16;
    u = (source - PORTS) % 16;
    e.data = 24'(u);
    case (y)
      0: e.code = 8'h10;
      1: begin e.code = 8'h11; e.data[5:4] = {1'b0, cause}; end
      2: e.code = 8'h12;
      3: e.code = 8'h13;
      4: begin e.code = 8'h13; e.data[4] = 1'b1; end
      5: begin e.code = 8'h14; e.data[4] = 1'b1; end
      default: e.code = 8'h14;
    endcase
    return e;
  endfunction

  function automatic logic [16:0] order_key(input entry_t e, input int source);
    int index;
    index = source == AUDIT ? 0 : source < PORTS ? source : (source - PORTS) % 16;
    return {e.code, 4'(index), 4'd0, e.data[4]};
  endfunction

  task automatic clear_inputs();
    ev_crc = '0; ev_void = '0; ev_framing = '0; ev_frame_time = '0;
    ev_line_time = '0; ev_line_count = '0; ev_line_length = '0;
    event_valid = '0;
    verdict_valid = 1'b0;
    {verdict_unit, verdict_code, verdict_allocated, verdict_required} = 20'($urandom);
    // the causes, codes and data of idle inputs are noise
    ev_void_cause = 16'($urandom);
    for (int p = 0; p < PORTS; p++) begin
      event_code[8*p +: 8]   = 8'($urandom);
      event_data[24*p +: 24] = 24'($urandom);
    end
  endtask

  task automatic raise(input int source);
    int y, u;
    if (source == AUDIT) return;
    if (source < PORTS) begin
      event_valid[source] = 1'b1;
      event_code[8*source +: 8] = PORT_CODES[source];
      return;
    end
    y = (source - PORTS) / 16;
    u = (source - PORTS) % 16;
    case (y)
      0: ev_crc[u] = 1'b1;
      1: ev_void[u] = 1'b1;
      2: ev_framing[u] = 1'b1;
      3: ev_frame_time[u] = 1'b1;
      4: ev_line_time[u] = 1'b1;
      5: ev_line_count[u] = 1'b1;
      default: ev_line_length[u] = 1'b1;
    endcase
  endtask

  // drive the chosen sources this cycle and append them to the reference in
  // code order, then unit or port order, then data bit 4
  task automatic emit_cycle(input int sources [$]);
    entry_t          entries [$];
    logic [16:0]     keys [$];
    longint unsigned stamp;
    stamp = now_time();
    foreach (sources[i]) begin
      int u;
      raise(sources[i]);
      u = (sources[i] - PORTS) % 16;
      entries.push_back(describe(sources[i], stamp, ev_void_cause[u & 15],
                                 event_data[24*(sources[i] % PORTS) +: 24]));
      keys.push_back(order_key(entries[$], sources[i]));
    end
    for (int i = 1; i < entries.size(); i++) begin
      for (int j = i; j > 0 && keys[j] < keys[j-1]; j--) begin
        entry_t      e;
        logic [16:0] k;
        e = entries[j];
        k = keys[j];
        entries[j] = entries[j-1]; entries[j-1] = e;
        keys[j] = keys[j-1];       keys[j-1] = k;
      end
    end
    foreach (entries[i]) begin
      expected.push_back(entries[i]);
      expected_tick.push_back(tick);
    end
    generated += entries.size();
  endtask

  function automatic void random_sources(input int count, ref int sources [$]);
    for (int i = 0; i < FLAGS; i++) pick_list[i] = i;
    for (int i = 0; i < count; i++) begin
      int j, t;
      j = i + int'($urandom_range(FLAGS - 1 - i));
      t = pick_list[i];
      pick_list[i] = pick_list[j];
      pick_list[j] = t;
      sources.push_back(pick_list[i]);
    end
  endfunction

  // an audit commit of the cycle has its place already
  function automatic int choose_count(input bit audit_now);
    int slot, room_events, room_cycles, draw;
    slot = int'(tick % WINDOW);
    room_events = WINDOW_EVENTS - (window_event_sum - window_events[slot]) - int'(audit_now);
    room_cycles = WINDOW_CYCLES - (window_cycle_sum - window_cycles[slot]);
    if ((room_cycles <= 0 && !audit_now) || room_events <= 0) return 0;
    draw = int'($urandom_range(999));
    if (draw < 25) return room_events > FLAGS ? FLAGS : room_events;
    if (draw < 45) return 1 + int'($urandom_range((room_events > FLAGS ? FLAGS : room_events) - 1));
    if (draw < 300) return 1 + int'($urandom_range(room_events > 2 ? 2 : room_events - 1));
    return 0;
  endfunction

  task automatic account(input int count, input bit limited);
    int slot;
    slot = int'(tick % WINDOW);
    window_event_sum += count - window_events[slot];
    window_cycle_sum += (count != 0) - window_cycles[slot];
    window_events[slot] = count;
    window_cycles[slot] = count != 0;
    if (limited && count > 0 && (window_event_sum > WINDOW_EVENTS || window_cycle_sum > WINDOW_CYCLES)) window_violations++;
  endtask

  function automatic logic [31:0] state_word(input audit_entry_t e);
    return {9'd0, e.required, 2'd0, e.allocated, 5'd0, e.code};
  endfunction

  // at < 0: as soon as the pacing and the burst limit allow
  task automatic plan_verdict(input longint at, input int unit, input logic [2:0] code, input logic [5:0] allocated,
                              input logic [6:0] required);
    verdict_t v;
    v.at = at;
    v.unit = unit;
    v.entry = '{code, allocated, required};
    verdict_plan.push_back(v);
  endtask

  task automatic audit_reset();
    foreach (audit_entries[u]) audit_entries[u] = '0;
    audit_due = 1'b0;
    audit_count_model = 0;
    audit_copy_model = 0;
    snapshot_late = 1'b0;
    clear_late = 1'b0;
  endtask

  // the counter acts on the pulses in the cycle after they leave the unit
  task automatic audit_count(input bit increment);
    if (snapshot_late) audit_copy_model = audit_count_model;
    if (clear_late) audit_count_model = increment;
    else            audit_count_model += increment;
    snapshot_late = stat_snapshot;
    clear_late = stat_clear;
  endtask

  function automatic bit audit_room();
    int slot;
    slot = int'((tick + 1) % WINDOW);
    return WINDOW_EVENTS - (window_event_sum - window_events[slot]) >= 1
           && WINDOW_CYCLES - (window_cycle_sum - window_cycles[slot]) >= 1;
  endfunction

  // a verdict driven in this cycle is committed in the next one
  task automatic drive_verdict(input bit limited);
    verdict_t v;
    bit go;
    go = 1'b0;
    if (audit_paced && verdict_plan.size() == 0 && tick - audit_last_drive >= 256 + int'($urandom_range(40))) begin
      int unit;
      audit_entry_t e;
      unit = int'($urandom_range(15));
      e = audit_entries[unit];
      if ($urandom_range(9) < 7) e = '{3'($urandom_range(5)), 6'($urandom), 7'($urandom_range(64))};
      plan_verdict(-1, unit, e.code, e.allocated, e.required);
    end
    if (verdict_plan.size() == 0) return;
    v = verdict_plan[0];
    if (v.at >= 0) go = tick == v.at;
    else go = tick - audit_last_drive >= (audit_paced ? 256 : 20) && (!limited || audit_room())
              && !(throttle && mode != IDLE && expected.size() > 850);
    if (v.at >= 0 && tick > v.at) check(1'b0, $sformatf("verdict planned for cycle %0d missed", v.at));
    if (!go) return;
    void'(verdict_plan.pop_front());
    audit_last_drive = tick;
    verdict_valid = 1'b1;
    verdict_unit = 4'(v.unit);
    {verdict_code, verdict_allocated, verdict_required} = v.entry;
    if (v.entry != audit_entries[v.unit]) begin
      audit_entries[v.unit] = v.entry;
      audit_due = 1'b1;
      audit_error = v.entry.code == 3'd3 || v.entry.code == 3'd5;
      audit_data = {1'b0, v.entry.required, 2'd0, v.entry.allocated, 1'b0, v.entry.code, 4'(v.unit)};
      audit_events++;
    end else audit_unchanged++;
  endtask

  always @(negedge clk) begin
    int sources [$];
    int count;
    bit limited;
    sources.delete();
    limited = mode inside {LIMIT, LINK_DOWN, PATTERN} && !limit_waived;
    clear_inputs();
    count = 0;
    if (!rst) begin
      case (mode)
        LIMIT: begin
          count = choose_count(audit_due);
          if (throttle && expected.size() > 850) count = 0;
          random_sources(count, sources);
        end
        LINK_DOWN: begin
          if (tick % WINDOW == 0 && !(throttle && expected.size() > 850)) begin
            int others [$];
            if (tick == burst_watch) burst_seen = 1'b1;
            others.delete();
            sources.push_back(0);
            for (int u = 0; u < 16; u++) sources.push_back(PORTS + 16 + u);
            random_sources(12, others);
            foreach (others[i])
              if (sources.size() < 25 && others[i] != 0 && !(others[i] >= PORTS + 16 && others[i] < PORTS + 32))
                sources.push_back(others[i]);
            ev_void_cause = '0;
            count = sources.size();
          end
        end
        FLOOD: begin
          if (flood_budget > 0 && $urandom_range(9) != 0) begin
            count = 1 + int'($urandom_range(39));
            if (count > flood_budget) count = flood_budget;
            flood_budget -= count;
            random_sources(count, sources);
          end
        end
        EVERY: begin
          plan_verdict(-1, 0, 3'd3, audit_entries[0].allocated + 6'd1, 7'd18);
          mode = EVERY_NOW;
        end
        EVERY_NOW: begin
          for (int i = 0; i < FLAGS; i++) sources.push_back(i);
          count = FLAGS;
          mode = IDLE;
        end
        DIRECTED: begin
          if (tick == directed_tick) begin
            sources = directed_sources;
            count = sources.size();
          end
        end
        PATTERN: begin
          if (pattern.size() > 0) begin
            count = pattern.pop_front();
            random_sources(count, sources);
          end
        end
        default: ;
      endcase
      if (audit_due) begin
        sources.push_back(AUDIT);
        count++;
      end
      emit_cycle(sources);
      audit_count(audit_due && audit_error);
      audit_due = 1'b0;
      drive_verdict(limited);
    end else begin
      // events and verdicts offered during the reset must be ignored
      random_sources(int'($urandom_range(FLAGS)), sources);
      foreach (sources[i]) raise(sources[i]);
      verdict_valid = 1'($urandom);
      audit_reset();
    end
    account(count, limited);
    if (run_cycles > 0) begin
      run_cycles--;
      if (run_cycles == 0) mode = IDLE;
    end
  end

  // queue occupancy, for the log only
  int most_waiting = 0;
  always @(posedge clk) begin
    int waiting;
    waiting = int'(5'(dut.u_queue.write_pointer - dut.u_queue.release_pointer));
    if (waiting > most_waiting) most_waiting = waiting;
  end

  // tests
  task automatic restart_reference();
    expected.delete();
    expected_tick.delete();
    skipped = 0;
    last_matched_tick = -1;
  endtask

  task automatic test_register_map();
    logic [15:0] read_only [7] = '{TIME_LOW, TIME_HIGH, EVENT_COUNT, EVENT_LOST, EVENT_HEAD0, EVENT_HEAD1, EVENT_HEAD2};
    logic [7:0]  misaligned [10] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h0B, 8'h21, 8'h22, 8'h23};
    logic [15:0] elsewhere [7] = '{16'h0000, 16'h0700, 16'h0900, 16'h0A00, 16'h1800, 16'h8800, 16'h0920};
    logic [31:0] value;
    bit err, answered;
    longint request_tick;
    longint unsigned request_time;

    // read-only and write-only registers
    read_reg(STAT_CONTROL, value);
    check(value == 0, "STAT_CONTROL reads 0");
    read_reg(EVENT_POP, value);
    check(value == 0, "EVENT_POP reads 0");
    read_reg(EVENT_HEAD0, value);
    check(value == 0, "EVENT_HEAD0 of an empty log");
    read_reg(EVENT_HEAD1, value);
    check(value == 0, "EVENT_HEAD1 of an empty log");
    read_reg(EVENT_HEAD2, value);
    check(value == 0, "EVENT_HEAD2 of an empty log");
    foreach (read_only[i]) begin
      logic [15:0] address;
      address = read_only[i];
      access(1'b1, address, 32'hFFFF_FFFF, value, err, answered, request_tick, request_time);
      check(!err, $sformatf("write to read-only %04h has status 1", address));
    end

    // empty pops and pops of 0
    write_reg(EVENT_POP, 32'd1, request_tick);
    write_reg(EVENT_POP, 32'hFFFF_FFFE, request_tick);
    expect_count_lost(0, 0, "after pops of an empty log");

    // holes, misaligned addresses and other pages
    for (int offset = 'h28; offset < 'h100; offset += 4) begin
      if (offset >= 'h40 && offset < 'h80) continue;
      access(1'($urandom), {8'h08, 8'(offset)}, $urandom, value, err, answered, request_tick, request_time);
      check(err, $sformatf("offset %02h has no register", offset));
    end
    foreach (misaligned[i]) begin
      logic [7:0] offset;
      offset = misaligned[i];
      access(1'($urandom), {8'h08, offset}, 32'hFFFF_FFFF, value, err, answered, request_tick, request_time);
      check(err, $sformatf("misaligned offset %02h", offset));
    end
    foreach (elsewhere[i]) begin
      logic [15:0] address;
      address = elsewhere[i];
      access(1'b1, address, 32'h7, value, err, answered, request_tick, request_time);
      access(1'b0, address, 32'h0, value, err, answered, request_tick, request_time);
    end
    check(snapshot_seen.size() == 0 && clear_seen.size() == 0, "pulse without a STAT_CONTROL write");
    expect_count_lost(0, 0, "after the register map");
  endtask

  task automatic test_pulses();
    longint request_tick;
    logic [31:0] value;
    for (int bits = 0; bits < 16; bits++) begin
      snapshot_seen.delete();
      clear_seen.delete();
      write_reg(STAT_CONTROL, 32'(bits) | ($urandom & 32'hFFFF_FFF0), request_tick);
      idle(4);
      check(snapshot_seen.size() == int'(bits[0]), $sformatf("STAT_CONTROL %0h: %0d snapshot pulses", bits, snapshot_seen.size()));
      check(clear_seen.size() == int'(bits[1]), $sformatf("STAT_CONTROL %0h: %0d clear pulses", bits, clear_seen.size()));
      if (bits[0] && snapshot_seen.size() == 1)
        check(snapshot_seen[0] > request_tick && snapshot_seen[0] <= request_tick + 16, "snapshot pulse outside the access");
      if (bits[1] && clear_seen.size() == 1)
        check(clear_seen[0] > request_tick && clear_seen[0] <= request_tick + 16, "clear pulse outside the access");
      if (bits[0] && bits[1] && snapshot_seen.size() == 1 && clear_seen.size() == 1)
        check(snapshot_seen[0] == clear_seen[0], "snapshot and clear of one write in different cycles");
    end
    snapshot_seen.delete();
    clear_seen.delete();
    read_reg(STAT_CONTROL, value);
    idle(4);
    check(snapshot_seen.size() == 0 && clear_seen.size() == 0, "pulse on a STAT_CONTROL read");
  endtask

  // the time is forced near its carries because 2^32 cycles are out of reach
  task automatic set_time(input longint unsigned value);
    @(negedge clk);
    force dut.time_now = value[39:0];
    #1 release dut.time_now;
    offset = (value - cycles) & TIME_MASK;
  endtask

  task automatic test_time();
    longint unsigned carries [3] = '{64'h00_FFFF_FFE0, 64'h7F_FFFF_FFF0, 64'hFF_FFFF_FFE0};
    longint unsigned crossings [2] = '{64'h00_FFFF_FFC0, 64'hFF_FFFF_FFC0};
    logic [31:0] low, high, again;
    longint request_tick;
    repeat (8) begin
      check_time_read();
      idle(int'($urandom_range(30)));
    end

    // carries into the high byte and the wrap of the 40 bits
    foreach (carries[i]) begin
      set_time(carries[i]);
      repeat (12) check_time_read();
    end

    // TIME_HIGH holds until the next TIME_LOW read
    set_time(64'h12_FFFF_FFF8);
    read_reg(TIME_LOW, low);
    idle(40);
    read_reg(TIME_HIGH, high);
    read_reg(TIME_HIGH, again);
    check(high == 32'h12 && again == 32'h12, $sformatf("TIME_HIGH %0h %0h after the carry, expected 12", high, again));
    write_reg(TIME_LOW, 32'd0, request_tick);
    read_reg(TIME_HIGH, high);
    check(high == 32'h12, "a TIME_LOW write changed TIME_HIGH");
    check_time_read();

    // event times across the carries
    foreach (crossings[i]) begin
      set_time(crossings[i]);
      throttle = 1'b1;
      mode = LIMIT;
      idle(200);
      mode = IDLE;
      idle(200);
      drain(1'b0);
      expect_count_lost(0, 0, "after the time carries");
    end
  endtask

  task automatic run_link_down(input int cycles_run, input bit paced);
    logic [31:0] count;
    entry_t seen;
    throttle = 1'b1;
    run_cycles = cycles_run;
    mode = LINK_DOWN;
    audit_paced = paced;
    while (mode != IDLE) begin
      read_reg(EVENT_COUNT, count);
      if (count != 0) begin
        take_entry(seen);
        compare_strict(seen);
      end
    end
    audit_quiet();
    idle(300);
    drain(1'b0);
    check(expected.size() == 0, $sformatf("%0d link-down events not in the log", expected.size()));
    expect_count_lost(0, 0, "after the link-down bursts");
  endtask

  task automatic test_link_down(input int windows);
    run_link_down(windows * WINDOW, 1'b1);
  endtask

  task automatic test_limit(input int cycles_run);
    logic [31:0] count;
    entry_t seen;
    throttle = 1'b1;
    run_cycles = cycles_run;
    mode = LIMIT;
    audit_paced = 1'b1;
    while (mode != IDLE) begin
      read_reg(EVENT_COUNT, count);
      if (count != 0) begin
        take_entry(seen);
        compare_strict(seen);
      end
      if ($urandom_range(15) == 0) check_time_read();
    end
    audit_quiet();
    idle(300);
    drain(1'b0);
    check(expected.size() == 0, $sformatf("%0d events not in the log", expected.size()));
    expect_count_lost(0, 0, "after traffic at the limit");
  endtask

  // random traffic at the limit in stretches the log can hold, read afterwards
  task automatic test_limit_stretches(input int stretches);
    longint start;
    repeat (stretches) begin
      start = generated;
      throttle = 1'b0;
      mode = LIMIT;
      wait (generated >= start + 900);
      mode = IDLE;
      idle(300);
      drain(1'b0);
      expect_count_lost(0, 0, "after a stretch at the limit");
    end
  endtask

  // directed patterns at the limit, repeated every window: a large cycle
  // ahead of fifteen single ones, in the middle of them, and sixteen even cycles
  task automatic run_pattern(input int shape [$], input string what);
    pattern.delete();
    repeat (6) begin
      foreach (shape[i]) pattern.push_back(shape[i]);
      repeat (WINDOW - shape.size()) pattern.push_back(0);
    end
    mode = PATTERN;
    wait (pattern.size() == 0);
    mode = IDLE;
    idle(200);
    drain(1'b0);
    expect_count_lost(0, 0, what);
  endtask

  task automatic test_limit_patterns();
    int shape [$];
    shape = '{71, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    run_pattern(shape, "large cycle first");
    shape = '{1, 1, 1, 1, 1, 1, 1, 71, 1, 1, 1, 1, 1, 1, 1, 1};
    run_pattern(shape, "large cycle in the middle");
    shape = '{6, 6, 6, 6, 6, 6, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5};
    run_pattern(shape, "sixteen even cycles");
    shape = '{86};
    run_pattern(shape, "one cycle of 86");
    shape = '{40};
    repeat (60) shape.push_back(0);
    repeat (14) shape.push_back(1);
    shape.push_back(32);
    run_pattern(shape, "large cycles at both ends");
  endtask

  // one cycle more than the limit allows, so the last single cycle is dropped
  task automatic test_beyond();
    logic [31:0] lost;
    longint last_tick, request_tick;
    limit_waived = 1'b1;
    pattern.delete();
    pattern.push_back(71);
    repeat (16) pattern.push_back(1);
    mode = PATTERN;
    wait (pattern.size() == 0);
    mode = IDLE;
    idle(WINDOW);
    limit_waived = 1'b0;
    idle(110);
    last_tick = expected_tick[expected_tick.size() - 1];
    read_reg(EVENT_LOST, lost);
    check(lost == 1, $sformatf("beyond the limit: EVENT_LOST %0d, expected 1", lost));
    skipped = 0;
    last_matched_tick = -1;
    drain(1'b1);
    check(skipped == 0 && expected.size() == 1 && expected_tick[0] == last_tick,
          "beyond the limit: another cycle than the last was dropped");
    restart_reference();
    write_reg(STAT_CONTROL, 32'h4, request_tick);
    expect_count_lost(0, 0, "after the clear beyond the limit");
  endtask

  task automatic test_full();
    entry_t seen;
    logic [31:0] value;
    longint total, kept_new, start;

    start = generated;
    throttle = 1'b0;
    mode = LIMIT;
    wait (generated >= start + 1500);
    mode = IDLE;
    idle(300);
    total = expected.size();
    expect_count_lost(1024, total - 1024, "with the log full");
    for (int i = 0; i < 100; i++) begin
      take_entry(seen);
      compare_strict(seen);
    end

    // newer events behind the full stretch
    for (int i = 924; i < total - 100; i++) begin
      expected.delete(924);
      expected_tick.delete(924);
    end
    pattern.delete();
    repeat (10) begin
      pattern.push_back(5);
      repeat (20) pattern.push_back(0);
    end
    kept_new = 50;
    mode = PATTERN;
    wait (pattern.size() == 0);
    mode = IDLE;
    idle(200);
    expect_count_lost(924 + kept_new, total - 1024, "after refilling");
    drain(1'b0);
    check(expected.size() == 0, $sformatf("%0d entries of the full log missing", expected.size()));
    read_reg(EVENT_LOST, value);
    check(value == 32'(total - 1024), "EVENT_LOST changed by pops");
  endtask

  task automatic test_flood();
    logic [31:0] lost;
    longint flood_start, request_tick;
    write_reg(STAT_CONTROL, 32'h4, request_tick);
    restart_reference();
    expect_count_lost(0, 0, "before the flood");
    flood_start = generated;
    flood_budget = 900;
    mode = FLOOD;
    wait (flood_budget == 0);
    mode = IDLE;
    idle(1200);
    read_reg(EVENT_LOST, lost);
    drain(1'b1);
    if (expected.size() > 0) check(expected_tick[0] != last_matched_tick, "part of the last cycle missing");
    skipped += expected.size();
    expected.delete();
    expected_tick.delete();
    check(lost == 32'(skipped), $sformatf("flood: EVENT_LOST %0d, %0d events missing", lost, skipped));
    check(lost != 0, "flood: the queue never overflowed");
    $display("flood: %0d events, %0d lost, %0d cycles waiting at most", generated - flood_start, lost, most_waiting);
    write_reg(STAT_CONTROL, 32'h4, request_tick);
    expect_count_lost(0, 0, "after clearing the flood");
  endtask

  // an event is counted from the seventh cycle after its own
  task automatic test_latency();
    logic [31:0] count;
    bit err, answered;
    longint request_tick;
    longint unsigned request_time;
    for (int wait_cycles = 6; wait_cycles <= 7; wait_cycles++) begin
      pattern.delete();
      pattern.push_back(1);
      mode = PATTERN;
      wait (pattern.size() == 0);
      mode = IDLE;
      repeat (wait_cycles - 1) @(negedge clk);
      access(1'b0, EVENT_COUNT, 0, count, err, answered, request_tick, request_time);
      check(request_tick == expected_tick[0] + wait_cycles, "latency test timing");
      check(count == 32'(wait_cycles == 7), $sformatf("EVENT_COUNT %0d cycles after an event: %0d", wait_cycles, count));
      idle(20);
      drain(1'b0);
    end
  endtask

  task automatic test_every();
    mode = EVERY;
    wait (mode == IDLE);
    idle(300);
    expect_count_lost(FLAGS + 1, 0, "after a cycle with every event");
    drain(1'b0);
  endtask

  // a clear in mid-traffic keeps exactly the events from the cycle after
  // the request on
  task automatic test_clear();
    longint request_tick;
    repeat (4) begin
      throttle = 1'b1;
      mode = LIMIT;
      idle(int'($urandom_range(50, 400)));
      write_reg(STAT_CONTROL, 32'h4, request_tick);
      while (expected.size() > 0 && expected_tick[0] <= request_tick) begin
        void'(expected.pop_front());
        void'(expected_tick.pop_front());
      end
      idle(int'($urandom_range(0, 300)));
      mode = IDLE;
      idle(300);
      drain(1'b0);
      expect_count_lost(0, 0, "after a clear in traffic");
    end

    // a clear also zeroes EVENT_LOST
    restart_reference();
    flood_budget = 600;
    mode = FLOOD;
    wait (flood_budget == 0);
    mode = IDLE;
    idle(2);
    write_reg(STAT_CONTROL, 32'h4, request_tick);
    restart_reference();
    idle(800);
    expect_count_lost(0, 0, "after a clear of a flood");
  endtask

  // a core reset of five cycles at a random point of traffic, released just
  // before the first cycle after it
  task automatic reset_in_traffic(input mode_t traffic, input int shortest, input int longest);
    throttle = 1'b1;
    mode = traffic;
    idle(int'($urandom_range(shortest, longest)));
    #(1.0 + $urandom_range(8));
    rst = 1'b1;
    mode = IDLE;
    audit_paced = 1'b0;
    verdict_plan.delete();
    restart_reference();
    offset = 0;
    idle(5);
    restart_reference();
    #0.5;
    rst = 1'b0;
    clear_inputs();
  endtask

  // core reset in mid-traffic, then an access and events in the first cycle
  task automatic test_reset();
    entry_t reset_entry;
    logic [31:0] value;
    bit err, answered;
    longint request_tick;
    longint unsigned request_time;
    repeat (3) begin
      flood_budget = 500;
      reset_in_traffic(int'($urandom_range(1)) ? LIMIT : FLOOD, 20, 300);
      // the first cycle after the reset: cycle 0
      ev_crc[3] = 1'b1;
      reset_entry.stamp = 40'd0;
      reset_entry.code  = 8'h10;
      reset_entry.data  = 24'd3;
      expected.push_back(reset_entry);
      expected_tick.push_back(tick);
      reg_req   = 1'b1;
      reg_write = 1'b0;
      reg_addr  = TIME_LOW;
      outstanding = 1'b1;
      @(negedge clk);
      reg_req = 1'b0;
      for (int n = 2; n <= 16 && !reg_ack; n++) @(negedge clk);
      check(reg_ack && !reg_err && reg_rdata == 32'd1, $sformatf("TIME_LOW read in the first cycle after reset: %0d", reg_rdata));
      idle(50);
      access(1'b0, EVENT_LOST, 0, value, err, answered, request_tick, request_time);
      check(value == 0, "EVENT_LOST after reset");
      drain(1'b0);
      check(expected.size() == 0, "event of the first cycle after reset");
    end
  endtask

  // audit entries
  task automatic audit_quiet();
    audit_paced = 1'b0;
    wait (verdict_plan.size() == 0);
    idle(2);
  endtask

  function automatic logic [15:0] state_address(input int unit);
    return AUDIT_STATE0 + 16'(4 * unit);
  endfunction

  task automatic expect_states(input string what);
    logic [31:0] value;
    for (int u = 0; u < 16; u++) begin
      read_reg(state_address(u), value);
      check(value == state_word(audit_entries[u]),
            $sformatf("%s: AUDIT_STATE%0d %06h, expected %06h", what, u, value, state_word(audit_entries[u])));
    end
  endtask

  task automatic expect_audit_errors(input longint count, input string what);
    logic [31:0] value;
    longint request_tick;
    write_reg(STAT_CONTROL, 32'h1, request_tick);
    idle(4);
    read_reg(AUDIT_ERRORS, value);
    check(value == 32'(count), $sformatf("%s: AUDIT_ERRORS %0d, expected %0d", what, value, count));
    check(audit_copy_model == count, $sformatf("%s: the model counts %0d", what, audit_copy_model));
  endtask

  // waits at a negedge until tick is one before at, so that an access starts at at
  task automatic wait_before(input longint at);
    check(tick < at, $sformatf("cycle %0d already passed", at));
    while (tick < at - 1) @(negedge clk);
  endtask

  task automatic test_audit_registers();
    logic [31:0] value;
    longint request_tick;
    expect_states("after the reset");
    read_reg(AUDIT_ERRORS, value);
    check(value == 0, $sformatf("AUDIT_ERRORS %0d after the reset", value));
    write_reg(AUDIT_ERRORS, 32'hFFFF_FFFF, request_tick);
    write_reg(state_address(3), 32'hFFFF_FFFF, request_tick);
    write_reg(state_address(15), 32'h0015_0305, request_tick);
    read_reg(AUDIT_ERRORS, value);
    check(value == 0, "AUDIT_ERRORS written");
    expect_states("after writes");
  endtask

  // every verdict, the counts, and an unchanged entry neither logged nor counted
  task automatic test_audit_changes();
    int plan [25][4];
    longint request_tick;
    int logged;
    write_reg(STAT_CONTROL, 32'h7, request_tick);
    restart_reference();
    plan = '{'{3, 0, 0, 0}, '{7, 0, 0, 0}, '{15, 0, 0, 0}, '{0, 0, 0, 0},
             '{3, 3, 2, 5}, '{3, 3, 2, 5}, '{3, 3, 3, 5}, '{3, 2, 5, 5}, '{3, 4, 9, 5}, '{3, 5, 9, 0},
             '{3, 1, 9, 0}, '{3, 0, 0, 0}, '{3, 0, 0, 0}, '{3, 5, 4, 0}, '{3, 5, 4, 0}, '{7, 0, 0, 0},
             '{15, 3, 63, 64}, '{0, 4, 63, 1}, '{0, 5, 63, 0}, '{0, 5, 63, 0}, '{9, 2, 1, 1}, '{9, 2, 1, 2},
             '{9, 5, 4, 0}, '{9, 1, 4, 0}, '{9, 5, 4, 0}};
    logged = audit_logged;
    foreach (plan[i]) plan_verdict(-1, plan[i][0], 3'(plan[i][1]), 6'(plan[i][2]), 7'(plan[i][3]));
    audit_quiet();
    idle(20);
    drain(1'b0);
    check(expected.size() == 0, "audit events missing");
    check(audit_logged - logged >= 17, $sformatf("%0d audit events logged", audit_logged - logged));
    expect_states("after every verdict");
    // a standing error is counted again after a hold
    expect_audit_errors(8, "after every verdict");
    expect_count_lost(0, 0, "after every verdict");
  endtask

  // commit cycle, event time and order in the cycle, and AUDIT_STATE from the cycle after the commit
  task automatic test_audit_timing();
    logic [31:0] value;
    bit err, answered;
    longint request_tick, at;
    longint unsigned request_time;
    audit_entry_t old_entry, new_entry;
    entry_t seen;
    logic [7:0] codes [$];
    logic [7:0] order [9] = '{8'h05, 8'h10, 8'h11, 8'h13, 8'h14, 8'h14, 8'h15, 8'h20, 8'h30};
    for (int d = -1; d <= 2; d++) begin
      @(negedge clk);
      old_entry = audit_entries[9];
      new_entry = '{3'(d + 2), old_entry.allocated + 6'd1, 7'(d + 40)};
      at = tick + 8;
      plan_verdict(at, 9, new_entry.code, new_entry.allocated, new_entry.required);
      wait_before(at + d);
      access(1'b0, state_address(9), 32'd0, value, err, answered, request_tick, request_time);
      check(request_tick == at + d, "AUDIT_STATE read timing");
      if (d < 0) check(value == state_word(old_entry), $sformatf("AUDIT_STATE9 read %0d cycles after the verdict: %06h", d, value));
      else if (d == 2) check(value == state_word(new_entry), $sformatf("AUDIT_STATE9 read 2 cycles after the verdict: %06h", value));
      else check(value == state_word(old_entry) || value == state_word(new_entry),
                 $sformatf("AUDIT_STATE9 read %0d cycles after the verdict: %06h, neither entry", d, value));
      idle(20);
      drain(1'b0);
    end

    // one cycle with flags, ports and the audit entry
    @(negedge clk);
    at = tick + 8;
    old_entry = audit_entries[12];
    plan_verdict(at, 12, 3'd4, old_entry.allocated + 6'd1, 7'd7);
    directed_sources = '{4, PORTS + 2, PORTS + 96 + 2, PORTS + 80 + 2, 5, 8, PORTS + 16 + 3, PORTS + 48 + 1};
    directed_tick = at + 1;
    mode = DIRECTED;
    idle(12);
    mode = IDLE;
    idle(20);
    read_reg(EVENT_COUNT, value);
    while (value != 0) begin
      take_entry(seen);
      codes.push_back(seen.code);
      compare_strict(seen);
      read_reg(EVENT_COUNT, value);
    end
    check(codes.size() == 9, $sformatf("%0d entries of one cycle, expected 9", codes.size()));
    foreach (codes[i]) check(i < 9 && codes[i] == order[i], $sformatf("entry %0d of one cycle has code %02h", i, codes[i]));
  endtask

  // clear against a commit from one cycle before to four after the write
  task automatic test_audit_clear();
    logic [31:0] value;
    longint request_tick, at;
    audit_entry_t e;
    for (int d = -1; d <= 4; d++) begin
      write_reg(STAT_CONTROL, 32'h3, request_tick);
      idle(10);
      at = tick + 10;
      e = audit_entries[5];
      plan_verdict(at + d - 1, 5, 3'd3, e.allocated + 6'd1, 7'(d + 20));
      wait_before(at);
      write_reg(STAT_CONTROL, 32'h2, request_tick);
      check(request_tick == at, "clear timing");
      idle(10);
      expect_audit_errors(d >= 2 ? 1 : 0, $sformatf("commit %0d cycles after the clear", d));
    end

    // snapshot and clear in one write, a commit in the cycle they act
    write_reg(STAT_CONTROL, 32'h3, request_tick);
    e = audit_entries[6];
    plan_verdict(-1, 6, 3'd5, e.allocated + 6'd1, 7'd0);
    plan_verdict(-1, 6, 3'd3, e.allocated + 6'd2, 7'd9);
    audit_quiet();
    idle(10);
    at = tick + 10;
    plan_verdict(at + 1, 6, 3'd5, e.allocated + 6'd3, 7'd0);
    wait_before(at);
    write_reg(STAT_CONTROL, 32'h3, request_tick);
    idle(4);
    read_reg(AUDIT_ERRORS, value);
    check(value == 2, $sformatf("snapshot with a clear: AUDIT_ERRORS %0d, expected 2", value));
    expect_audit_errors(1, "after a snapshot with a clear");

    // a clear leaves the entries, so an unchanged one is not counted again
    write_reg(STAT_CONTROL, 32'h2, request_tick);
    e = audit_entries[6];
    plan_verdict(-1, 6, e.code, e.allocated, e.required);
    audit_quiet();
    idle(10);
    expect_states("after the clears");
    expect_audit_errors(0, "an unchanged entry after a clear");
    drain(1'b0);
  endtask

  // sixteen units under-allocated 256 cycles apart, the first right after a link-down burst
  task automatic test_audit_burst();
    longint request_tick, first;
    int logged;
    write_reg(STAT_CONTROL, 32'h7, request_tick);
    restart_reference();
    idle(2);
    first = tick + 200 + (WINDOW - (tick + 200) % WINDOW);
    for (int u = 0; u < 16; u++)
      plan_verdict(first + 256 * u, u, 3'd3, audit_entries[u].allocated + 6'd1, 7'(u + 40));
    burst_watch = first;
    burst_seen = 1'b0;
    logged = audit_logged;
    run_link_down(int'(first - tick) + 16 * 256 + WINDOW, 1'b0);
    check(burst_seen, "no link-down burst in the cycle before the first commit");
    check(audit_logged - logged == 16, $sformatf("%0d of 16 audit events logged", audit_logged - logged));
    expect_audit_errors(16, "after sixteen audit errors behind link-down bursts");
  endtask

  // core reset: every entry none at once, the counter and its copy 0
  task automatic test_audit_reset();
    logic [31:0] value;
    longint request_tick;
    for (int u = 0; u < 16; u++) plan_verdict(-1, u, 3'd5, 6'(u + 1), 7'd0);
    audit_quiet();
    expect_audit_errors(audit_count_model, "before the reset");
    audit_paced = 1'b1;
    reset_in_traffic(LIMIT, 300, 900);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = state_address(5);
    outstanding = 1'b1;
    @(negedge clk);
    reg_req = 1'b0;
    for (int n = 2; n <= 16 && !reg_ack; n++) @(negedge clk);
    check(reg_ack && !reg_err && reg_rdata == 0,
          $sformatf("AUDIT_STATE5 in the first cycle after the reset: err %b, %06h", reg_err, reg_rdata));
    idle(20);
    expect_states("after the reset");
    read_reg(AUDIT_ERRORS, value);
    check(value == 0, $sformatf("AUDIT_ERRORS %0d after the reset", value));
    plan_verdict(-1, 2, 3'd0, 6'd0, 7'd0);
    plan_verdict(-1, 2, 3'd3, 6'd1, 7'd2);
    plan_verdict(-1, 4, 3'd5, 6'd8, 7'd0);
    audit_quiet();
    idle(10);
    read_reg(AUDIT_ERRORS, value);
    check(value == 0, $sformatf("AUDIT_ERRORS %0d before the first snapshot after the reset", value));
    expect_audit_errors(2, "after the reset");
    expect_states("after the reset and two errors");
    drain(1'b0);
    check(expected.size() == 0, "audit events after the reset missing");
  endtask

  task automatic phase(input string what);
    if (tick > 10) $display("  at most %0d cycles waiting in the queue", most_waiting);
    most_waiting = 0;
    $display("%0d: %s, %0d failed checks so far", tick, what, failures);
  endtask

  initial begin
    for (int i = 0; i < WINDOW; i++) begin
      window_events[i] = 0;
      window_cycles[i] = 0;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle(2);

    phase("register map");     test_register_map();
    phase("audit registers");  test_audit_registers();
    phase("pulses");           test_pulses();
    phase("time");             test_time();
    phase("link-down bursts"); test_link_down(60);
    phase("limit, random");    test_limit(400000);
    phase("limit, stretches"); test_limit_stretches(40);
    phase("limit, patterns");  test_limit_patterns();
    phase("beyond the limit"); test_beyond();
    phase("latency");          test_latency();
    phase("every event");      test_every();
    phase("full log");         test_full();
    phase("flood");            test_flood();
    phase("clear");            test_clear();
    phase("audit changes");    test_audit_changes();
    phase("audit timing");     test_audit_timing();
    phase("audit clear");      test_audit_clear();
    phase("audit burst");      test_audit_burst();
    phase("audit reset");      test_audit_reset();
    phase("reset");            test_reset();
    phase("limit, random");    test_limit(8000);

    check(window_violations == 0, $sformatf("the driver broke the burst limit %0d times", window_violations));
    $display("stats_log: %0d events driven, at most %0d cycles waiting in the queue, %0d audit commits logged, %0d unchanged",
             generated, most_waiting, audit_events, audit_unchanged);
    if (failures == 0) $display("PASS stats_log");
    else               $display("FAIL stats_log, %0d failed checks", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL stats_log: time-out");
    $finish;
  end

endmodule
