  // slot-count audit: the transport stand-in, every reach and verdict

  function automatic int required_slots(input int pbn);
    if (pbn == 0) return 0;
    if (pbn > 1260) return 64;
    return (pbn + 19) / 20;
  endfunction

  longint reach_cycles [$];
  int     reach_units [$];
  longint pending_reach [$];
  int     pending_unit [$];
  longint verdict_cycles [$];
  int     verdict_units [$];
  int     verdict_codes [$];
  int     verdict_counts [$];
  int     verdict_needs [$];
  bit     audit_check = 1'b0;
  int     audit_verdicts_checked = 0;
  longint settle_write_cycle = -1;
  longint down_rep_set_cycle = -1;

  function automatic int expected_code(input int unit, output int allocated, output int required);
    int id;
    id = unit_id[unit];
    required = (id != 0 && model_pbn_valid[id]) ? required_slots(model_pbn[id]) : 0;
    allocated = unit_count[unit];
    if (id == 0) begin
      allocated = 0;
      required = 0;
      return 0;
    end
    if (unit_hold[unit]) return 1;
    if (required == 0) return 5;
    if (allocated < required) return 3;
    if (allocated > required) return 4;
    return 2;
  endfunction

  // every reach gets its verdict five cycles later; with audit_check set the
  // verdict is that of the stand-in's table and the PBNs of the messages
  always @(posedge clk) begin
    if (rst) begin
      pending_reach.delete();
      pending_unit.delete();
    end else begin
      if (audit_reach) begin
        reach_cycles.push_back(cycle);
        reach_units.push_back(int'(audit_unit));
        pending_reach.push_back(cycle);
        pending_unit.push_back(int'(audit_unit));
      end
      if (verdict_valid) begin
        verdict_cycles.push_back(cycle);
        verdict_units.push_back(int'(verdict_unit));
        verdict_codes.push_back(int'(verdict_code));
        verdict_counts.push_back(int'(verdict_allocated));
        verdict_needs.push_back(int'(verdict_required));
      end
      if (pending_reach.size() != 0 && pending_reach[0] + 5 == cycle) begin
        int unit;
        unit = pending_unit[0];
        check(verdict_valid && int'(verdict_unit) == unit,
              $sformatf("unit %0d reached in cycle %0d: verdict_valid %b for unit %0d five cycles later", unit,
                        pending_reach[0], verdict_valid, verdict_unit));
        if (verdict_valid && audit_check) begin
          int code, allocated, required;
          code = expected_code(unit, allocated, required);
          check(int'(verdict_code) == code && int'(verdict_allocated) == allocated && int'(verdict_required) == required,
                $sformatf("unit %0d (ID %0d, %0d slots, held %0d): verdict %0d allocated %0d required %0d, expected %0d %0d %0d",
                          unit, unit_id[unit], unit_count[unit], unit_hold[unit], verdict_code, verdict_allocated,
                          verdict_required, code, allocated, required));
          audit_verdicts_checked++;
        end
        void'(pending_reach.pop_front());
        void'(pending_unit.pop_front());
      end else if (verdict_valid) check(1'b0, $sformatf("verdict for unit %0d without a reach five cycles before", verdict_unit));
      if (reg_req && reg_write && reg_addr == 16'h0648) settle_write_cycle = cycle;
      if (u_engine.down_rep_set) down_rep_set_cycle = cycle;
    end
  end

  task automatic clear_audit_record();
    reach_cycles.delete();
    reach_units.delete();
    verdict_cycles.delete();
    verdict_units.delete();
    verdict_codes.delete();
    verdict_counts.delete();
    verdict_needs.delete();
  endtask

  // the cycle of the next reach of unit 0, or -1 after limit cycles
  task automatic next_walk(input longint limit, output longint at);
    /*verilator no_inline_task*/
    int seen;
    longint deadline;
    seen = reach_cycles.size();
    deadline = cycle + limit;
    at = -1;
    while (at < 0 && cycle < deadline) begin
      @(negedge clk);
      for (int i = seen; i < reach_cycles.size(); i++) if (reach_units[i] == 0 && at < 0) at = reach_cycles[i];
      seen = reach_cycles.size();
    end
  endtask

  task automatic wait_cycle(input longint at);
    /*verilator no_inline_task*/
    while (cycle < at) @(negedge clk);
  endtask

  task automatic pulse_hold_changed(output longint at);
    /*verilator no_inline_task*/
    @(negedge clk);
    at = cycle;
    hold_changed = 1'b1;
    @(negedge clk);
    hold_changed = 1'b0;
  endtask

  task automatic set_unit(input int unit, input int id, input int count, input bit held);
    unit_id[unit] = 8'(id);
    unit_count[unit] = 8'(count);
    unit_hold[unit] = held;
  endtask

  task automatic allocate_pbn(input int id, input int pbn);
    /*verilator no_inline_task*/
    route_t route = route_to(1, 0, 0);
    transaction(route, '{8'h11, 8'h10, 8'(id), 8'(pbn >> 8), 8'(pbn), 8'h00}, $sformatf("ALLOCATE_PAYLOAD of ID %0d, PBN %0d", id, pbn));
  endtask

  task automatic write_settle(input int ms);
    /*verilator no_inline_task*/
    reg_write32(16'h0648, 32'(ms));
  endtask

  // the walk that starts at, unit k reached at + 256k with its verdict five cycles later
  task automatic check_walk(input longint at, input int units, input string what);
    /*verilator no_inline_task*/
    int first;
    first = -1;
    foreach (reach_cycles[i]) if (reach_cycles[i] == at && first < 0) first = i;
    check(first >= 0, $sformatf("%s: no reach in cycle %0d", what, at));
    if (first < 0) return;
    for (int k = 0; k < units; k++) begin
      int v;
      check(first + k < reach_cycles.size() && reach_cycles[first + k] == at + 256 * k && reach_units[first + k] == k,
            $sformatf("%s: reach %0d in cycle %0d of unit %0d, expected unit %0d in cycle %0d", what, k,
                      first + k < reach_cycles.size() ? reach_cycles[first + k] : -1,
                      first + k < reach_units.size() ? reach_units[first + k] : -1, k, at + 256 * k));
      v = -1;
      foreach (verdict_cycles[i]) if (verdict_cycles[i] == at + 256 * k + 5) v = i;
      check(v >= 0 && verdict_units[v] == k, $sformatf("%s: no verdict of unit %0d at reach + 5", what, k));
    end
  endtask

  task automatic expect_verdict(input int unit, input int code, input int allocated, input int required, input string what);
    /*verilator no_inline_task*/
    int v;
    v = -1;
    foreach (verdict_units[i]) if (verdict_units[i] == unit) v = i;
    check(v >= 0, $sformatf("%s: no verdict of unit %0d", what, unit));
    if (v < 0) return;
    check(verdict_codes[v] == code && verdict_counts[v] == allocated && verdict_needs[v] == required,
          $sformatf("%s: unit %0d verdict %0d allocated %0d required %0d, expected %0d %0d %0d", what, unit,
                    verdict_codes[v], verdict_counts[v], verdict_needs[v], code, allocated, required));
  endtask

  // the settle in a window of three cycles after the restart
  task automatic expect_walk_after(input longint restart, input string what, output longint at);
    /*verilator no_inline_task*/
    next_walk(100000, at);
    check(at >= restart + 90000 && at <= restart + 90003,
          $sformatf("%s: walk %0d cycles after the restart, expected 90,000 to 90,003", what, at - restart));
  endtask

  task automatic audit_start();
    /*verilator no_inline_task*/
    reset_core(64);
    repeat (100) @(negedge clk);
    for (int v = 0; v < 64; v++) model_pbn_valid[v] = 0;
    for (int u = 0; u < 16; u++) set_unit(u, 0, 0, 1'b0);
    load_topology();
    topology[record(0, 20)] = 8'hFF;
    topology[record(0, 21)] = 8'hFF;
    topology_write_bytes(record(0, 20), '{8'hFF, 8'hFF});
    aux_write_byte(20'h00111, 8'h01);
  endtask

  // AUDIT_SETTLE: reset value, width, a write restarts, 0 stops the walks
  task automatic test_audit_settle();
    /*verilator no_inline_task*/
    logic [31:0] value;
    longint at, first;
    $display("test audit_settle");
    audit_start();
    reg_read32(16'h0648, value);
    check(value == 100, $sformatf("AUDIT_SETTLE %0d after the reset", value));
    write_settle(32'hFFFF_F123);
    reg_read32(16'h0648, value);
    check(value == 32'h123, $sformatf("AUDIT_SETTLE keeps 12 bits, reads %h", value));
    clear_audit_record();
    write_settle(1);
    expect_walk_after(settle_write_cycle, "first walk", first);
    repeat (50000) @(negedge clk);
    write_settle(1);
    expect_walk_after(settle_write_cycle, "walk after a rewrite of AUDIT_SETTLE", at);
    wait_cycle(at + 6);
    check_walk(at, 1, "walk after a rewrite of AUDIT_SETTLE");
    write_settle(2);
    next_walk(190000, at);
    check(at >= settle_write_cycle + 180000 && at <= settle_write_cycle + 180003,
          $sformatf("walk %0d cycles after AUDIT_SETTLE was written to 2, expected 180,000 to 180,003", at - settle_write_cycle));
    write_settle(0);
    reg_read32(16'h0648, value);
    check(value == 0, "AUDIT_SETTLE 0");
    at = reach_cycles.size();
    repeat (200000) @(negedge clk);
    check(reach_cycles.size() == at, $sformatf("%0d units reached with AUDIT_SETTLE 0", reach_cycles.size() - at));
  endtask

  // r(p) at the ends of its ranges, and every verdict
  task automatic test_audit_verdicts();
    /*verilator no_inline_task*/
    route_t route = route_to(1, 0, 0);
    int pbn [10] = '{0, 1, 19, 20, 21, 400, 1259, 1260, 1261, 1280};
    int count [10] = '{4, 1, 2, 1, 1, 20, 63, 62, 63, 63};
    int code [10] = '{5, 2, 4, 2, 3, 2, 2, 3, 3, 3};
    longint at;
    $display("test audit_verdicts");
    audit_check = 1'b1;
    write_settle(1);
    for (int u = 0; u < 10; u++) set_unit(u, u + 1, count[u], 1'b0);
    set_unit(11, 12, 7, 1'b1);
    set_unit(12, 13, 3, 1'b0);
    set_unit(13, 14, 5, 1'b0);
    set_unit(15, 63, 1, 1'b0);
    link_act();
    allocate_pbn(1, 5);
    for (int u = 0; u < 10; u++) allocate_pbn(u + 1, pbn[u]);
    allocate_pbn(12, 100);
    allocate_pbn(14, 60);
    allocate_pbn(63, 2);
    clear_audit_record();
    next_walk(100000, at);
    wait_cycle(at + 16 * 256);
    check_walk(at, 16, "walk of every verdict");
    for (int u = 0; u < 10; u++)
      expect_verdict(u, code[u], count[u], required_slots(pbn[u]), $sformatf("PBN %0d", pbn[u]));
    expect_verdict(10, 0, 0, 0, "no payload");
    expect_verdict(11, 1, 7, 5, "held");
    expect_verdict(12, 5, 3, 0, "ID without ALLOCATE_PAYLOAD");
    expect_verdict(13, 4, 5, 3, "over-allocated");
    expect_verdict(15, 2, 1, 1, "ID 63");

    // the clear sweeps the store, so PBN 400 of ID 6 is gone; 65,535 saturates
    transaction(route, '{8'h14}, "CLEAR_PAYLOAD_ID_TABLE");
    allocate_pbn(2, 65535);
    clear_audit_record();
    next_walk(100000, at);
    wait_cycle(at + 16 * 256);
    check_walk(at, 16, "walk after CLEAR_PAYLOAD_ID_TABLE");
    expect_verdict(5, 5, 20, 0, "ID 6 after CLEAR_PAYLOAD_ID_TABLE");
    expect_verdict(1, 3, 1, 64, "PBN 65,535");
    allocate_pbn(2, 0);
  endtask

  // the walk's pace, and every kind of restart
  task automatic test_audit_restarts();
    /*verilator no_inline_task*/
    longint at, next, change, request_end;
    int reached;
    $display("test audit_restarts");
    clear_audit_record();
    next_walk(100000, at);
    next_walk(100000, next);
    check(next == at + 90000 + 3841, $sformatf("walks %0d cycles apart, expected 93,841", next - at));
    // register accesses never hold a walk up
    while (cycle < next + 16 * 256) begin
      logic [31:0] value;
      reg_read32(16'h0648, value);
      reg_write32(16'h0634, 32'h0100);
    end
    check_walk(next, 16, "periodic walk");

    pulse_hold_changed(change);
    expect_walk_after(change, "hold_changed", at);
    wait_cycle(at + 16 * 256);
    link_act();
    change = cycle - 1;
    expect_walk_after(change, "act_switch", at);
    wait_cycle(at + 16 * 256);

    // a PBN change restarts within 13 cycles of the reply being posted
    request_end = cycle;
    allocate_pbn(14, 80);
    next_walk(100000, at);
    check(at >= request_end + 90000 && at <= down_rep_set_cycle + 90013,
          $sformatf("walk %0d cycles after the ALLOCATE_PAYLOAD reply was posted", at - down_rep_set_cycle));
    wait_cycle(at + 16 * 256);
    expect_verdict(13, 4, 5, 4, "after a PBN change");

    // a refused ALLOCATE_PAYLOAD writes nothing, so the walks keep their period
    allocate_pbn(20, 65535);
    allocate_pbn(64, 10);
    next_walk(100000, next);
    check(next == at + 90000 + 3841, $sformatf("walk %0d cycles after the last, expected 93,841, after refused ALLOCATE_PAYLOADs",
                                               next - at));
    at = next;

    // an accepted ALLOCATE_PAYLOAD that keeps the PBN changes nothing, so the
    // walks keep their period
    allocate_pbn(14, 80);
    next_walk(100000, next);
    check(next == at + 90000 + 3841, $sformatf("walk %0d cycles after the last, expected 93,841, after an ALLOCATE_PAYLOAD that keeps the PBN",
                                               next - at));
    at = next;

    // a clear sweeps the store and restarts at the end of the sweep
    wait_cycle(at + 16 * 256);
    request_end = cycle;
    transaction(route_to(1, 0, 0), '{8'h14}, "CLEAR_PAYLOAD_ID_TABLE alone");
    next_walk(100000, at);
    check(at >= request_end + 90064 && at <= down_rep_set_cycle + 90000 + 64 + 13,
          $sformatf("walk %0d cycles after the CLEAR_PAYLOAD_ID_TABLE reply was posted", at - down_rep_set_cycle));
    wait_cycle(at + 16 * 256);
    expect_verdict(13, 5, 5, 0, "ID 14 after CLEAR_PAYLOAD_ID_TABLE");

    // a change in mid-walk abandons it, the unit reached before still gets its verdict
    next_walk(100000, at);
    wait_cycle(at + 5 * 256 + 1);
    reached = reach_cycles.size();
    pulse_hold_changed(change);
    repeat (11 * 256) @(negedge clk);
    check(reach_cycles.size() == reached, $sformatf("%0d units reached after a change in mid-walk", reach_cycles.size() - reached));
    check(verdict_cycles[$] == at + 5 * 256 + 5, "verdict of the unit reached in the cycle before the change");
    expect_walk_after(change, "walk after a change in mid-walk", at);
    wait_cycle(at + 16 * 256);
    check_walk(at, 16, "walk after a change in mid-walk");

    wait_cycle(at + 9 * 256 + 100);
    reached = reach_cycles.size();
    link_act();
    change = cycle - 1;
    repeat (7 * 256) @(negedge clk);
    check(reach_cycles.size() == reached, "units reached after an ACT switch in mid-walk");
    expect_walk_after(change, "walk after an ACT switch in mid-walk", at);
    wait_cycle(at + 16 * 256);
    check_walk(at, 16, "walk after an ACT switch in mid-walk");
  endtask

  // core reset: the store is swept, so ID 6 on slots has no PBN afterwards
  task automatic test_audit_reset();
    /*verilator no_inline_task*/
    longint at, released;
    logic [31:0] value;
    $display("test audit_reset");
    allocate_pbn(6, 400);
    clear_audit_record();
    next_walk(100000, at);
    wait_cycle(at + 16 * 256);
    expect_verdict(5, 2, 20, 20, "ID 6 with PBN 400");
    @(negedge clk);
    rst = 1'b1;
    repeat (64) @(negedge clk);
    rst = 1'b0;
    latched_valid = 1'b0;
    released = cycle;
    for (int v = 0; v < 64; v++) model_pbn_valid[v] = 0;
    bus_request(1'b1, 16'h0648, 32'd1, 1'b1);
    while (!engine_ack) @(negedge clk);
    check(!engine_err, "AUDIT_SETTLE write in the first cycle after the reset");
    clear_audit_record();
    next_walk(100000, at);
    check(at >= released + 64 + 90000 && at <= released + 64 + 90004,
          $sformatf("first walk %0d cycles after the reset, expected 64 + 90,000 and up to 4 more", at - released));
    wait_cycle(at + 16 * 256);
    check_walk(at, 16, "walk after the reset");
    expect_verdict(5, 5, 20, 0, "ID 6 after the reset");
    reg_read32(16'h0648, value);
    check(value == 1, "AUDIT_SETTLE written in the first cycle after the reset");
    write_settle(0);
    audit_check = 1'b0;
    $display("audit: %0d verdicts checked against the stand-in", audit_verdicts_checked);
    check(audit_verdicts_checked > 100, "audit verdicts checked");
  endtask

  task automatic run_audit_tests();
    /*verilator no_inline_task*/
    if (only == "" || only == "audit") begin
      test_audit_settle();
      test_audit_verdicts();
      test_audit_restarts();
      test_audit_reset();
    end
  endtask
