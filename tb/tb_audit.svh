  import "DPI-C" function void tb_audit_core_reset();
  import "DPI-C" function void tb_audit_expect_pbn(input int id, input int pbn);
  import "DPI-C" function void tb_audit_plant_error();
  import "DPI-C" function void tb_audit_store(input longint time_now, input int id, input int required);
  import "DPI-C" function void tb_audit_clear_store(input longint time_now);
  import "DPI-C" function void tb_audit_sweep_end(input longint time_now);
  import "DPI-C" function void tb_audit_unit(input longint time_now, input int unit, input int id, input int count);
  import "DPI-C" function void tb_audit_switch(input longint time_now);
  import "DPI-C" function void tb_audit_hold(input longint time_now, input int mask);
  import "DPI-C" function void tb_audit_settle(input longint time_now, input int milliseconds);
  import "DPI-C" function void tb_audit_restart(input longint time_now);
  import "DPI-C" function void tb_audit_snapshot(input longint time_now);
  import "DPI-C" function void tb_audit_clear_counters(input longint time_now);
  import "DPI-C" function void tb_audit_reach(input longint time_now, input int unit);
  import "DPI-C" function void tb_audit_event(input longint time_now, input int data);
  import "DPI-C" function int  tb_audit_check(input longint limit_time);
  import "DPI-C" function int  tb_audit_entry(input int unit);
  import "DPI-C" function longint tb_audit_errors(input int snapshot);
  import "DPI-C" function longint tb_audit_next_reach();
  import "DPI-C" function longint tb_audit_walk_end();
  import "DPI-C" function int  tb_audit_settle_ms();
  import "DPI-C" function int  tb_audit_required(input int pbn);
  import "DPI-C" function void tb_audit_summary(output longint walks, output longint commits, output longint logged,
                                                output longint counted, output longint reaches, output longint restarts,
                                                output longint ambiguous);

  localparam int AUDIT_SETTLE = 16'h0648, CAP_TRIGGER_SET = 16'h072C, CAP_TRIGGER_UNITS = 16'h0730;
  localparam int EVENT_COUNT = 16'h080C, EVENT_LOST = 16'h0810, EVENT_HEAD0 = 16'h0814, EVENT_HEAD1 = 16'h0818;
  localparam int EVENT_HEAD2 = 16'h081C, EVENT_POP = 16'h0820, AUDIT_ERRORS = 16'h0824, AUDIT_STATE0 = 16'h0840;
  localparam int STREAM_VOIDED = 'h24, STREAM_CRC_ERRORS = 'h20;

  // taps of the audit, the event time and the capture
`ifdef TB_AUDIT_PROBES
`ifndef TB_AUDIT
  `define TB_AUDIT dut.u_engine.u_audit
`endif
`ifndef TB_AUDIT_RESTART
  `define TB_AUDIT_RESTART `TB_AUDIT.restart
`endif
`ifndef TB_AUDIT_STORE_WRITE
  `define TB_AUDIT_STORE_WRITE `TB_AUDIT.store_update
  `define TB_AUDIT_STORE_ID `TB_AUDIT.store_address
  `define TB_AUDIT_STORE_DATA `TB_AUDIT.store_data
`endif
`ifndef TB_AUDIT_SWEEP
  `define TB_AUDIT_SWEEP `TB_AUDIT.sweeping
`endif
`ifndef TB_HOLD
  `define TB_HOLD dut.u_transport.u_demux.hold
`endif
`endif

  bit     audit_monitor_on = 0;
  longint last_store_time = -1;
  bit     audit_in_reset = 0;
  bit     audit_sweep_last = 0;
  logic [15:0] audit_hold_last = '0;
  longint audit_core_resets = 0;

  // CRC strobes at the capture unit and arms of the capture, in event time
  typedef struct {
    longint time_now;
    int     units;
  } strobe_t;

  strobe_t crc_strobes [$];
  longint  capture_arms [$];
  bit      strobe_recording = 0;

  function automatic longint event_time();
`ifdef TB_AUDIT_PROBES
    return longint'(dut.u_stats.time_now);
`else
    return 0;
`endif
  endfunction

  function automatic int pending_count(input int unit);
    int count = 0;
    for (int slot = 1; slot < 64; slot++) count += tb_alloc_pending_owner(slot) == unit + 1;
    return count;
  endfunction

`ifdef TB_AUDIT_PROBES
  always @(posedge dut.clk_core) begin
    longint now;
    if (dut.u_stats.rst_core) begin
      if (!audit_in_reset) begin
        tb_audit_core_reset();
        audit_core_resets++;
      end
      audit_in_reset = 1;
      audit_hold_last = '0;
      audit_sweep_last = 0;
    end else begin
      audit_in_reset = 0;
      now = longint'(dut.u_stats.time_now);
      if (audit_monitor_on) begin
        // the active table is loaded at the switch edge, a cycle before act_switch
        if (dut.u_transport.act_switch) begin
          for (int n = 0; n < 16; n++) tb_audit_unit(now - 1, n, tb_alloc_unit_id(n), pending_count(n));
          tb_audit_switch(now);
        end
        if (`TB_HOLD !== audit_hold_last) begin
          tb_audit_hold(now, `TB_HOLD);
          audit_hold_last = `TB_HOLD;
        end
        if (`TB_AUDIT_STORE_WRITE && !`TB_AUDIT_SWEEP) begin
          tb_audit_store(now, `TB_AUDIT_STORE_ID, `TB_AUDIT_STORE_DATA);
          last_store_time = now;
        end
        if (`TB_AUDIT_SWEEP && !audit_sweep_last && now > 64) tb_audit_clear_store(now);
        if (!`TB_AUDIT_SWEEP && audit_sweep_last) tb_audit_sweep_end(now - 1);
        audit_sweep_last = `TB_AUDIT_SWEEP;
        if (dut.u_engine.reg_req && dut.u_engine.reg_write && dut.u_engine.reg_addr == AUDIT_SETTLE[15:0])
          tb_audit_settle(now, dut.u_engine.reg_wdata[11:0]);
        if (`TB_AUDIT_RESTART) tb_audit_restart(now);
        if (dut.u_engine.audit_reach) tb_audit_reach(now, dut.u_engine.audit_unit);

        // counters act on the pulses one cycle later
        if (dut.u_stats.stat_snapshot) tb_audit_snapshot(now + 1);
        if (dut.u_stats.stat_clear) tb_audit_clear_counters(now + 1);
      end
      if (strobe_recording) begin
        if (dut.u_capture.ev_crc != 0) crc_strobes.push_back('{now, dut.u_capture.ev_crc});
        if (dut.u_capture.reg_req && dut.u_capture.reg_write && dut.u_capture.reg_addr == CAP_CONTROL[15:0] &&
            dut.u_capture.reg_wdata[0])
          capture_arms.push_back(now);
      end
    end
  end
`endif

  // event log, read through EVENT_COUNT, EVENT_HEAD0 to 2 and EVENT_POP
  typedef struct {
    int     code;
    int     data;
    longint time_now;
  } log_entry_t;

  log_entry_t log_entries [$];
  longint     log_last_time = -1;
  int         audit_failures_seen = 0;

  task automatic drain_event_log(output int unsigned lost);
    /*verilator no_inline_task*/
    access_t list[$];
    int unsigned data[$];
    longint start = event_time();
    int unsigned count;
    batch('{rd(EVENT_COUNT), rd(EVENT_LOST)}, data);
    if (data.size() != 2) return;
    count = data[0];
    lost = data[1];
    while (count > 0) begin
      int take = count > 12 ? 12 : count;
      list.delete();
      for (int i = 0; i < take; i++) list = {list, rd(EVENT_HEAD0), rd(EVENT_HEAD1), rd(EVENT_HEAD2), wr(EVENT_POP, 1)};
      batch(list, data);
      if (data.size() != list.size()) return;
      for (int i = 0; i < take; i++) begin
        log_entry_t entry;
        entry.code = data[4 * i] >> 24;
        entry.data = data[4 * i] & 32'hFFFFFF;
        entry.time_now = {data[4 * i + 2][7:0], data[4 * i + 1]};
        if (entry.time_now < log_last_time && audit_core_resets == 0)
          error($sformatf("event log: time %0d after %0d", entry.time_now, log_last_time));
        log_last_time = entry.time_now;
        log_entries.push_back(entry);
        if (entry.code == 8'h15) tb_audit_event(entry.time_now, entry.data);
      end
      count -= take;
    end
    audit_failures_seen = tb_audit_check(start - 300);
  endtask

  task automatic wait_event_time(input longint limit_time);
    /*verilator no_inline_task*/
    while (event_time() < limit_time) #(1000000);
  endtask

  // the walk that is due, then its entries against the model
  task automatic wait_walk(input string what);
    /*verilator no_inline_task*/
    int unsigned lost;
    longint last_end;
    // the drain checks up to 300 cycles back, so a restart of the last few
    // microseconds must be older than that before the walk end is taken
    run_for(5.0);
    drain_event_log(lost);
    for (int attempt = 0; attempt < 4; attempt++) begin
      last_end = tb_audit_walk_end();
      if (last_end < 0) begin
        error($sformatf("%0s: no walk is due", what));
        return;
      end
      wait_event_time(last_end + 400);
      drain_event_log(lost);
      if (tb_audit_walk_end() < 0 || tb_audit_walk_end() > last_end + 400) break;
    end
    $display("%0s: walk ended at event time %0d (%0.1f us)", what, last_end, now_us());
  endtask

  // AUDIT_STATE of every unit and AUDIT_ERRORS after a snapshot, against the model
  task automatic check_audit_registers(input string what);
    /*verilator no_inline_task*/
    access_t list[$];
    int unsigned data[$];
    int unsigned lost;
    int bad = 0;
    write_reg(STAT_CONTROL, 32'h1);
    #(6000000);
    drain_event_log(lost);
    for (int n = 0; n < 16; n++) list.push_back(rd(AUDIT_STATE0 + 4 * n));
    list.push_back(rd(AUDIT_ERRORS));
    list.push_back(rd(AUDIT_SETTLE));
    batch(list, data);
    if (data.size() != 18) return;
    for (int n = 0; n < 16; n++)
      if (data[n] != tb_audit_entry(n)) begin
        bad++;
        if (bad <= 6) error($sformatf("%0s: AUDIT_STATE%0d %08h, the model gives %08h", what, n, data[n], tb_audit_entry(n)));
      end
    if (data[16] != tb_audit_errors(1))
      error($sformatf("%0s: AUDIT_ERRORS %0d, the model gives %0d", what, data[16], tb_audit_errors(1)));
    if (data[17] != tb_audit_settle_ms())
      error($sformatf("%0s: AUDIT_SETTLE %0d, the model gives %0d", what, data[17], tb_audit_settle_ms()));
    if (lost != 0) error($sformatf("%0s: EVENT_LOST %0d", what, lost));
    $display("%0s: AUDIT_ERRORS %0d, units %04h..%04h audited", what, data[16], data[0], data[15]);
  endtask

  task automatic audit_verify(input string what);
    /*verilator no_inline_task*/
    int unsigned lost;
    longint walks, commits, logged, counted, reaches, restarts, ambiguous;
    #(5000000);
    drain_event_log(lost);
    tb_audit_summary(walks, commits, logged, counted, reaches, restarts, ambiguous);
    $display("%0s: %0d walks, %0d commits, %0d logged, %0d counted, %0d reaches and %0d restarts checked, %0d ambiguous",
             what, walks, commits, logged, counted, reaches, restarts, ambiguous);
    if (audit_failures_seen != 0) error($sformatf("%0s: %0d audit checks failed against the model", what, audit_failures_seen));
    if (commits == 0) error($sformatf("%0s: no commit was checked", what));
  endtask

  // the audit's bring-up: transport, then node 0 and one sink written through the
  // topology registers, HPD, and MST enabled by the source
  localparam int AUDIT_ROOT_PBN = 2560;
  int  audit_seqno = 0;
  real pbn_latency_us [$];

  // the short forms scale the settle down, the full forms keep it long
  int  audit_settle_ms = 1;

  task automatic audit_bring_up(input bit messages, output bit ok);
    /*verilator no_inline_task*/
    access_t list[$];
    int unsigned value;
    int status;
    byte unsigned mst[$] = '{8'h07};
    ok = 0;
`ifndef TB_AUDIT_PROBES
    error("the slot-count audit is not in the image, so its probes were not built");
    return;
`endif
    void'($value$plusargs("settle_ms=%d", audit_settle_ms));
    if (inject == "audit_flip") tb_audit_plant_error();
    for (int n = 0; n < 16; n++) if (unit_plan[n].width == 0) unit_plan[n] = small_plan(n);
    tb_transport_start(seed);
    tp_monitor_on = 1;
    model_stepping = 1;
    audit_monitor_on = 1;
    bring_up();
    reg_read(AUDIT_SETTLE, value, status);
    if (status != 0) begin
      error($sformatf("AUDIT_SETTLE read status %0d: the audit is not in the image", status));
      return;
    end
    if (value != 100) error($sformatf("AUDIT_SETTLE reads %0d after reset, not 100", value));
    note_link_counters();
    configure_units();
    if (messages) begin
      source_start();
      tb_topo_clear(seed);
      tb_topo_node(0, 2, 3, 8'hFF, AUDIT_ROOT_PBN, 8'h00, 8'hFF, 0, 1);
      tb_topo_node(1, 3, 0, 8'hFF, AUDIT_ROOT_PBN, 8'h11, 0, 1, 1);
      void'(tb_topo_memory_word(0));
      list.push_back(wr(TOPOLOGY_ADDRESS, 0));
      for (int i = 0; i < 32; i++) list.push_back(wr(TOPOLOGY_DATA, tb_topo_memory_word(i)));
      list.push_back(wr(TOPOLOGY_ADDRESS, 32'h800));
      for (int i = 0; i < 32; i++) list.push_back(wr(TOPOLOGY_DATA, tb_topo_memory_word(32'h200 + i)));
      list.push_back(wr(SB_CONTROL_ADDRESS, 32'h1));
      batch_writes(list);
      plug_source(ok);
      if (!ok) return;
    end
    ok = 1;
  endtask

  // HPD seen by the front end, then MST enabled by the source
  task automatic plug_source(output bit ok);
    /*verilator no_inline_task*/
    int unsigned value;
    byte unsigned mst[$] = '{8'h07};
    real start = now_us();
    ok = 0;
    while (!tb_fe_state()[2] && now_us() - start < 300.0) #(1000000);
    if (!tb_fe_state()[2]) begin
      error("the front end never latched HPD");
      return;
    end
    aux_write(DPCD_MSTM_CTRL, mst, ok);
    read_reg(MSG_STATUS, value);
    if (!value[0]) error($sformatf("MSG_STATUS %02h: MST_EN not set after the source wrote MSTM_CTRL", value));
    ok = value[0];
  endtask

  // ALLOCATE_PAYLOAD to port 1 of node 0, checked against the topology's available PBN
  task automatic payload_pbn(input int id, input int pbn);
    /*verilator no_inline_task*/
    byte unsigned body[$];
    ready_t timing;
    int accepted;
    longint sent;
    body_allocate(body, 1, id, pbn);
    accepted = tb_expect_allocate(0, 1, id, pbn);
    if (accepted) tb_audit_expect_pbn(id, pbn);
    sent = event_time();
    transact(0, body, audit_seqno, 1, $sformatf("ALLOCATE_PAYLOAD of ID %0d with PBN %0d", id, pbn), timing);
    audit_seqno ^= 1;
    if (accepted && last_store_time > sent) pbn_latency_us.push_back(real'(last_store_time - sent) / 90.0);
  endtask

  // DPCD allocation of a new or known ID, through DPCD_DATA
  task automatic payload_slots(input int id, input int count);
    /*verilator no_inline_task*/
    bit accepted, known = 0;
    for (int n = 0; n < 16; n++) known |= tb_alloc_unit_id(n) == id;
    allocate(id, known ? 1 : tb_alloc_used() + 1, count, accepted);
    if (!accepted) error($sformatf("the model rejected the allocation of ID %0d to %0d slots", id, count));
  endtask

  task automatic payload_act();
    /*verilator no_inline_task*/
    real waited;
    longint first;
    wait_update_status(0, 100.0, waited);
    act_and_wait(first);
  endtask

  function automatic int unit_of_id(input int id);
    for (int n = 0; n < 16; n++) if (tb_alloc_unit_id(n) == id) return n;
    return -1;
  endfunction

  task automatic apply_settle();
    /*verilator no_inline_task*/
    if (audit_settle_ms != 100) write_settle(audit_settle_ms);
  endtask

  task automatic write_settle(input int milliseconds);
    /*verilator no_inline_task*/
    int unsigned value;
    write_reg(AUDIT_SETTLE, milliseconds);
    read_reg(AUDIT_SETTLE, value);
    if (value != milliseconds) error($sformatf("AUDIT_SETTLE reads %0d after a write of %0d", value, milliseconds));
  endtask

  task automatic wait_us(input real duration_us);
    /*verilator no_inline_task*/
    run_for(duration_us);
  endtask

  // L1: a common source and the other order, deleting and adding payloads with
  // gaps between the steps; errors only where a step's state stands for the settle
  task automatic test_audit_source_orders();
    /*verilator no_inline_task*/
    real gap_us = 200.0;
    int  expected_errors;
    bit  ok;
    longint errors_before;
    void'($value$plusargs("gap_us=%f", gap_us));
    audit_bring_up(1, ok);
    if (!ok) return;
    expected_errors = gap_us > 1000.0 * audit_settle_ms ? 2 : 0;
    apply_settle();

    // IDs 3 and 4 stand on slots with their PBN
    payload_slots(3, 4);
    payload_slots(4, 3);
    payload_act();
    payload_pbn(3, 80);
    payload_pbn(4, 60);
    if (expected_errors) wait_walk("IDs 3 and 4 matched");
    else wait_us(gap_us);
    errors_before = tb_audit_errors(0);

    // step 1: ID 3 loses its PBN a gap before its ACT, ID 2 gets its PBN ahead
    // of its slots, ID 1 gets slots before its PBN, ID 4 loses its slots first
    payload_pbn(3, 0);
    payload_pbn(2, 60);
    payload_slots(1, 4);
    payload_slots(4, 0);
    payload_act();
    $display("audit_source_orders: step 1 at %0.1f us, units %0d (ID 1), %0d (ID 3)", now_us(), unit_of_id(1), unit_of_id(3));
    wait_us(gap_us);

    // step 2: the other halves
    payload_slots(3, 0);
    payload_slots(2, 3);
    payload_act();
    payload_pbn(1, 80);
    payload_pbn(4, 0);
    $display("audit_source_orders: step 2 at %0.1f us", now_us());
    wait_walk("after both steps");
    check_audit_registers("audit_source_orders");
    if (tb_audit_errors(0) - errors_before != expected_errors)
      error($sformatf("audit_source_orders: %0d audit errors with a settle of %0d ms and gaps of %0.0f us, expected %0d",
                      tb_audit_errors(0) - errors_before, audit_settle_ms, gap_us, expected_errors));
    for (int id = 1; id <= 2; id++)
      if (tb_audit_entry(unit_of_id(id)) != {9'd0, 7'(id == 1 ? 4 : 3), 2'd0, 6'(id == 1 ? 4 : 3), 8'd2})
        error($sformatf("audit_source_orders: ID %0d does not end matched (%08h)", id, tb_audit_entry(unit_of_id(id))));
    audit_verify("audit_source_orders");
  endtask

  // L3: a deletion whose ACT a link-down cuts holds the unit, and the source's
  // repeated sequence after the relock ends it, with no audit error
  task automatic test_audit_link_down_act();
    /*verilator no_inline_task*/
    bit ok;
    longint block, next_mtp, first;
    real since, took;
    int unsigned bytes[$];
    int unit;
    audit_bring_up(1, ok);
    if (!ok) return;
    apply_settle();
    payload_slots(1, 20);
    payload_act();
    payload_pbn(1, 400);
    unit = unit_of_id(1);
    wait_walk("ID 1 on 20 slots");
    if (tb_audit_entry(unit) != 32'h00141402) error($sformatf("ID 1 not matched before the deletion (%08h)", tb_audit_entry(unit)));

    // the deletion, with the ACT inside a link-down
    do begin
      next_mtp = tb_source_next_mtp();
      if (1024 - next_mtp % 1024 < 60 || next_mtp % 1024 < 8) #(2000000);
    end while (1024 - next_mtp % 1024 < 60 || next_mtp % 1024 < 8);
    payload_slots(1, 0);
    payload_pbn(1, 0);
    begin
      real waited;
      wait_update_status(0, 100.0, waited);
    end
    block = tb_fe_next_block() + 1;
    tb_fe_inject_header(1, block, 32'h00100);
    since = now_us();
    wait_block_started(block + 1);
    first = tb_source_act(0);
    $display("audit_link_down_act: ACT from source MTP %0d sent inside the link-down", first);
    wait_relock(since, 400.0, took);
    dpcd_read(PAYLOAD_TABLE_UPDATE_STATUS, 1, bytes);
    if (bytes.size() == 1 && bytes[0][1]) error("ACT handled is set although the ACT fell inside the link-down");
    wait_walk("unit held after the cut ACT");
    if (tb_audit_entry(unit)[2:0] != 3'd1) error($sformatf("unit %0d is not held after the cut ACT (%08h)", unit, tb_audit_entry(unit)));

    // the source sends the sequence again; it switched its own table at the cut
    // sequence, so its restart mask is empty while the image's still has the deletion
    tb_source_check_restart(0);
    act_and_wait(first);
    tb_source_check_restart(1);
    wait_walk("after the repeated ACT");
    check_audit_registers("audit_link_down_act");
    if (tb_audit_errors(0) != 0) error($sformatf("audit_link_down_act: %0d audit errors", tb_audit_errors(0)));
    audit_verify("audit_link_down_act");
  endtask

  // L4: a core reset in mid-traffic and CLEAR_PAYLOAD_ID_TABLE, each followed by
  // slots without a new ALLOCATE_PAYLOAD, give no PBN
  task automatic test_audit_core_reset();
    /*verilator no_inline_task*/
    bit ok;
    real since, took, waited;
    access_t list[$];
    int unsigned data[$];
    byte unsigned body[$];
    ready_t timing;
    int status, unit;
    int unsigned value;
    audit_bring_up(1, ok);
    if (!ok) return;
    payload_slots(1, 20);
    payload_act();
    payload_pbn(1, 400);
    run_for(20.0);

    // core reset with the streams running; the entries read none at once
    since = now_us();
    tp_monitor_on = 0;
    write_reg(RESET_CONTROL, 32'h2);
    do begin
      reg_read(AUDIT_STATE0, value, status);
    end while (status != 0 && now_us() - since < 50.0);
    for (int n = 0; n < 16; n++) list.push_back(rd(AUDIT_STATE0 + 4 * n));
    list = {list, rd(AUDIT_ERRORS), rd(AUDIT_SETTLE)};
    batch(list, data);
    if (data.size() == 18) begin
      for (int n = 0; n < 16; n++) if (data[n] != 0) error($sformatf("AUDIT_STATE%0d %08h after the core reset", n, data[n]));
      if (data[16] != 0 || data[17] != 100)
        error($sformatf("AUDIT_ERRORS %0d and AUDIT_SETTLE %0d after the core reset", data[16], data[17]));
      $display("audit_core_reset: AUDIT_STATE of every unit none, AUDIT_ERRORS 0, AUDIT_SETTLE 100 at %0.1f us", now_us());
    end

    // the tables and PBNs are gone; the source plugs again
    void'(tb_alloc_write(0, 0, 63));
    wait_relock(since, 1500.0, took);
    write_reg(SB_CONTROL_ADDRESS, 32'h1);
    plug_source(ok);
    if (!ok) return;
    tb_expect_clear_payloads();
    apply_settle();
    payload_slots(1, 30);
    payload_act();
    unit = unit_of_id(1);
    body = '{8'(QUERY_PAYLOAD), 8'h10, 8'd1};
    tb_expect_query_payload(1, 1);
    transact(0, body, audit_seqno, 1, "QUERY_PAYLOAD of ID 1 after the core reset", timing);
    audit_seqno ^= 1;
    wait_walk("slots after the core reset");
    if (tb_audit_entry(unit) != 32'h00001E05) error($sformatf("unit %0d after the core reset: %08h, not no PBN on 30 slots", unit, tb_audit_entry(unit)));

    // a PBN, then CLEAR_PAYLOAD_ID_TABLE
    payload_pbn(1, 600);
    wait_walk("PBN after the core reset");
    body = '{8'(CLEAR_PAYLOAD_ID_TABLE)};
    tb_expect_clear_payloads();
    transact(0, body, audit_seqno, 1, "CLEAR_PAYLOAD_ID_TABLE", timing);
    audit_seqno ^= 1;
    wait_walk("after CLEAR_PAYLOAD_ID_TABLE");
    if (tb_audit_entry(unit) != 32'h00001E05) error($sformatf("unit %0d after the clear: %08h, not no PBN on 30 slots", unit, tb_audit_entry(unit)));
    check_audit_registers("audit_core_reset");
    if (tb_audit_errors(0) != 2) error($sformatf("audit_core_reset: %0d audit errors, expected 2", tb_audit_errors(0)));
    audit_verify("audit_core_reset");
  endtask

  // L5: a PBN change in mid-walk, then sixteen units under-allocated by one
  // resize switch, reached right after a link-down
  task automatic test_audit_walk_events();
    /*verilator no_inline_task*/
    bit ok, landed = 0;
    int unsigned lost, data[$];
    longint walk, store_at, block;
    real latency;
    int events_before, events_after, audit_events;
    audit_bring_up(1, ok);
    if (!ok) return;
    apply_settle();
    for (int id = 1; id <= 16; id++) payload_slots(id, 3);
    payload_act();
    for (int id = 1; id <= 16; id++) payload_pbn(id, 60);
    payload_pbn(id_of_unit(2), 80);
    payload_pbn(id_of_unit(12), 80);

    // the ID of unit 2 goes back to a match while the walk is at unit 8
    for (int attempt = 0; attempt < 4 && !landed; attempt++) begin
      longint started, store_time;
      drain_event_log(lost);
      walk = tb_audit_next_reach();
      if (walk < 0) begin
        error("no walk due for the mid-walk change");
        break;
      end
      latency = pbn_latency_estimate();
      wait_event_time(walk + 8 * 256 - longint'(latency * 90.0));
      started = event_time();
      payload_pbn(id_of_unit(2), attempt % 2 == 0 ? 60 : 80);
      store_time = last_store_time;
      landed = store_time > walk + 256 && store_time < walk + 14 * 256;
      $display("audit_walk_events: PBN change %0d landed at unit %0.1f of the walk", attempt, real'(store_time - walk) / 256.0);
      if (!landed) wait_walk("walk after a change outside the walk");
    end
    if (!landed) error("the PBN change never landed in mid-walk");
    wait_walk("walk after the mid-walk change");
    check_audit_registers("after the mid-walk change");

    // every unit down to two slots in one switch, then a link-down just
    // before the walk reaches unit 0
    for (int id = 1; id <= 16; id++) payload_slots(id, 2);
    payload_act();
    run_for(10.0);
    drain_event_log(lost);
    walk = tb_audit_next_reach();
    if (walk >= 0) begin
      real lead_us = real'(walk - event_time()) / 90.0 - 4.0;
      block = tb_fe_next_block() + longint'(lead_us / 0.512);
      tb_fe_inject_header(3, block, 32'h00010);
      $display("audit_walk_events: header error in block %0d, %0.1f us before the walk", block, lead_us);
    end else error("no walk due after the resize");
    events_before = log_entries.size();
    wait_walk("sixteen under-allocated units");
    check_audit_registers("audit_walk_events");
    audit_events = 0;
    for (int i = events_before; i < log_entries.size(); i++) audit_events += log_entries[i].code == 8'h15;
    $display("audit_walk_events: %0d entries after the resize, %0d of code 0x15", log_entries.size() - events_before, audit_events);
    begin
      longint down = -1, first_audit = -1;
      for (int i = events_before; i < log_entries.size(); i++) begin
        if (log_entries[i].code == 8'h01 && down < 0) down = log_entries[i].time_now;
        if (log_entries[i].code == 8'h15 && first_audit < 0) first_audit = log_entries[i].time_now;
      end
      $display("audit_walk_events: link-down at %0d, first audit entry at %0d, EVENT_LOST checked below", down, first_audit);
      if (down < 0 || first_audit < 0 || down > first_audit || first_audit - down > 1800)
        error($sformatf("the link-down (%0d) did not come right before the walk's first entry (%0d)", down, first_audit));
      if (audit_events != 16) error($sformatf("%0d audit entries after the resize, expected 16", audit_events));
    end
    for (int n = 0; n < 16; n++)
      if (tb_audit_entry(n)[15:0] != 16'h0203 || !(tb_audit_entry(n)[22:16] inside {3, 4}))
        error($sformatf("unit %0d: %08h, not under-allocated on 2 slots", n, tb_audit_entry(n)));
    read_reg(EVENT_LOST, data[0]);
    if (data[0] != 0) error($sformatf("EVENT_LOST %0d after the sixteen audit events", data[0]));
    audit_verify("audit_walk_events");
  endtask

  function automatic int id_of_unit(input int unit);
    return tb_alloc_unit_id(unit);
  endfunction

  // sideband latency from the start of an ALLOCATE_PAYLOAD to its store write, in us
  function automatic real pbn_latency_estimate();
    real sorted[$] = pbn_latency_us;
    if (sorted.size() == 0) return 100.0;
    sorted.sort();
    return sorted[sorted.size() / 2];
  endfunction

  // PBN above 1,260 and a statistics clear
  task automatic test_audit_counting();
    /*verilator no_inline_task*/
    bit ok;
    int unit, other;
    int unsigned data;
    audit_bring_up(1, ok);
    if (!ok) return;
    apply_settle();
    payload_slots(1, 62);
    payload_slots(2, 1);
    payload_act();
    payload_pbn(1, 1300);
    unit = unit_of_id(1);
    other = unit_of_id(2);
    wait_walk("PBN 1300 on 62 slots");
    if (tb_audit_entry(unit) != 32'h00403E03) error($sformatf("PBN 1300 on 62 slots: %08h, not under-allocated of 64", tb_audit_entry(unit)));
    if (tb_audit_entry(other) != 32'h00000105) error($sformatf("ID 2 on one slot: %08h, not no PBN", tb_audit_entry(other)));
    check_audit_registers("PBN above 1,260");

    // snapshot and clear in one write: the copy keeps the count, the entries stay,
    // and only the entry that changes afterwards is counted
    write_reg(STAT_CONTROL, 32'h3);
    read_reg(AUDIT_ERRORS, data);
    if (data != 2) error($sformatf("AUDIT_ERRORS %0d in the snapshot taken with the clear, expected 2", data));
    payload_slots(1, 61);
    payload_act();
    wait_walk("after a statistics clear and a resize");
    check_audit_registers("audit_counting");
    if (tb_audit_errors(1) != 1) error($sformatf("AUDIT_ERRORS %0d after the clear, expected 1 for the changed entry alone", tb_audit_errors(1)));
    audit_verify("audit_counting");
  endtask

  // the new registers across each domain reset alone, in mid-traffic
  task automatic sweep_first_read(input int domain_bit, input int address, input int unsigned reset_value,
                                  input int steps);
    /*verilator no_inline_task*/
    byte unsigned tag_reset, tag_read;
    response_t r;
    bit ok;
    int zero = 0, one = 0;
    for (int step = 0; step < steps; step++) begin
      tag_reset = new_tag();
      expected_tags.push_back(tag_reset);
      send('{8'h02, tag_reset, RESET_CONTROL[7:0], RESET_CONTROL[15:8], 8'(1 << domain_bit), 8'h00, 8'h00, 8'h00});
      repeat (step * 8) @(posedge bridge_clk);
      tag_read = new_tag();
      expected_tags.push_back(tag_read);
      send('{8'h01, tag_read, address[7:0], address[15:8]});
      wait_response(tag_reset, 400.0, r, ok);
      wait_response(tag_read, 400.0, r, ok);
      if (!ok) begin
        error($sformatf("read of %04h behind the reset got no response", address));
        continue;
      end
      if (r.status == 0) begin
        zero++;
        if (r.data != reset_value) error($sformatf("read of %04h at the end of a reset: %08h, not %08h", address, r.data, reset_value));
      end else if (r.status == 1) one++;
      else error($sformatf("read of %04h around a reset answered status %0d", address, r.status));
      #(10000000);
    end
    $display("reads of %04h swept across the end of reset %0d: %0d refused with status 1, %0d answered", address,
             domain_bit, one, zero);
    if (zero == 0 || one == 0) error($sformatf("the reads of %04h missed the end of the reset", address));
  endtask

  // accesses right behind a reset of another domain: every one answered and unchanged
  task automatic new_registers_behind(input int domain_bit, input int unsigned settle, input int unsigned set);
    /*verilator no_inline_task*/
    byte unsigned tag_reset, tags[$];
    response_t r;
    bit ok;
    int addresses[$] = '{AUDIT_SETTLE, CAP_TRIGGER_SET, CAP_TRIGGER_UNITS, AUDIT_ERRORS};
    int unsigned want[$];
    for (int n = 0; n < 16; n++) addresses.push_back(AUDIT_STATE0 + 4 * n);
    want = '{settle, set, 0, tb_audit_errors(1)};
    for (int n = 0; n < 16; n++) want.push_back(tb_audit_entry(n));
    for (int step = 0; step < 4; step++) begin
      if (domain_bit == 2) begin
        u_sdram_low.expect_reinit();
        u_sdram_high.expect_reinit();
        last_reset_request = $time;
      end
      tag_reset = new_tag();
      expected_tags.push_back(tag_reset);
      send('{8'h02, tag_reset, RESET_CONTROL[7:0], RESET_CONTROL[15:8], 8'(1 << domain_bit), 8'h00, 8'h00, 8'h00});
      repeat (step * 40) @(posedge bridge_clk);
      tags.delete();
      foreach (addresses[i]) begin
        byte unsigned tag = new_tag();
        tags.push_back(tag);
        expected_tags.push_back(tag);
        send('{8'h01, tag, addresses[i][7:0], addresses[i][15:8]});
      end
      if (domain_bit != 3) begin
        wait_response(tag_reset, 400.0, r, ok);
        if (!ok || r.status != 0) error($sformatf("RESET_CONTROL write for domain %0d: %0s", domain_bit, ok ? "status not 0" : "no response"));
      end else begin
        // a write that sets the usb reset gets no response
        void'(expected_tags.pop_front());
      end
      foreach (tags[i]) begin
        wait_response(tags[i], 600.0, r, ok);
        if (!ok) error($sformatf("read of %04h behind reset %0d got no response", addresses[i], domain_bit));
        else if (r.status != 0 || r.data != want[i])
          error($sformatf("read of %04h behind reset %0d: status %0d, %08h, expected %08h", addresses[i], domain_bit,
                          r.status, r.data, want[i]));
      end
      #(20000000);
    end
    $display("new registers read right behind four resets of domain %0d", domain_bit);
  endtask

  task automatic test_audit_register_resets();
    /*verilator no_inline_task*/
    bit ok;
    real since, took, waited;
    int counts[16] = '{default: 0};
    counts[0] = 4; counts[1] = 4; counts[2] = 6;
    audit_bring_up(0, ok);
    if (!ok) return;
    allocate_units(counts, 5);
    payload_act();
    apply_settle();
    write_reg(CAP_TRIGGER_SET, 32'h5A5A);
    wait_walk("traffic on three units");
    check_audit_registers("before the resets");

    // link, sdram and usb resets leave the core registers as they are; the
    // receiver model follows no link reset, so the probe stops here
    tp_monitor_on = 0;
    new_registers_behind(0, audit_settle_ms, 32'h5A5A);
    wait_relock(now_us(), 1500.0, took);
    u_sdram_low.expect_reinit();
    u_sdram_high.expect_reinit();
    last_reset_request = $time;
    new_registers_behind(2, audit_settle_ms, 32'h5A5A);
    wait_register(SDRAM_STATUS, 32'h1, 32'h1, 600.0, waited);
    new_registers_behind(3, audit_settle_ms, 32'h5A5A);
    expected_tags.delete();
    responses.delete();

    // core resets: the writable ones swept with writes, the others with reads
    since = now_us();
    sweep_first_cycle(1, AUDIT_SETTLE, 100, 32'hFFF, 16);
    sweep_first_cycle(1, CAP_TRIGGER_SET, 0, 32'hFFFF, 16);
    sweep_first_read(1, CAP_TRIGGER_UNITS, 0, 16);
    sweep_first_read(1, AUDIT_ERRORS, 0, 16);
    sweep_first_read(1, AUDIT_STATE0 + 4 * 2, 0, 16);
    void'(tb_alloc_write(0, 0, 63));
    wait_relock(since, 1500.0, took);
    $display("audit_register_resets: lanes locked again %0.1f us after the first core reset", took);
    audit_verify("audit_register_resets");
  endtask

  // ---- CAP_TRIGGER source 5 ----

  // entries of one code since an index of the log
  function automatic int count_code(input int code, input int from, input int unit = -1);
    int count = 0;
    for (int i = from; i < log_entries.size(); i++)
      count += log_entries[i].code == code && (unit < 0 || (log_entries[i].data & 15) == unit);
    return count;
  endfunction

  // the trigger that source 5 must give from the strobes tapped since an arm
  task automatic expected_trigger(input longint arm, input int set, output longint trigger, output int units);
    /*verilator no_inline_task*/
    trigger = -1;
    units = 0;
    foreach (crc_strobes[i])
      if (crc_strobes[i].time_now >= arm + 3 && (crc_strobes[i].units & set) != 0) begin
        trigger = crc_strobes[i].time_now + 1;
        units = crc_strobes[i].units & set;
        return;
      end
  endtask

  task automatic wait_capture_state(input int unsigned mask, input int unsigned value, input real limit_us, input string what);
    /*verilator no_inline_task*/
    real waited;
    wait_register(CAP_STATUS, mask, value, limit_us, waited);
  endtask

  // one trigger of source 5 against the tapped strobes and the log:
  // CAP_TRIGGER_UNITS, the 0x30 entry three cycles later and the 0x10 entries
  task automatic check_trigger(input string what, input int set, input int from_entry, input bit want_trigger);
    /*verilator no_inline_task*/
    int unsigned data[$];
    int unsigned lost;
    longint trigger, arm;
    int units, found = 0;
    drain_event_log(lost);
    batch('{rd(CAP_STATUS), rd(CAP_TRIGGER_UNITS), rd(CAP_TRIGGER_POINTER)}, data);
    if (data.size() != 3 || capture_arms.size() == 0) begin
      error($sformatf("%0s: no arm seen", what));
      return;
    end
    arm = capture_arms[$];
    expected_trigger(arm, set, trigger, units);
    if (inject == "trigger_flip") units ^= 1;
    if (!want_trigger) begin
      if (data[0][2] || data[1] != 0 || trigger >= 0)
        error($sformatf("%0s: CAP_STATUS %02h, CAP_TRIGGER_UNITS %04h, strobe trigger %0d, expected no trigger", what,
                        data[0], data[1], trigger));
      return;
    end
    if (trigger < 0) begin
      error($sformatf("%0s: no strobe of the set %04h after the arm at %0d", what, set, arm));
      return;
    end
    if (!data[0][2]) error($sformatf("%0s: CAP_STATUS %02h, not triggered", what, data[0]));
    if (data[1] != units) error($sformatf("%0s: CAP_TRIGGER_UNITS %04h, the strobes of cycle %0d give %04h", what, data[1], trigger - 1, units));
    for (int i = from_entry; i < log_entries.size(); i++) begin
      if (log_entries[i].code == 8'h30) begin
        found++;
        if (log_entries[i].time_now != trigger + 2 || log_entries[i].data != data[2])
          error($sformatf("%0s: event 0x30 at %0d with %06h, expected at %0d with CAP_TRIGGER_POINTER %06h", what,
                          log_entries[i].time_now, log_entries[i].data, trigger + 2, data[2]));
      end
      if (log_entries[i].code == 8'h10) begin
        bit tapped = 0;
        foreach (crc_strobes[k]) tapped |= crc_strobes[k].time_now == log_entries[i].time_now && crc_strobes[k].units[log_entries[i].data & 15];
        if (!tapped) error($sformatf("%0s: CRC error of unit %0d logged at %0d, where the capture saw no strobe", what,
                                     log_entries[i].data & 15, log_entries[i].time_now));
      end
      if (log_entries[i].code == 8'h10 && log_entries[i].time_now == trigger - 1 && !units[log_entries[i].data & 15]
          && set[log_entries[i].data & 15])
        error($sformatf("%0s: unit %0d of the set logged a CRC error in the trigger cycle but is not in CAP_TRIGGER_UNITS",
                        what, log_entries[i].data & 15));
    end
    if (found != 1) error($sformatf("%0s: %0d entries of code 0x30", what, found));
    $display("%0s: armed at %0d, triggered at %0d by units %04h, CAP_TRIGGER_POINTER %06h", what, arm, trigger, data[1], data[2]);
  endtask

  // corrupt the next frames of the units in a mask
  task automatic corrupt_next(input int units, input int ahead, input int frames);
    /*verilator no_inline_task*/
    for (int n = 0; n < 16; n++)
      if (units[n])
        for (int k = 0; k < frames; k++) tb_source_corrupt(n + 1, tb_source_frame_index(n + 1) + ahead + k, 2, 8'h10);
  endtask

  task automatic stop_capture(input string what);
    /*verilator no_inline_task*/
    write_reg(CAP_CONTROL, 32'h2);
    wait_capture_state(32'h8, 32'h8, 400.0, what);
  endtask

  task automatic test_crc_trigger();
    /*verilator no_inline_task*/
    int counts[16] = '{default: 0};
    int long_units[2] = '{4, 10};
    int one_shot_records = long_run ? 240 : 24;
    int post_records = long_run ? 60 : 6;
    int arms_met = long_run ? 4 : 1;
    int unsigned data[$], status;
    int from, mismatches;
    bit ok, accepted;
    longint first;
    real waited, since, took;
    longint matched, symbols_checked, records_total, sequence_gaps, pointer;

    // units 0 to 3 alike on four engines, units 4 and 10 with long frames;
    // unit 10 is last in slot order, so a new ID takes it back
    for (int n = 0; n < 16; n++) unit_plan[n] = small_plan(n);
    for (int n = 0; n < 4; n++) unit_plan[n] = small_plan(0);
    foreach (long_units[k]) begin
      int n = long_units[k];
      unit_plan[n] = small_plan(4);
      unit_plan[n].width = 200;
      unit_plan[n].register_width = 200;
      unit_plan[n].height = 40;
      unit_plan[n].register_height = 40;
    end
    counts[0] = 5; counts[1] = 5; counts[2] = 5; counts[3] = 5; counts[4] = 1; counts[10] = 1;
    for (int n = 5; n < 10; n++) counts[n] = 4;
    audit_bring_up(0, ok);
    if (!ok) return;
    allocate_units(counts, 2);
    act_and_wait(first);
    strobe_recording = 1;
    run_for(10.0);

    // a register that a running capture must not take
    batch_writes('{wr(CAP_SELECT, 32'h0047), wr(CAP_TRIGGER, 32'h5), wr(CAP_TRIGGER_SET, 32'h0002), wr(CAP_POST, 0),
                   wr(CAP_START, 32'h20000), wr(CAP_END, 32'h20000 + 73 * one_shot_records)});

    // one-shot: an error outside the set first, then on unit 1
    from = log_entries.size();
    tb_record_streams(32'h0047);
    tb_capture_reset();
    write_reg(CAP_CONTROL, 32'h1);
    write_reg(CAP_TRIGGER_SET, 32'h0040);
    read_reg(CAP_TRIGGER_SET, status);
    if (status != 32'h0002) error($sformatf("CAP_TRIGGER_SET reads %04h after a write while armed", status));
    corrupt_next(32'h0008, 1, 1);
    run_for(15.0);
    read_reg(CAP_STATUS, status);
    if (status[2]) error("one-shot: triggered by a CRC error outside the set");
    corrupt_next(32'h0042, 1, 1);
    wait_capture_state(32'h8, 32'h8, 400.0, "one-shot");
    check_trigger("one-shot, unit 1 of the set", 32'h0002, from, 1);
    batch('{rd(CAP_STATUS), rd(CAP_RECORDS), rd(CAP_WRITE_POINTER)}, data);
    if (data.size() == 3) begin
      int unsigned words[$];
      int dump_status;
      if (data[1] != one_shot_records)
        error($sformatf("one-shot of %0d records' room: CAP_RECORDS %0d", one_shot_records, data[1]));
      dump(32'h20000, 73 * one_shot_records, dump_status, words);
      foreach (words[i]) tb_capture_word(words[i]);
      matched = tb_check_capture(73 * one_shot_records, 32'h0047, inject == "flip_expected", symbols_checked, records_total, sequence_gaps);
      if (matched != data[1]) error($sformatf("one-shot: %0d of %0d records match the streams", matched, data[1]));
    end

    // errors of four units on four engines in the same MTPs
    from = log_entries.size();
    write_reg(CAP_TRIGGER_SET, 32'h000F);
    write_reg(CAP_CONTROL, 32'h1);
    corrupt_next(32'h000F, 2, 1);
    wait_capture_state(32'h4, 32'h4, 200.0, "four engines");
    check_trigger("four units on four engines", 32'h000F, from, 1);
    foreach (crc_strobes[i])
      if (crc_strobes[i].time_now >= capture_arms[$] && (crc_strobes[i].units & 15) != 0 && crc_strobes[i].time_now < capture_arms[$] + 2000)
        $display("crc_trigger: strobe of units %04h at %0d", crc_strobes[i].units & 15, crc_strobes[i].time_now);
    stop_capture("four engines");

    // strobes in the arm cycle and the two after it never trigger: every frame
    // of the set is corrupted and the arm is repeated until a strobe meets it
    begin
      int met = 0;
      write_reg(CAP_TRIGGER_SET, 32'h03A1);
      for (int attempt = 0; attempt < 24 * arms_met && met < arms_met; attempt++) begin
        longint arm, trigger;
        int units;
        from = log_entries.size();
        // the corrupted frames reach the units a few microseconds after the source starts them
        corrupt_next(32'h03A1, 1, 12);
        #(3000000);
        write_reg(CAP_CONTROL, 32'h1);
        #(2000000);
        stop_capture("arm window");
        check_trigger($sformatf("arm window, attempt %0d", attempt), 32'h03A1, from, 1);
        arm = capture_arms[$];
        foreach (crc_strobes[i])
          met += crc_strobes[i].time_now >= arm && crc_strobes[i].time_now <= arm + 2 && (crc_strobes[i].units & 32'h03A1) != 0;
      end
      if (met == 0) error("no CRC strobe of the set met an arm cycle or the two after it");
      else $display("crc_trigger: %0d strobes fell in an arm cycle or the two after it and did not trigger", met);
    end
    run_for(30.0);

    // ring mode: records before the trigger are kept and CAP_POST counts from it
    from = log_entries.size();
    tb_record_streams(32'h0047);
    tb_capture_reset();
    batch_writes('{wr(CAP_TRIGGER_SET, 32'h0004), wr(CAP_POST, 73 * post_records), wr(CAP_START, 32'h30000),
                   wr(CAP_END, 32'h30000 + 73 * 4000), wr(CAP_CONTROL, 32'h9)});
    run_for(30.0);
    read_reg(CAP_STATUS, status);
    if (status[3:0] != 4'b0011) error($sformatf("ring: CAP_STATUS %02h before the trigger", status));
    corrupt_next(32'h0004, 1, 1);
    wait_capture_state(32'h8, 32'h8, 400.0, "ring");
    check_trigger("ring with CAP_POST", 32'h0004, from, 1);
    batch('{rd(CAP_STATUS), rd(CAP_RECORDS), rd(CAP_WRITE_POINTER), rd(CAP_TRIGGER_POINTER)}, data);
    if (data.size() == 4) begin
      int unsigned words[$];
      int dump_status;
      longint records_before = (data[3] - 32'h30000) / 73, after = (data[2] - data[3]) / 73;
      $display("crc_trigger: ring kept %0d records before the trigger pointer and %0d from it", records_before, after);
      if (records_before == 0) error("ring: no record before the trigger");
      if (after < post_records) error($sformatf("ring: %0d records from the trigger pointer, CAP_POST asks for %0d", after, post_records));
      if (after > post_records + 8) error($sformatf("ring: %0d records from the trigger pointer, more than CAP_POST, the queued rows and one partial record per unit", after));
      if ((data[3] - 32'h30000) % 73 != 0) error($sformatf("ring: trigger pointer %06h not on a record", data[3]));
      dump(32'h30000, int'(data[2] - 32'h30000), dump_status, words);
      foreach (words[i]) tb_capture_word(words[i]);
      matched = tb_check_capture(data[2] - 32'h30000, 32'h0047, inject == "flip_expected", symbols_checked, records_total,
                                 sequence_gaps);
      if (matched != data[1]) error($sformatf("ring: %0d of %0d records match the streams", matched, data[1]));
    end

    // voided frames never trigger: unit 4's open frame at a link-down, unit 10's at its restart bit
    from = log_entries.size();
    batch_writes('{wr(CAP_TRIGGER_SET, 32'h0410), wr(CAP_POST, 0), wr(CAP_START, 32'h40000), wr(CAP_END, 32'h40000 + 73 * 50),
                   wr(CAP_CONTROL, 32'h1)});
    foreach (long_units[k]) tb_source_corrupt(long_units[k] + 1, tb_source_frame_index(long_units[k] + 1) - 1, 7990, 8'h01);
    tb_fe_inject_header(2, tb_fe_next_block() + 2, 32'h00004);
    since = now_us();
    wait_block_started(tb_fe_next_block() + 2);
    wait_relock(since, 400.0, took);
    run_for(5.0);
    tb_source_corrupt(11, tb_source_frame_index(11) - 1, 7990, 8'h01);
    allocate(tb_alloc_unit_id(10), 1, 0, accepted);
    allocate(50, tb_alloc_used() + 1, 1, accepted);
    if (unit_of_id(50) != 10) error($sformatf("the new ID took unit %0d, not unit 10", unit_of_id(50)));
    payload_act();
    run_for(10.0);
    check_trigger("voided frames", 32'h0410, from, 0);
    if (count_code(8'h11, from, 4) == 0 || count_code(8'h11, from, 10) == 0)
      error($sformatf("units 4 and 10 voided %0d and %0d frames", count_code(8'h11, from, 4), count_code(8'h11, from, 10)));
    if (count_code(8'h10, from, 4) != 0 || count_code(8'h10, from, 10) != 0) error("a voided frame logged a CRC error");
    $display("crc_trigger: unit 4 voided %0d frames at the link-down and unit 10 %0d at its restart bit, with no trigger",
             count_code(8'h11, from, 4), count_code(8'h11, from, 10));

    // an empty set: only the forced trigger ends the arm
    write_reg(CAP_CONTROL, 32'h2);
    wait_capture_state(32'h8, 32'h8, 400.0, "voided");
    write_reg(CAP_TRIGGER_SET, 32'h0000);
    from = log_entries.size();
    write_reg(CAP_CONTROL, 32'h1);
    corrupt_next(32'h000F, 1, 2);
    run_for(20.0);
    read_reg(CAP_STATUS, status);
    if (status[2]) error("an empty set triggered");
    write_reg(CAP_CONTROL, 32'h4);
    wait_capture_state(32'h8, 32'h8, 400.0, "forced");
    batch('{rd(CAP_STATUS), rd(CAP_TRIGGER_UNITS)}, data);
    if (data.size() == 2 && (!data[0][2] || data[1] != 0))
      error($sformatf("forced trigger with an empty set: CAP_STATUS %02h, CAP_TRIGGER_UNITS %04h", data[0], data[1]));

    strobe_recording = 0;
    clear_and_switch();
    compare_counters("crc_trigger", 0, mismatches);
  endtask

  // a core reset and an sdram reset in mid-capture with source 5
  task automatic test_crc_trigger_resets();
    /*verilator no_inline_task*/
    int counts[16] = '{default: 0};
    int unsigned data[$], status;
    int from;
    bit ok;
    longint first;
    real waited, since, took;
    for (int n = 0; n < 16; n++) unit_plan[n] = small_plan(n);
    counts[0] = 6; counts[1] = 6;
    audit_bring_up(0, ok);
    if (!ok) return;
    allocate_units(counts, 2);
    act_and_wait(first);
    strobe_recording = 1;
    run_for(10.0);

    // sdram reset after the trigger, with CAP_POST still far off
    from = log_entries.size();
    batch_writes('{wr(CAP_SELECT, 32'h3), wr(CAP_TRIGGER, 32'h5), wr(CAP_TRIGGER_SET, 32'h0002), wr(CAP_POST, 32'h100000),
                   wr(CAP_START, 32'h50000), wr(CAP_END, 32'h50000 + 73 * 2000), wr(CAP_CONTROL, 32'h9)});
    corrupt_next(32'h0002, 1, 1);
    wait_capture_state(32'h4, 32'h4, 200.0, "ring before the sdram reset");
    check_trigger("ring before the sdram reset", 32'h0002, from, 1);
    u_sdram_low.expect_reinit();
    u_sdram_high.expect_reinit();
    last_reset_request = $time;
    write_reg(RESET_CONTROL, 32'h4);
    wait_capture_state(32'h8, 32'h8, 200.0, "sdram reset");
    batch('{rd(CAP_STATUS), rd(CAP_TRIGGER_UNITS), rd(CAP_TRIGGER_SET)}, data);
    if (data.size() == 3 && (data[0][3:1] != 3'b110 || data[1] != 32'h2 || data[2] != 32'h2))
      error($sformatf("after the sdram reset: CAP_STATUS %02h, CAP_TRIGGER_UNITS %04h, CAP_TRIGGER_SET %04h", data[0], data[1], data[2]));
    wait_register(SDRAM_STATUS, 32'h1, 32'h1, 600.0, waited);

    // armed again, triggered again, then a core reset in mid-capture
    from = log_entries.size();
    write_reg(CAP_CONTROL, 32'h9);
    read_reg(CAP_TRIGGER_UNITS, status);
    if (status != 0) error($sformatf("CAP_TRIGGER_UNITS %04h after an arm", status));
    corrupt_next(32'h0002, 1, 1);
    wait_capture_state(32'h4, 32'h4, 200.0, "ring before the core reset");
    check_trigger("ring before the core reset", 32'h0002, from, 1);
    tp_monitor_on = 0;
    since = now_us();
    write_reg(RESET_CONTROL, 32'h2);
    do reg_read(CAP_STATUS, status, from); while (from != 0 && now_us() - since < 50.0);
    batch('{rd(CAP_STATUS), rd(CAP_TRIGGER_UNITS), rd(CAP_TRIGGER_SET), rd(CAP_TRIGGER)}, data);
    if (data.size() == 4 && (data[0] != 0 || data[1] != 0 || data[2] != 0 || data[3] != 0))
      error($sformatf("after the core reset: CAP_STATUS %02h, CAP_TRIGGER_UNITS %04h, CAP_TRIGGER_SET %04h, CAP_TRIGGER %03h",
                      data[0], data[1], data[2], data[3]));
    void'(tb_alloc_write(0, 0, 63));
    wait_relock(since, 1500.0, took);
    batch_writes('{wr(CAP_TRIGGER, 32'h5), wr(CAP_TRIGGER_SET, 32'h0001), wr(CAP_START, 32'h60000), wr(CAP_END, 32'h60000 + 730),
                   wr(CAP_CONTROL, 32'h5)});
    wait_capture_state(32'h4, 32'h4, 200.0, "forced after the core reset");
    stop_capture("after the core reset");
    read_reg(CAP_TRIGGER_UNITS, status);
    $display("crc_trigger_resets: capture ended by an sdram reset and by a core reset, forced again after the relock (units %04h)", status);
    strobe_recording = 0;
  endtask

  function automatic int audit_test(input string name);
    return name inside {"audit_source_orders", "audit_link_down_act", "audit_core_reset", "audit_walk_events",
                        "audit_counting", "audit_register_resets", "crc_trigger", "crc_trigger_resets"};
  endfunction

  task automatic run_audit_test(input string name);
    /*verilator no_inline_task*/
    case (name)
      "audit_source_orders": test_audit_source_orders();
      "audit_link_down_act": test_audit_link_down_act();
      "audit_core_reset": test_audit_core_reset();
      "audit_walk_events": test_audit_walk_events();
      "audit_counting": test_audit_counting();
      "audit_register_resets": test_audit_register_resets();
      "crc_trigger": test_crc_trigger();
      "crc_trigger_resets": test_crc_trigger_resets();
      default: error($sformatf("unknown audit test %s", name));
    endcase
  endtask
