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

  // reads of the link page at chosen core cycles
  // a host read takes about 0.6 us and cannot be placed at a core cycle, so
  // the test drives the link slice's own request port while the register bus
  // is idle. The slice answers a held request every second core cycle.
  typedef struct {
    longint      cycle;
    int          address;
    int unsigned word;
  } status_read_t;

  typedef struct {
    longint cycle;
    int     from;
    int     to;
  } state_change_t;

  bit            status_port_forced = 0;
  bit            status_recording = 0;
  bit            status_restart_request = 0;
  longint        core_cycles = 0;
  status_read_t  status_reads [$];
  state_change_t state_changes [$];

  // the port steps through these addresses, one for each answer
  int            status_port_addresses [$] = '{LINK_STATUS};
  int            status_port_address;

  // force, release and every sample happen at the falling edge of the core
  // clock, half a cycle away from the edge at which the slice registers them.
  // A force inside a task kept out of line does not build, so this process
  // holds it. It sleeps outside the windows, so that it costs other tests
  // nothing, and core_cycles counts only the cycles of the windows.
  initial begin : link_status_port
    bit forcing, pulsing, bus_busy_seen;
    int state, last_state, address_index;
    forever begin
      wait (status_recording || status_port_forced);
      forcing = 0;
      pulsing = 0;
      bus_busy_seen = 0;
      last_state = -1;

      while (status_recording || status_port_forced || forcing || pulsing) begin
        @(negedge dut.u_link_rx.clk_core);
        core_cycles++;
        state = int'(dut.u_link_rx.receiver_state);
        if (status_recording) begin
          // the word was taken at the edge that ended the cycle before
          if (dut.u_link_rx.reg_ack) status_reads.push_back('{core_cycles - 1, status_port_address, dut.u_link_rx.reg_rdata});
          if (last_state >= 0 && state != last_state) state_changes.push_back('{core_cycles, last_state, state});
          if (forcing && int'(dut.u_regbus.state) != 0 && !bus_busy_seen)
            error("a register bus transfer started while the link slice's port was forced");
          bus_busy_seen = forcing && int'(dut.u_regbus.state) != 0;
        end
        last_state = state;

        if (status_port_forced && !forcing) begin
          address_index = 0;
          status_port_address = status_port_addresses[0];
          force dut.u_link_rx.reg_req = 1'b1;
          force dut.u_link_rx.reg_write = 1'b0;
          force dut.u_link_rx.reg_addr = 16'(status_port_address);
          force dut.u_link_rx.reg_wdata = '0;
          forcing = 1;
        end else if (status_port_forced && dut.u_link_rx.reg_ack && status_port_addresses.size() > 1) begin
          address_index = (address_index + 1) % status_port_addresses.size();
          status_port_address = status_port_addresses[address_index];
          force dut.u_link_rx.reg_addr = 16'(status_port_address);
        end else if (!status_port_forced && forcing) begin
          release dut.u_link_rx.reg_req;
          release dut.u_link_rx.reg_write;
          release dut.u_link_rx.reg_addr;
          release dut.u_link_rx.reg_wdata;
          forcing = 0;
        end

        // a link soft reset pulse of one core cycle, as the clock and reset
        // block gives it, without a RESET_CONTROL write on the register bus
        if (status_restart_request && !pulsing) begin
          force dut.u_link_rx.link_soft_reset = 1'b1;
          pulsing = 1;
          status_restart_request = 0;
        end else if (pulsing) begin
          release dut.u_link_rx.link_soft_reset;
          pulsing = 0;
        end
      end
    end
  end

  task automatic status_window_start();
    /*verilator no_inline_task*/
    if (expected_tags.size() != 0) error("forced reads of the link page started with a host request outstanding");
    status_reads.delete();
    state_changes.delete();
    @(negedge dut.u_link_rx.clk_core);
    status_recording = 1;
    status_port_forced = 1;
    repeat (2) @(negedge dut.u_link_rx.clk_core);
  endtask

  // the last request is answered up to four cycles after the release
  task automatic status_window_end(input int cycles);
    /*verilator no_inline_task*/
    repeat (cycles) @(negedge dut.u_link_rx.clk_core);
    status_port_forced = 0;
    repeat (6) @(negedge dut.u_link_rx.clk_core);
    status_recording = 0;
  endtask

  // first change of the receiver state from one state to another; -1 is any
  task automatic wait_state_change(input int from, input int to, input real limit_us, output longint cycle);
    /*verilator no_inline_task*/
    real start = now_us();
    cycle = -1;
    while (cycle < 0) begin
      foreach (state_changes[i])
        if (cycle < 0 && (from < 0 || state_changes[i].from == from) && (to < 0 || state_changes[i].to == to))
          cycle = state_changes[i].cycle;
      if (cycle < 0 && now_us() - start > limit_us) return;
      @(negedge dut.u_link_rx.clk_core);
    end
  endtask

  function automatic logic [2:0] status_flags(input int state);
    return {state != 0, state == 7, state == 6 || state == 7};
  endfunction

  task automatic compare_status_quiet(input string when);
    /*verilator no_inline_task*/
    int unsigned host_word;
    status_window_start();
    repeat (10) @(negedge dut.u_link_rx.clk_core);
    status_window_end(0);
    read_reg(LINK_STATUS, host_word);
    if (status_reads.size() == 0) error($sformatf("no forced read of LINK_STATUS was answered %s", when));
    foreach (status_reads[i])
      if (status_reads[i].word != host_word) begin
        error($sformatf("LINK_STATUS %02h through the link slice's port and %02h from the host %s",
                        status_reads[i].word, host_word, when));
        break;
      end
    if (host_word[2:0] != status_flags(host_word[7:4]))
      error($sformatf("LINK_STATUS %02h from the host %s", host_word, when));
  endtask

  // events: lock, unlock by a loss marker, clock loss, clock return, restart
  string  status_event_names [5] = '{"a lock (state 6 to 7)", "an unlock by a loss marker (state 7 to 6)",
                                     "a clock loss (to state 0)", "a clock return (state 0 to non-zero)",
                                     "a restart from the locked state (state 7 to 1)"};
  bit     status_offsets [5][9];
  int     status_events [5];
  longint status_read_count [5];

  function automatic bit status_covered(input int kind);
    foreach (status_offsets[kind][i]) if (!status_offsets[kind][i]) return 0;
    return 1;
  endfunction

  task automatic check_status_window(input int kind, input longint event_cycle);
    /*verilator no_inline_task*/
    longint offset;
    int state, from, to;
    bit from_seen = 0, to_seen = 0;
    logic [2:0] want;
    if (event_cycle < 0) begin
      error($sformatf("%s did not come in the time allowed", status_event_names[kind]));
      return;
    end
    foreach (state_changes[i])
      if (state_changes[i].cycle == event_cycle) begin
        from = state_changes[i].from;
        to = state_changes[i].to;
      end
    foreach (status_reads[i]) begin
      state = int'(status_reads[i].word[7:4]);
      offset = status_reads[i].cycle - event_cycle;
      want = status_flags(state);
      if (inject == "flip_expected" && i == 0) want[1] = !want[1];
      if (status_reads[i].word[2:0] != want)
        error($sformatf("LINK_STATUS %02h at offset %0d of %s (core cycle %0d): bits 2:0 %03b, state %0d needs %03b",
                        status_reads[i].word, offset, status_event_names[kind], event_cycle, status_reads[i].word[2:0],
                        state, want));
      if (offset >= -4 && offset <= 4) status_offsets[kind][offset + 4] = 1;
      from_seen |= (state == from);
      to_seen |= (state == to);
    end
    if (!from_seen || !to_seen)
      error($sformatf("the %0d reads around %s at core cycle %0d never showed state %0d", status_reads.size(),
                      status_event_names[kind], event_cycle, from_seen ? to : from));
    status_events[kind]++;
    status_read_count[kind] += status_reads.size();
  endtask

  task automatic test_link_status_offsets();
    /*verilator no_inline_task*/
    int rounds = 12;
    longint cycle;
    real took;
    string offsets, missing;
    void'($value$plusargs("status_rounds=%d", rounds));
    bring_up();

    // unlock on idle blocks, lock when the source returns
    for (int round = 0; round < rounds && !(status_covered(0) && status_covered(1)); round++) begin
      compare_status_quiet("with the lanes locked");
      status_window_start();
      tb_fe_source_active(0);
      wait_state_change(7, 6, 100.0, cycle);
      status_window_end(16);
      check_status_window(1, cycle);
      if (cycle < 0) return;
      #(20000000);

      compare_status_quiet("on idle blocks");
      status_window_start();
      tb_fe_source_active(1);
      wait_state_change(6, 7, 400.0, cycle);
      status_window_end(16);
      check_status_window(0, cycle);
      if (cycle < 0) return;
    end

    // clock stop and return, then a full realignment
    for (int round = 0; round < rounds && !(status_covered(2) && status_covered(3)); round++) begin
      compare_status_quiet("with the lanes locked");
      status_window_start();
      fe_stop_request = 1;
      wait_state_change(-1, 0, 50.0, cycle);
      status_window_end(16);
      check_status_window(2, cycle);
      if (cycle < 0) return;
      wait (fe_stopped);
      #(5000000);

      compare_status_quiet("with the clock stopped");
      status_window_start();
      fe_stop_request = 0;
      wait_state_change(0, -1, 50.0, cycle);
      status_window_end(16);
      check_status_window(3, cycle);
      if (cycle < 0) return;
      wait_relock(now_us(), 1200.0, took);
    end

    // restart with the lanes still locked, then a full realignment
    // four header errors unlock the lanes at the first marker (7 to 6), and a
    // lane mismatch falls where the lane's next MTP header is due, a cycle the
    // test does not choose, so the link soft reset is pulsed at the receiver.
    // The pulse moves by one core cycle from round to round, so two rounds
    // read every offset.
    for (int round = 0; round < rounds && !status_covered(4); round++) begin
      compare_status_quiet("with the lanes locked");
      status_window_start();
      repeat (4 + round % 2) @(negedge dut.u_link_rx.clk_core);
      status_restart_request = 1;
      wait_state_change(7, 1, 5.0, cycle);
      status_window_end(16);
      check_status_window(4, cycle);
      if (cycle < 0) return;
      wait_relock(now_us(), 1200.0, took);
    end

    foreach (status_events[kind]) begin
      offsets = "";
      missing = "";
      for (int offset = -4; offset <= 4; offset++)
        if (status_offsets[kind][offset + 4]) offsets = {offsets, $sformatf(" %0d", offset)};
        else missing = {missing, $sformatf(" %0d", offset)};
      $display("link status around %s: offsets%s read, %0d events, %0d reads", status_event_names[kind],
               offsets == "" ? " none" : offsets, status_events[kind], status_read_count[kind]);
      if (missing != "")
        error($sformatf("LINK_STATUS never read at offsets%s of %s after %0d events", missing, status_event_names[kind],
                        status_events[kind]));
    end
  endtask

  // counter reads around a lane mismatch
  // the counter updates of a mismatch take the slice's counter port for a
  // few cycles, and a read then waits until the port is free. An offset
  // counts as met when a read was answered in it or waited through it,
  // because no counter read can be answered there.
  int     mismatch_counters [5] = '{LINK_LOSS, LANE_MISMATCH, REALIGN_COUNT, LOSS_MARKERS, HEADER_ERRORS0 + 4};
  string  mismatch_names [5] = '{"LINK_LOSS", "LANE_MISMATCH", "REALIGN_COUNT", "LOSS_MARKERS", "HEADER_ERRORS1"};

  function automatic string offset_list(input bit flags[9]);
    string text = "";
    foreach (flags[i]) if (flags[i]) text = {text, $sformatf(" %0d", i - 4)};
    return text == "" ? " none" : text;
  endfunction

  function automatic string offsets_missing(input bit answered[9], input bit waited[9]);
    string text = "";
    foreach (answered[i]) if (!answered[i] && !waited[i]) text = {text, $sformatf(" %0d", i - 4)};
    return text;
  endfunction

  // a held request waits in every cycle that lies at least the shortest
  // spacing of the window after the previous answer and has no answer
  task automatic window_offsets(input longint event_cycle, output bit answered[9], output bit waited[9]);
    /*verilator no_inline_task*/
    longint offset, previous;
    int spacing = 0;
    answered = '{default: 0};
    waited = '{default: 0};
    foreach (status_reads[i]) begin
      offset = status_reads[i].cycle - event_cycle;
      if (offset >= -4 && offset <= 4) answered[offset + 4] = 1;
      if (i > 0 && (spacing == 0 || status_reads[i].cycle - status_reads[i - 1].cycle < spacing))
        spacing = int'(status_reads[i].cycle - status_reads[i - 1].cycle);
    end
    if (spacing == 0) return;
    for (int k = -4; k <= 4; k++) begin
      previous = -1;
      foreach (status_reads[i]) if (status_reads[i].cycle < event_cycle + k) previous = status_reads[i].cycle;
      waited[k + 4] = !answered[k + 4] && previous >= 0 && event_cycle + k - previous >= spacing;
    end
  endtask

  task automatic test_link_loss_mismatch_reads();
    /*verilator no_inline_task*/
    int rounds = 6, downs, locks, step, to, mismatches = 0, reads = 0, losses = 0, lane_mismatches = 0;
    int unsigned old_counts[5], new_counts[5], last;
    longint block, cycle;
    bit answered[9], waited[9], round_answered[9], round_waited[9];
    real since, took;
    string missing;
    void'($value$plusargs("mismatch_rounds=%d", rounds));
    bring_up();
    status_port_addresses = '{LINK_LOSS, LANE_MISMATCH, LINK_LOSS, REALIGN_COUNT, LINK_LOSS, LOSS_MARKERS,
                              LINK_LOSS, HEADER_ERRORS0 + 4};
    answered = '{default: 0};
    waited = '{default: 0};

    // count 140 on lane group 1, with the reads starting one core cycle later
    // in the block from each round to the next. The mismatch comes 60 to 80
    // core cycles into the block, where the lane's next MTP header is due, so
    // the start does not set the read phase at the mismatch and the rounds go
    // on until every offset is met. The full form runs every round.
    for (int round = 0; round < rounds; round++) begin
      foreach (mismatch_counters[c]) read_reg(mismatch_counters[c], old_counts[c]);
      downs = link_downs.size();
      locks = link_lock_times.size();
      block = tb_fe_next_block() + 2;
      tb_fe_force_count(1, block, 140);
      since = now_us();
      while (tb_fe_block_cycle(block) < 0) #(50000);
      while (fe_now_cycle() < tb_fe_block_cycle(block)) @(negedge dut.u_link_rx.clk_core);
      repeat (round) @(negedge dut.u_link_rx.clk_core);

      status_window_start();
      wait_state_change(7, -1, 20.0, cycle);
      status_window_end(16);
      if (cycle < 0) begin
        error($sformatf("mismatch %0d: the receiver state did not leave 7", round));
        break;
      end
      mismatches++;
      reads += status_reads.size();
      window_offsets(cycle, round_answered, round_waited);
      foreach (answered[i]) begin
        answered[i] |= round_answered[i];
        waited[i] |= round_waited[i];
      end
      to = -1;
      foreach (state_changes[i]) if (state_changes[i].cycle == cycle) to = state_changes[i].to;
      if (to != 1) error($sformatf("mismatch %0d: the receiver state went from 7 to %0d, expected 7 to 1", round, to));

      // host reads after the relock
      wait_relock(since, 1500.0, took);
      foreach (mismatch_counters[c]) read_reg(mismatch_counters[c], new_counts[c]);
      losses += new_counts[0] - old_counts[0];
      lane_mismatches += new_counts[1] - old_counts[1];
      step = (inject == "flip_expected") ? 2 : 1;
      if (new_counts[0] - old_counts[0] != step)
        error($sformatf("mismatch %0d: LINK_LOSS advanced by %0d, expected %0d (counter reads answered at offsets%s)",
                        round, new_counts[0] - old_counts[0], step, offset_list(round_answered)));
      if (new_counts[1] - old_counts[1] != 1)
        error($sformatf("mismatch %0d: LANE_MISMATCH advanced by %0d, expected 1 (counter reads answered at offsets%s)",
                        round, new_counts[1] - old_counts[1], offset_list(round_answered)));
      if (new_counts[2] - old_counts[2] != 1)
        error($sformatf("mismatch %0d: REALIGN_COUNT advanced by %0d, expected 1", round, new_counts[2] - old_counts[2]));

      // forced reads between the host's reads before and after
      foreach (mismatch_counters[c]) begin
        last = old_counts[c];
        foreach (status_reads[i])
          if (status_reads[i].address == mismatch_counters[c]) begin
            if (status_reads[i].word < last)
              error($sformatf("mismatch %0d: %s read %0d at offset %0d, after %0d", round, mismatch_names[c],
                              status_reads[i].word, status_reads[i].cycle - cycle, last));
            if (status_reads[i].word > new_counts[c])
              error($sformatf("mismatch %0d: %s read %0d at offset %0d, over the %0d read after the relock", round,
                              mismatch_names[c], status_reads[i].word, status_reads[i].cycle - cycle, new_counts[c]));
            last = status_reads[i].word;
          end
      end
      if (link_downs.size() - downs != 1 || link_downs[downs].cause != 4 || link_downs[downs].group != 0)
        error($sformatf("mismatch %0d: link-down events%s, expected one with cause 4", round, link_down_list(downs)));
      if (link_lock_times.size() - locks != 1)
        error($sformatf("mismatch %0d: %0d lock events, expected 1", round, link_lock_times.size() - locks));
      if (!long_run && offsets_missing(answered, waited) == "") break;
    end

    missing = offsets_missing(answered, waited);
    $display("link loss around lane mismatches: counter reads answered at offsets%s, waiting at offsets%s, %0d reads, %0d mismatches, LINK_LOSS +%0d, LANE_MISMATCH +%0d",
             offset_list(answered), offset_list(waited), reads, mismatches, losses, lane_mismatches);
    if (missing != "")
      error($sformatf("counter reads never answered or waiting at offsets%s of a lane mismatch after %0d mismatches",
                      missing, mismatches));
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

  task automatic test_link_status_offsets();
    /*verilator no_inline_task*/
    error("the link tests look into the receiver, so they run on the RTL build only");
  endtask

  task automatic test_link_loss_mismatch_reads();
    /*verilator no_inline_task*/
    error("the link tests look into the receiver, so they run on the RTL build only");
  endtask
`endif
