  // these tests look into the receiver, so a gate-level build gets stubs that
  // fail
`ifndef GATE_LEVEL
  typedef struct {
    int  cause;
    int  group;
    real time_us;
  } link_down_t;

  link_down_t  link_downs [$];
  int unsigned link_lock_times [$];
  int          link_failures = 0;
  int          link_scans = 0;
  real         idle_us_list [$] = '{30.0, 300.0};

  initial begin : link_event_monitor
    bit failed_seen = 0, scanning_seen = 0, scan_code_seen = 0, scanning;
    wait (fe_started);
    forever begin
      @(posedge dut.u_link_rx.clk_core);
      if (dut.u_link_rx.down_start)
        link_downs.push_back('{int'(dut.u_link_rx.down_cause), int'(dut.u_link_rx.down_group), now_us()});
      if (dut.u_link_rx.lock_event) link_lock_times.push_back(dut.u_link_rx.realign_time);
      if (dut.u_link_rx.u_train.failed && !failed_seen) link_failures++;
      failed_seen = dut.u_link_rx.u_train.failed;

      // a retry that keeps the eye shows the scan code for one link cycle on
      // its way to the load, so a scan is the code held over two core cycles
      scanning = scan_code_seen && dut.u_link_rx.u_train.progress == 3'b001;
      if (scanning && !scanning_seen) link_scans++;
      scanning_seen = scanning;
      scan_code_seen = (dut.u_link_rx.u_train.progress == 3'b001);
    end
  end

  function automatic string link_down_list(input int first);
    string text = "";
    for (int i = first; i < link_downs.size(); i++)
      text = {text, $sformatf(" %0d/%0d at %0.1f us", link_downs[i].cause, link_downs[i].group, link_downs[i].time_us)};
    return text;
  endfunction

  // verify fails when word 0 of one training block differs on lane group 1
  task automatic spoil_verify(input real limit_us, output bit done);
    /*verilator no_inline_task*/
    real start = now_us();
    int failures = link_failures;
    done = 0;
    while (dut.u_link_rx.u_train.progress != 3'b010 || dut.u_link_rx.u_train.failed) begin
      if (now_us() - start > limit_us) return;
      #(100000);
    end
    tb_fe_inject_header(1, tb_fe_next_block() + 1, 32'h00010);
    while (link_failures == failures) begin
      if (now_us() - start > limit_us) return;
      #(100000);
    end
    done = 1;
  endtask

  task automatic test_link_realign_two_failures();
    /*verilator no_inline_task*/
    int unsigned old_counts[16], new_counts[16], realign_cycles;
    int downs, locks, failures, scans_before, scans_between;
    real back, took;
    bit spoiled, pass;
    bring_up();
    snapshot_counters(old_counts);
    fe_stop_request = 1;
    wait (fe_stopped);
    #(20000000);
    fe_stop_request = 0;
    wait (!fe_stopped);
    back = fe_return_time / 1.0e6;
    failures = link_failures;
    downs = link_downs.size();
    locks = link_lock_times.size();
    if (downs == 0 || link_downs[downs - 1].cause != 0)
      error($sformatf("link-down events%s, expected cause 0 at the clock stop", link_down_list(0)));

    // first attempt, then a retry on the kept eye, both spoiled in verify
    scans_before = link_scans;
    spoil_verify(400.0, spoiled);
    if (!spoiled) error("the first attempt after the clock's return did not fail in verify");
    scans_between = link_scans;
    spoil_verify(400.0, spoiled);
    if (!spoiled) error("the first retry did not fail in verify");
    if (link_scans != scans_between) error("the first retry scanned the taps again instead of keeping the eye");
    if (scans_between - scans_before != 1) error($sformatf("the first attempt scanned %0d times", scans_between - scans_before));

    wait_relock(back, 1200.0, took);
    read_reg(REALIGN_TIME, realign_cycles);
    snapshot_counters(new_counts);
    $display("link realigned after %0d failed attempts: lanes locked %0.1f us after the clock's return (REALIGN_TIME %0d core cycles, %0.1f us), %0d tap scans",
             link_failures - failures, took, realign_cycles, realign_cycles / 90.0, link_scans - scans_before);
    if (link_failures - failures != 2) error($sformatf("%0d failed attempts, expected 2", link_failures - failures));
    if (link_scans - scans_before != 2) error($sformatf("%0d tap scans, expected 2 (first attempt and second retry)", link_scans - scans_before));
    if (took > 1000.0) error($sformatf("lanes locked %0.1f us after the clock returned, over 1 ms", took));
    if (realign_cycles / 90.0 > 1000.0) error("REALIGN_TIME over 1 ms");
    if (new_counts[1] - old_counts[1] != 1) error($sformatf("REALIGN_COUNT advanced by %0d, expected 1", new_counts[1] - old_counts[1]));

    // event outputs: retries start no link-down, and the lock carries REALIGN_TIME
    if (link_downs.size() != downs) error($sformatf("link-down events during the retries:%s", link_down_list(downs)));
    if (link_lock_times.size() - locks != 1) error($sformatf("%0d lock events, expected 1", link_lock_times.size() - locks));
    else if (link_lock_times[locks] != realign_cycles)
      error($sformatf("lock event carries %0d, REALIGN_TIME reads %0d", link_lock_times[locks], realign_cycles));
    capture_lane(2, 5.0, 32'hA800, pass);
  endtask

  task automatic test_link_idle_return();
    /*verilator no_inline_task*/
    int unsigned old_counts[16], new_counts[16], data;
    int downs, scans, locks;
    real since, took, idle_us;
    bit pass;
    bring_up();
    // the first event after power-on is the core reset
    if (link_downs.size() == 0 || link_downs[0].cause != 5)
      error($sformatf("link-down events after power-on%s, expected cause 5 first", link_down_list(0)));
    foreach (idle_us_list[n]) begin
      idle_us = idle_us_list[n];
      snapshot_counters(old_counts);
      downs = link_downs.size();
      scans = link_scans;
      locks = link_lock_times.size();
      tb_fe_source_active(0);
      #(idle_us * 1.0e6);
      read_reg(LINK_STATUS, data);
      if ((data & 3) != 1) error($sformatf("LINK_STATUS %02h after %0.0f us of idle blocks, expected aligned and unlocked", data, idle_us));
      tb_fe_source_active(1);
      since = now_us();
      wait_relock(since, 400.0, took);
      snapshot_counters(new_counts);
      $display("link idle for %0.0f us: lanes locked %0.1f us after the source returned, loss markers %0d, link losses %0d, lane mismatches %0d, realignments %0d",
               idle_us, took, new_counts[3] - old_counts[3], new_counts[0] - old_counts[0], new_counts[2] - old_counts[2],
               new_counts[1] - old_counts[1]);
      if (new_counts[2] != old_counts[2]) error($sformatf("%0d lane mismatches after idle blocks", new_counts[2] - old_counts[2]));
      if (new_counts[1] != old_counts[1]) error("idle blocks restarted alignment");
      if (link_scans != scans) error("the taps were scanned again after idle blocks");
      if (new_counts[3] - old_counts[3] != 4) error($sformatf("LOSS_MARKERS advanced by %0d, expected 4", new_counts[3] - old_counts[3]));
      if (new_counts[0] - old_counts[0] != 1) error($sformatf("LINK_LOSS advanced by %0d, expected 1", new_counts[0] - old_counts[0]));
      for (int g = 0; g < 4; g++)
        if (new_counts[4 + g] != old_counts[4 + g]) error($sformatf("idle blocks counted as header errors on lane group %0d", g));
      // one SR period at the slowest symbol rate, the lane skew and the polling interval
      if (took > 250.0) error($sformatf("lanes locked %0.1f us after the source returned, over one SR period", took));
      if (link_downs.size() - downs != 1 || link_downs[downs].cause != 3 || link_downs[downs].group > 3)
        error($sformatf("link-down events%s, expected one with cause 3", link_down_list(downs)));
      if (link_lock_times.size() - locks != 1) error($sformatf("%0d lock events, expected 1", link_lock_times.size() - locks));
      capture_lane(n, 5.0, 32'hB800 + 32'h800 * n, pass);
    end
  endtask

  // causes 1, 2 and 4, each checked against the events it must give
  task automatic expect_downs(input string what, input int first, input int causes[$], input int groups[$]);
    /*verilator no_inline_task*/
    bit good = (link_downs.size() - first == causes.size());
    for (int i = 0; good && i < causes.size(); i++)
      good = (link_downs[first + i].cause == causes[i] && link_downs[first + i].group == groups[i]);
    if (!good) error($sformatf("%s: link-down events%s", what, link_down_list(first)));
    else $display("link events after %s:%s", what, link_down_list(first));
  endtask

  task automatic test_link_events();
    /*verilator no_inline_task*/
    int downs, locks;
    longint block;
    real since, took;
    bring_up();

    downs = link_downs.size();
    since = now_us();
    write_reg(RESET_CONTROL, 32'h1);
    #(20000000);
    wait_relock(since, 1500.0, took);
    expect_downs("a link soft reset", downs, '{1}, '{0});

    // the first error unlocks the lanes at its marker, the fourth restarts alignment
    downs = link_downs.size();
    block = tb_fe_next_block() + 2;
    for (int i = 0; i < 4; i++) tb_fe_inject_header(2, block + i, 32'h1 << (4 * i));
    since = now_us();
    wait_cycle_after(block + 3);
    #(20000000);
    wait_relock(since, 1500.0, took);
    expect_downs("four header errors on lane group 2", downs, '{3, 2}, '{2, 2});

    downs = link_downs.size();
    locks = link_lock_times.size();
    block = tb_fe_next_block() + 2;
    tb_fe_force_count(1, block, 140);
    since = now_us();
    wait_cycle_after(block);
    #(20000000);
    wait_relock(since, 1500.0, took);
    expect_downs("count 140 on lane group 1", downs, '{4}, '{0});
    if (link_lock_times.size() - locks != 1) error($sformatf("%0d lock events after the mismatch, expected 1", link_lock_times.size() - locks));
  endtask
`else
  task automatic test_link_realign_two_failures();
    /*verilator no_inline_task*/
    error("the link tests look into the receiver, so they run on the RTL build only");
  endtask

  task automatic test_link_idle_return();
    /*verilator no_inline_task*/
    error("the link tests look into the receiver, so they run on the RTL build only");
  endtask

  task automatic test_link_events();
    /*verilator no_inline_task*/
    error("the link tests look into the receiver, so they run on the RTL build only");
  endtask
`endif
