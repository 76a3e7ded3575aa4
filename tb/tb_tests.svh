  // per-test set-up before the front end starts
  real group_skew_ps = 0.0;
  real pair_skew_max_ps = 6000.0;
  int  phase_first = 0;
  int  phase_count = 4;

  task automatic configure_test();
    /*verilator no_inline_task*/
    int unsigned skew_seed;
    real skew;
    void'($value$plusargs("group_skew_ps=%f", group_skew_ps));
    void'($value$plusargs("pair_skew_max_ps=%f", pair_skew_max_ps));
    void'($value$plusargs("phase_first=%d", phase_first));
    void'($value$plusargs("phase_count=%d", phase_count));
    skew_seed = seed * 977 + 13;
    for (int pair = 0; pair < 20; pair++) begin
      skew = ($urandom(skew_seed) % 1000) / 1000.0 * pair_skew_max_ps;
      skew_seed = skew_seed + 101;
      if (test_name == "group_skew") skew = (pair / 5) * group_skew_ps + (pair % 5) * 150.0;
      tb_pair_skew(pair, skew);
    end
  endtask

  // front-end state changes, for reports
  real fe_training_since = 0.0, fe_data_since = 0.0;
  int  fe_last_state = -1;
  real fe_last_data_block_us = 0.0;

  initial begin : front_end_monitor
    int state;
    wait (fe_started);
    forever begin
      #(64000);
      state = tb_fe_state();
      if (fe_last_state >= 0 && state[1] != fe_last_state[1]) begin
        if (state[1]) fe_training_since = now_us();
        else fe_data_since = now_us();
      end
      if (!state[1]) fe_last_data_block_us = now_us();
      fe_last_state = state;
    end
  end

  task automatic snapshot_counters(output int unsigned values[16]);
    /*verilator no_inline_task*/
    read_reg(LINK_LOSS, values[0]);
    read_reg(REALIGN_COUNT, values[1]);
    read_reg(LANE_MISMATCH, values[2]);
    read_reg(LOSS_MARKERS, values[3]);
    for (int g = 0; g < 4; g++) read_reg(HEADER_ERRORS0 + 4 * g, values[4 + g]);
    read_reg(SB_TX_FRAMES, values[8]);
    read_reg(SB_RX_FRAMES, values[9]);
    read_reg(SB_RX_ERRORS, values[10]);
  endtask

  task automatic fill_sdram(input int start, input int count, input int unsigned salt);
    /*verilator no_inline_task*/
    for (int i = 0; i < count; i++)
      sdram_poke((start + i) & 24'hFFFFFF, (i * 32'h9E3779B1) ^ salt ^ ((start + i) << 7));
  endtask

  task automatic check_dump(input int start, input int count, output bit pass);
    /*verilator no_inline_task*/
    int unsigned words[$];
    int status, bad = 0;
    dump(start, count, status, words);
    pass = 0;
    if (status != 0) begin
      error($sformatf("dump of %0d words at %06h status %0d", count, start, status));
      return;
    end
    if (words.size() != count) error($sformatf("dump returned %0d words of %0d", words.size(), count));
    foreach (words[i]) begin
      logic [31:0] want = sdram_peek((start + i) & 24'hFFFFFF);
      if (inject == "flip_expected" && i == count / 2) want = want ^ 32'h100;
      if (words[i] !== want) begin
        bad++;
        if (bad <= 5) error($sformatf("dump word %0d (address %06h): %08h, SDRAM holds %08h", i, start + i, words[i], want));
      end
    end
    if (bad > 0) error($sformatf("dump of %0d words: %0d differ from SDRAM", count, bad));
    pass = (bad == 0 && words.size() == count);
  endtask

  // links realigned after a disturbance, time from `since` in us
  task automatic wait_relock(input real since, input real limit_us, output real took_us);
    /*verilator no_inline_task*/
    real waited;
    wait_register(LINK_STATUS, 32'h3, 32'h3, limit_us, waited);
    took_us = now_us() - since;
  endtask

  task automatic test_smoke();
    /*verilator no_inline_task*/
    int unsigned words[$];
    int unsigned data;
    int status;
    bit pass;
    response_t r;
    bit ok;
    byte unsigned tag;
    bring_up();
    read_reg(VERSION, data);
    $display("VERSION %08h", data);
    write_reg(SCRATCH, 32'hA5A55A5A);
    read_reg(SCRATCH, data);
    if (data != 32'hA5A55A5A) error($sformatf("SCRATCH reads %08h after writing a5a55a5a", data));
    write_reg(SCRATCH, 32'h12345678);
    read_reg(SCRATCH, data);
    if (data != 32'h12345678) error($sformatf("SCRATCH reads %08h after writing 12345678", data));
    reg_read(16'h0018, data, status);
    if (status != 1) error($sformatf("read of unmapped 0018 status %0d", status));
    reg_read(16'h0528, data, status);
    if (status != 1) error($sformatf("read of unmapped 0528 status %0d", status));
    reg_read(16'h0A00, data, status);
    if (status != 1) error($sformatf("read of unmapped 0a00 status %0d", status));
    reg_read(16'h1400, data, status);
    if (status != 1) error($sformatf("read of unmapped 1400 status %0d", status));
    // a dump of no words still gets its response
    dump(32'h100, 0, status, words);
    if (status != 0 && status != 3) error($sformatf("dump of 0 words answered status %0d", status));
    // an unknown opcode is answered with ff, the byte, 2
    tag = 8'h55;
    expected_tags.push_back(tag);
    send('{8'h55});
    wait_response(tag, 100.0, r, ok);
    if (!ok || r.opcode != 8'hFF || r.status != 2) error("unknown opcode 55 not answered with ff 55 02");
    read_reg(LINK_STATUS, data);
    $display("LINK_STATUS %08h", data);
    // the front end's status frames: trained, source connected, four lanes locked
    read_reg(SB_STATUS, data);
    if ((data & 32'hF3) != 32'hF2) error($sformatf("SB_STATUS %02h, expected f2 from the front end's status frames", data));
    read_reg(SB_RX_FRAMES, data);
    if (data == 0) error("SB_RX_FRAMES is 0");
    read_reg(SB_RX_ERRORS, data);
    if (data != 0) error($sformatf("SB_RX_ERRORS %0d", data));
    read_reg(SB_TX_FRAMES, data);
    if (data < sb_frames_good) error($sformatf("SB_TX_FRAMES %0d, the front end accepted %0d", data, sb_frames_good));
    capture_lane(0, 4.0, 32'h100, pass);
  endtask

  task automatic test_logger_lane();
    /*verilator no_inline_task*/
    bit pass;
    for (int g = 0; g < 4; g++) capture_lane(g, long_run ? 200.0 : 10.0, 32'h10000 * g + 32'h40, pass);
  endtask

  task automatic test_logger_burst();
    /*verilator no_inline_task*/
    bit pass;
    int unsigned dropped;
    int lengths[$] = long_run ? '{1, 2, 63, 64, 65, 640, 1000, 1408} : '{65, 640, 1408};
    bring_up();
    foreach (lengths[i]) begin
      capture_burst(lengths[i], 32'h2000 * i + 5, pass, dropped);
      if (dropped != 0) error($sformatf("burst of %0d words dropped %0d", lengths[i], dropped));
    end
  endtask

  task automatic test_logger_burst_limit();
    /*verilator no_inline_task*/
    bit pass;
    int unsigned dropped;
    bring_up();
    capture_burst(21 * 64, 32'h1000, pass, dropped);
    if (dropped != 0) error($sformatf("21 blocks dropped %0d words", dropped));
    capture_burst(22 * 64, 32'h3000, pass, dropped);
    if (dropped != 0) error($sformatf("22 blocks dropped %0d words", dropped));
    capture_burst(23 * 64, 32'h5000, pass, dropped);
    if (dropped == 0) error("23 blocks did not overflow");
    // the first refused word lies between words 1,409 and 1,423
    else if (23 * 64 - dropped < 1408 || 23 * 64 - dropped > 1422)
      error($sformatf("23 blocks stored %0d words, outside 1408 to 1422", 23 * 64 - dropped));
    $display("burst limit: 23 blocks stored %0d and dropped %0d", 23 * 64 - dropped, dropped);
  endtask

  task automatic test_usb_txe_stall();
    /*verilator no_inline_task*/
    bit pass;
    int count = long_run ? 262144 : 16384;
    real start;
    bring_up();
    fill_sdram(32'h200000, count, 32'h5A0F3C96);
    u_bridge.stall_mode = 1;
    u_bridge.stall_percent = 20;
    start = now_us();
    check_dump(32'h200000, count, pass);
    u_bridge.stall_mode = 0;
    $display("dump of %0d bytes with random TXE# stalls: %0s, %0.1f us, %0.2f MB/s, %0d bytes offered while TXE# high",
             4 * count, pass ? "byte for byte" : "MISMATCH", now_us() - start, 4.0 * count / (now_us() - start),
             u_bridge.refused_offers);
    if (u_bridge.refused_offers == 0) error("no byte was offered while TXE# was high, so the stall path was not exercised");
  endtask

  task automatic test_usb_txe_single_clock();
    /*verilator no_inline_task*/
    bit pass;
    int count = long_run ? 65536 : 8192;
    bring_up();
    fill_sdram(32'h300000, count, 32'h13579BDF);
    u_bridge.stall_mode = 2;
    u_bridge.stall_percent = 30;
    check_dump(32'h300000, count, pass);
    u_bridge.stall_mode = 0;
    $display("dump of %0d bytes with %0d single-clock TXE# stalls, %0d bytes offered while TXE# high: %0s",
             4 * count, u_bridge.single_stalls, u_bridge.refused_offers, pass ? "byte for byte" : "MISMATCH");
    if (u_bridge.single_stalls == 0 || u_bridge.refused_offers == 0) error("single-clock stalls were not exercised");
  endtask

  task automatic test_usb_window_edges();
    /*verilator no_inline_task*/
    bit pass;
    int unsigned data;
    bring_up();
    fill_sdram(32'h400000, 2048, 32'hC3A50F69);
    for (int mode = 0; mode < 2; mode++) begin
      u_bridge.timing_mode = mode;
      #(1000000);
      for (int i = 0; i < 16; i++) begin
        write_reg(SCRATCH, 32'h01020408 << i ^ (mode * 32'hFF00FF00));
        read_reg(SCRATCH, data);
        if (data != (32'h01020408 << i ^ (mode * 32'hFF00FF00)))
          error($sformatf("SCRATCH %08h with bridge data at %0s of its window", data, mode ? "the end" : "the start"));
      end
      check_dump(32'h400000, 2048, pass);
      $display("bridge outputs %0d ps after its clock: registers and a 8192-byte dump %0s",
               mode ? u_bridge.valid_max : u_bridge.valid_min, pass ? "correct" : "WRONG");
    end
    u_bridge.timing_mode = 2;
  endtask

  task automatic wait_cycle_after(input longint block);
    /*verilator no_inline_task*/
    longint target = tb_fe_block_cycle(block) + 64;
    while (target < 64 || fe_now_cycle() <= target) begin
      #(1000000);
      target = tb_fe_block_cycle(block) + 64;
    end
  endtask

  task automatic test_header_count_flips();
    /*verilator no_inline_task*/
    int unsigned old_counts[16], new_counts[16];
    longint first_block, block, realign;
    int predicted[4], markers, group;
    int unsigned realign_before, realign_after;
    real relock_us, since;
    int counts[$] = '{141, 255};
    bring_up();
    snapshot_counters(old_counts);
    first_block = tb_fe_next_block() + 2;
    block = first_block;
    // every count bit flipped, then counts over 140; no two on one group in a row
    for (int b = 0; b < 8; b++) begin
      tb_fe_inject_header(b % 4, block, 1 << b);
      block += 3;
    end
    foreach (counts[i]) begin
      tb_fe_force_count((i + 1) % 4, block, counts[i]);
      block += 3;
    end
    since = now_us();
    wait_cycle_after(block);
    tb_predict_headers(first_block, block, predicted[0], predicted[1], predicted[2], predicted[3], markers, realign);
    wait_relock(since, 800.0, relock_us);
    #(5000000);
    snapshot_counters(new_counts);
    for (int g = 0; g < 4; g++)
      if (new_counts[4 + g] - old_counts[4 + g] != predicted[g])
        error($sformatf("HEADER_ERRORS%0d advanced by %0d, the model predicts %0d", g, new_counts[4 + g] - old_counts[4 + g], predicted[g]));
    if (new_counts[3] - old_counts[3] != markers)
      error($sformatf("LOSS_MARKERS advanced by %0d, the model predicts %0d", new_counts[3] - old_counts[3], markers));
    if (new_counts[2] != old_counts[2]) error($sformatf("LANE_MISMATCH advanced by %0d on header errors", new_counts[2] - old_counts[2]));
    if (new_counts[1] != old_counts[1]) error("header errors restarted alignment");
    if (new_counts[0] == old_counts[0]) error("loss markers did not count as link loss");
    $display("count flips and counts 141, 255: header errors %0d %0d %0d %0d, loss markers %0d, link losses %0d, lanes locked again %0.1f us after the first",
             new_counts[4] - old_counts[4], new_counts[5] - old_counts[5], new_counts[6] - old_counts[6], new_counts[7] - old_counts[7],
             new_counts[3] - old_counts[3], new_counts[0] - old_counts[0], relock_us);

    // counts 140 and 0 are good headers that move the lane, so the monitor
    // finds a mismatch and alignment restarts
    counts = long_run ? '{140, 0} : '{140};
    foreach (counts[i]) begin
      snapshot_counters(old_counts);
      read_reg(REALIGN_TIME, realign_before);
      block = tb_fe_next_block() + 2;
      tb_fe_force_count(2, block, counts[i]);
      since = now_us();
      wait_cycle_after(block);
      #(260000000);
      wait_relock(since, 1500.0, relock_us);
      snapshot_counters(new_counts);
      read_reg(REALIGN_TIME, realign_after);

      // the restart measures from its own start, within the time seen here
      if (realign_after == realign_before || realign_after / 90.0 > relock_us)
        error($sformatf("count %0d: REALIGN_TIME %0d core cycles after %0d, lanes locked %0.1f us after the block",
                        counts[i], realign_after, realign_before, relock_us));
      if (new_counts[2] - old_counts[2] != 1) error($sformatf("count %0d: LANE_MISMATCH advanced by %0d, expected 1", counts[i], new_counts[2] - old_counts[2]));
      if (new_counts[1] - old_counts[1] != 1) error($sformatf("count %0d: REALIGN_COUNT advanced by %0d, expected 1", counts[i], new_counts[1] - old_counts[1]));
      for (int g = 0; g < 4; g++)
        if (new_counts[4 + g] != old_counts[4 + g]) error($sformatf("count %0d counted as a header error", counts[i]));
      $display("count %0d on lane group 2: lane mismatches %0d, realignments %0d, lanes locked %0.1f us after the block, REALIGN_TIME %0.1f us",
               counts[i], new_counts[2] - old_counts[2], new_counts[1] - old_counts[1], relock_us, realign_after / 90.0);
    end
  endtask

  task automatic test_start_phase();
    /*verilator no_inline_task*/
    int unsigned old_counts[16], new_counts[16], data;
    real since, took, worst = 0.0;
    int done = 0;
    bring_up();
    for (int combination = phase_first; combination < phase_first + phase_count && combination < 256; combination++) begin
      for (int lane = 0; lane < 4; lane++) tb_fe_lane_phase(lane, (combination >> (2 * lane)) & 3);
      snapshot_counters(old_counts);
      since = now_us();
      write_reg(RESET_CONTROL, 32'h1);
      #(20000000);
      wait_relock(since, 1500.0, took);
      #(20000000);
      read_reg(LINK_STATUS, data);
      read_reg(LANE_MISMATCH, new_counts[2]);
      if ((data & 3) != 3) error($sformatf("phases %0d %0d %0d %0d: LINK_STATUS %02h after lock", combination & 3,
                                            (combination >> 2) & 3, (combination >> 4) & 3, (combination >> 6) & 3, data));
      if (new_counts[2] != old_counts[2]) error($sformatf("phases %0d %0d %0d %0d: %0d lane mismatches", combination & 3,
                                                 (combination >> 2) & 3, (combination >> 4) & 3, (combination >> 6) & 3,
                                                 new_counts[2] - old_counts[2]));
      if (took > worst) worst = took;
      done++;
    end
    $display("%0d start-phase combinations from %0d locked with no lane mismatch, slowest lock %0.1f us after the link reset",
             done, phase_first, worst);
  endtask

  task automatic test_clock_stop();
    /*verilator no_inline_task*/
    int unsigned old_counts[16], new_counts[16], data, realign_cycles;
    real stop_us = long_run ? 5000.0 : 150.0;
    real back, took;
    bit pass;
    bring_up();
    snapshot_counters(old_counts);
    fe_stop_request = 1;
    wait (fe_stopped);
    #(20000000);
    read_reg(LINK_STATUS, data);
    if (data & 32'h7) error($sformatf("LINK_STATUS %02h with the forwarded clock stopped", data));
    read_reg(CLOCK_STATUS, data);
    if (data & 32'h8) error("CLOCK_STATUS shows the forwarded clock running while it is stopped");
    read_reg(LINK_LOSS, data);
    if (data == old_counts[0]) error("no link loss counted after the clock stopped");
    wait_until(fe_stop_time + stop_us * 1.0e6);
    fe_stop_request = 0;
    wait (!fe_stopped);
    back = fe_return_time / 1.0e6;
    wait_relock(back, 1200.0, took);
    read_reg(REALIGN_TIME, realign_cycles);
    snapshot_counters(new_counts);
    $display("clock stopped %0.1f us: lanes locked %0.1f us after its return (REALIGN_TIME %0d core cycles, %0.1f us), link losses %0d",
             back - fe_stop_time / 1.0e6, took, realign_cycles, realign_cycles / 90.0, new_counts[0] - old_counts[0]);
    if (took > 1000.0) error($sformatf("alignment took %0.1f us after the clock returned, over 1 ms", took));
    if (realign_cycles / 90.0 > 1000.0) error("REALIGN_TIME over 1 ms");
    capture_lane(1, 5.0, 32'h9000, pass);
  endtask

  task automatic test_fe_reconnect();
    /*verilator no_inline_task*/
    real pull_us = long_run ? 2000.0 : 120.0;
    real back, took;
    int centre, other, width, tap, off = 0;
    int unsigned data;
    bit pass;
    bring_up();
    fe_cable = 0;
    #(pull_us * 1.0e6);
    fe_cable = 1;
    back = now_us();
    #(5000000);
    if (tb_fe_state() & 2) $display("front end trains at reconnection");
    else $display("front end still sends data blocks at reconnection, as its latched state is aligned");
    wait_relock(back, 1200.0, took);
    $display("reconnected: front end sent data blocks until %0.1f us after reconnection, lanes locked after %0.1f us",
             fe_training_since - back, took);
    // the scan must see only training blocks: each chosen tap is the centre
    // of the pair's eye, with a tolerance of one tap for an even run
    for (int pair = 0; pair < 20; pair++) begin
      tb_pair_eye(pair, centre, other, width);
      tap = pair_tap[pair];
      read_reg(PAIR_TAP0 + 4 * pair, data);
      if (inject == "flip_expected" && pair == 7) centre = centre + 5;
      if ((data & 32'h7F) != tap) error($sformatf("pair %0d: PAIR_TAP %0d but the delay line is at %0d", pair, data & 32'h7F, tap));
      if (!(tap >= centre - 1 && tap <= centre + 1) && !(other >= 0 && tap >= other - 1 && tap <= other + 1)) begin
        error($sformatf("pair %0d: tap %0d, eye centre %0d (width %0d)", pair, tap, centre, width));
        off++;
      end
    end
    $display("%0d of 20 pairs centred within one tap of the eye centre", 20 - off);
    capture_lane(2, 5.0, 32'hA000, pass);
  endtask

  longint last_reset_request = 0;

  // an access swept across the end of a domain reset: status 0 with effect,
  // or status 1 without, never partly done
  task automatic sweep_first_cycle(input int domain_bit, input int address, input int unsigned reset_value,
                                   input int unsigned mask, input int steps);
    /*verilator no_inline_task*/
    int unsigned data, value;
    int status, statuses_one = 0, statuses_zero = 0;
    byte unsigned tag_reset, tag_write, tag_read;
    response_t r;
    bit ok;
    for (int step = 0; step < steps; step++) begin
      value = (mask == 1) ? 32'h1 : 32'h0000_0001 + step;
      tag_reset = new_tag();
      last_reset_request = $time;
      expected_tags.push_back(tag_reset);
      send('{8'h02, tag_reset, RESET_CONTROL[7:0], RESET_CONTROL[15:8], 8'(1 << domain_bit), 8'h00, 8'h00, 8'h00});
      repeat (step * 8) @(posedge bridge_clk);
      tag_write = new_tag();
      expected_tags.push_back(tag_write);
      send('{8'h02, tag_write, address[7:0], address[15:8], value[7:0], value[15:8], value[23:16], value[31:24]});
      wait_response(tag_reset, 400.0, r, ok);
      if (!ok || r.status != 0) error($sformatf("RESET_CONTROL write: %0s", ok ? "status not 0" : "no response"));
      wait_response(tag_write, 400.0, r, ok);
      if (!ok) begin
        error("write behind the reset got no response");
        continue;
      end
      status = r.status;
      #(10000000);
      reg_read(address, data, r.status);
      if (status == 0) begin
        statuses_zero++;
        if ((data & mask) != (value & mask)) error($sformatf("write of %0h to %04h answered status 0 but reads %0h", value, address, data));
      end else if (status == 1) begin
        statuses_one++;
        if ((data & mask) != (reset_value & mask)) error($sformatf("write of %0h to %04h answered status 1 but reads %0h", value, address, data));
      end else error($sformatf("write to %04h around a reset answered status %0d", address, status));
    end
    $display("writes swept across the end of reset %0d: %0d refused with status 1, %0d carried out", domain_bit,
             statuses_one, statuses_zero);
    if (statuses_one == 0) error("no write landed inside the reset, so the sweep missed it");
    if (statuses_zero == 0) error("no write landed after the reset, so the sweep missed its end");
  endtask

  task automatic test_domain_reset_link();
    /*verilator no_inline_task*/
    int unsigned data, status;
    real since, took;
    bit pass;
    longint arm_low, arm_high;
    bring_up();
    write_reg(LOG_START, 32'h6000);
    arm_logger(32'h10, arm_low, arm_high);
    #(8000000);
    since = now_us();
    write_reg(RESET_CONTROL, 32'h1);
    read_reg(LINK_STATUS, data);
    $display("LINK_STATUS %02h right after the link reset", data);
    wait_done(100.0, status);
    if (!(status & 32'h20)) error($sformatf("capture across a link reset ended with LOG_STATUS %02h, not ended by link loss", status));
    // what reached SDRAM before the reset is an exact prefix
    check_lane_capture(1, 32'h6000, arm_low, arm_high, now_us() - since + 8.0, 1, pass);
    wait_relock(since, 1200.0, took);
    $display("link reset: capture ended with LOG_STATUS %02h, lanes locked again after %0.1f us", status, took);
    capture_lane(3, 5.0, 32'h7000, pass);
  endtask

  task automatic test_domain_reset_core();
    /*verilator no_inline_task*/
    int unsigned data;
    real since, took;
    bit pass;
    bring_up();
    // sideband and register traffic run throughout
    since = now_us();
    sweep_first_cycle(1, SB_CONTROL_ADDRESS, 0, 32'h1, 16);
    wait_relock(since, 1500.0, took);
    if (fe_training_since < since) error("the front end never saw unaligned after the core reset");
    $display("core resets: front end trained from %0.1f us, lanes locked again after %0.1f us", fe_training_since - since, took);
    capture_lane(0, 5.0, 32'h8000, pass);
  endtask

  localparam int SB_CONTROL_ADDRESS = 16'h0210;

  task automatic test_domain_reset_sdram();
    /*verilator no_inline_task*/
    longint sent_at;
    bit initialized_again;
    int unsigned data, status;
    int unsigned words[$];
    int dump_status;
    real waited;
    bit pass;
    longint arm_low, arm_high;
    bring_up();
    // a lane capture is draining when the reset arrives
    write_reg(LOG_START, 32'hB000);
    arm_logger(32'h00, arm_low, arm_high);
    #(6000000);
    u_sdram_low.expect_reinit();
    u_sdram_high.expect_reinit();
    sweep_first_cycle(2, LOG_START, 0, 32'hFFFFFF, 16);
    // SDRAM initializes again, and until then a dump is refused
    sent_at = $time;
    dump(32'h0, 16, dump_status, words);
    initialized_again = u_sdram_low.last_mrs_time > 0 && u_sdram_low.last_mrs_time < sent_at &&
                        u_sdram_low.last_mrs_time > last_reset_request;
    if (!initialized_again && dump_status != 1 && dump_status != 3)
      error($sformatf("dump before SDRAM is initialized again got status %0d", dump_status));
    $display("dump %0.1f us after the last sdram reset: status %0d, mode register %0s", (sent_at - last_reset_request) / 1.0e6,
             dump_status, initialized_again ? "already set again" : "not yet set");
    wait_register(SDRAM_STATUS, 32'h1, 32'h1, 600.0, waited);
    read_reg(LOG_STATUS, status);
    $display("after the sdram resets LOG_STATUS %02h, SDRAM initialized again", status);
    capture_lane(1, 5.0, 32'hC000, pass);
  endtask

  task automatic test_domain_reset_usb();
    /*verilator no_inline_task*/
    byte unsigned tag_dump, tag_reset, tag_id, tag_scratch;
    byte unsigned log[$];
    int count = 4096, position, data_bytes;
    int unsigned data;
    bit pass, found;
    bring_up();
    write_reg(SCRATCH, 32'h600DF00D);
    fill_sdram(32'h500000, count, 32'h2468ACE1);
    u_bridge.stall_mode = 1;
    raw_log.delete();
    raw_logging = 1;
    tag_dump = new_tag();
    tag_reset = new_tag();
    tag_id = new_tag();
    tag_scratch = new_tag();
    send('{8'h03, tag_dump, 8'h00, 8'h00, 8'h50, count[7:0], count[15:8], count[23:16]});
    send('{8'h02, tag_reset, RESET_CONTROL[7:0], RESET_CONTROL[15:8], 8'h08, 8'h00, 8'h00, 8'h00});
    send('{8'h01, tag_id, 8'h00, 8'h00});
    send('{8'h01, tag_scratch, SCRATCH[7:0], SCRATCH[15:8]});
    #(400000000);
    u_bridge.stall_mode = 0;
    #(600000000);
    while (u_bridge.host_available() > 0) void'(take_byte());
    log = raw_log;
    raw_logging = 0;
    // the dump's data, then any of the responses, in order
    found = 0;
    if (log.size() >= 6 && log[0] == 8'h83 && log[1] == tag_dump && log[2] == 0) begin
      for (data_bytes = 0; data_bytes <= 4 * count && 6 + data_bytes <= log.size() && !found; data_bytes++) begin
        int unsigned bad = 0;
        byte unsigned tail[$];
        for (int i = 0; i < data_bytes && !bad; i++)
          if (log[6 + i] != sdram_peek((32'h500000 + i / 4))[8 * (i % 4) +: 8]) bad = 1;
        if (bad) break;
        tail = log[6 + data_bytes : $];
        if (tail.size() == 0) found = 1;
        else begin
          position = 0;
          // a dump that ended before the reset also sent its trailer
          if (data_bytes == 4 * count && tail.size() >= 6 && tail[0] == 8'h84 && tail[1] == tag_dump && tail[2] == 0 &&
              {tail[5], tail[4], tail[3]} == 24'(count)) position += 6;
          if (position + 3 <= tail.size() && tail[position] == 8'h82 && tail[position + 1] == tag_reset) position += 3;
          if (position + 7 <= tail.size() && tail[position] == 8'h81 && tail[position + 1] == tag_id && tail[position + 2] == 0 &&
              {tail[position + 6], tail[position + 5], tail[position + 4], tail[position + 3]} == 32'h4D535442) position += 7;
          if (position + 7 <= tail.size() && tail[position] == 8'h81 && tail[position + 1] == tag_scratch && tail[position + 2] == 0 &&
              {tail[position + 6], tail[position + 5], tail[position + 4], tail[position + 3]} == 32'h600DF00D) position += 7;
          found = (position == tail.size());
        end
        if (found) $display("usb reset: %0d of %0d dump bytes arrived, then %0d response bytes", data_bytes, 4 * count, tail.size());
      end
    end
    if (!found) begin
      error($sformatf("usb reset: %0d bytes from the bridge are not a dump prefix followed by allowed responses", log.size()));
      for (int i = 0; i < log.size() && i < 12; i++) $display("  byte %0d: %02h", i, log[i]);
    end
    expected_tags.delete();
    responses.delete();
    read_reg(ID, data);
    if (data != 32'h4D535442) error($sformatf("ID reads %08h after the usb reset", data));
    read_reg(SCRATCH, data);
    if (data != 32'h600DF00D) error($sformatf("SCRATCH reads %08h after the usb reset", data));
    check_dump(32'h500000, count, pass);
  endtask

  // a force inside a task kept out of line does not build (BLKANDNBLK), so
  // a process of its own holds the reset; the synthesized netlist has no
  // soft_reset net to force
  bit sdram_reset_forced = 0;

`ifndef GATE_LEVEL
  initial begin : sdram_reset_force
    forever begin
      wait (sdram_reset_forced);
      force dut.soft_reset = 4'b0100;
      wait (!sdram_reset_forced);
      release dut.soft_reset;
    end
  end
`endif

  // an sdram reset from the other register bus master cuts a dump after its
  // header; the host sees the words that came from SDRAM, zeros, and a
  // trailer that counts the first
  task automatic test_dump_sdram_reset();
    /*verilator no_inline_task*/
    byte unsigned tag;
    byte unsigned log[$];
    int count = 8192, valid, bad = 0, size;
    int unsigned word;
    real waited;
    bring_up();
    fill_sdram(32'h600000, count, 32'h5A5A0F0F);
    u_bridge.stall_mode = 1;
    raw_log.delete();
    raw_logging = 1;
    tag = new_tag();
    send('{8'h03, tag, 8'h00, 8'h00, 8'h60, count[7:0], count[15:8], count[23:16]});
    while (u_bridge.host_available() < 6 + 4 * 1000) @(posedge bridge_clk);
    u_sdram_low.expect_reinit();
    u_sdram_high.expect_reinit();
    @(posedge dut.clk_cpu);
    sdram_reset_forced = 1;
    @(posedge dut.clk_cpu);
    sdram_reset_forced = 0;
    size = 6 + 4 * count + 6;
    #(100000000);
    u_bridge.stall_mode = 0;
    for (int i = 0; i < 200 && u_bridge.host_available() < size; i++) #(10000000);
    #(20000000);
    while (u_bridge.host_available() > 0) void'(take_byte());
    log = raw_log;
    raw_logging = 0;
    if (log.size() != size || log[0] != 8'h83 || log[1] != tag || log[2] != 0 || {log[5], log[4], log[3]} != 24'(count)) begin
      error($sformatf("sdram reset in a dump: %0d bytes, header %02h %02h %02h", log.size(), log[0], log[1], log[2]));
      return;
    end
    if (log[size - 6] != 8'h84 || log[size - 5] != tag || log[size - 4] != 4) begin
      error($sformatf("sdram reset in a dump: trailer %02h %02h status %0d", log[size - 6], log[size - 5], log[size - 4]));
      return;
    end
    valid = {log[size - 1], log[size - 2], log[size - 3]};
    if (valid < 1000 || valid >= count) error($sformatf("sdram reset in a dump: valid count %0d", valid));
    for (int i = 0; i < count; i++) begin
      int unsigned expected = (i < valid) ? (i * 32'h9E3779B1) ^ 32'h5A5A0F0F ^ ((32'h600000 + i) << 7) : 0;
      word = {log[6 + 4 * i + 3], log[6 + 4 * i + 2], log[6 + 4 * i + 1], log[6 + 4 * i]};
      if (word != expected) begin
        if (bad < 4) error($sformatf("sdram reset in a dump: word %0d is %08h, expected %08h (valid count %0d)", i, word, expected, valid));
        bad++;
      end
    end
    $display("sdram reset in a dump: %0d of %0d words came from SDRAM, trailer status 4", valid, count);
    wait_register(SDRAM_STATUS, 32'h1, 32'h1, 600.0, waited);
  endtask

  task automatic test_sb_frame_interval();
    /*verilator no_inline_task*/
    longint max_gap, frames, bad_frames, gaps_over, violations;
    real since, took;
    bring_up();
    tb_sb_reset_stats();
    since = now_us();
    write_reg(RESET_CONTROL, 32'h1);
    wait_relock(since, 1200.0, took);
    #(50000000);
    tb_sb_stats(max_gap, frames, bad_frames, gaps_over, violations);
    $display("realignment: %0d output frames, longest idle %0.3f us, %0d over the limit, %0d bad frames, %0d line violations",
             frames, max_gap / 1.0e6, gaps_over, bad_frames, violations);
    if (inject == "flip_expected") gaps_over++;
    if (gaps_over != 0) error($sformatf("output idle for %0.3f us, over the front end's check of 19.993 us", max_gap / 1.0e6));
    if (bad_frames != 0 || violations != 0) error("the front end discarded output frames");
    if (frames < 10) error($sformatf("only %0d output frames in %0.0f us", frames, now_us() - since));
    if (fe_training_since < since || fe_data_since < fe_training_since) error("the front end did not train and resume after the link reset");
  endtask

  task automatic test_drift_limits();
    /*verilator no_inline_task*/
    bit pass, all = 1;
    int unsigned old_counts[16], new_counts[16];
    bring_up();
    snapshot_counters(old_counts);
    for (int g = 0; g < 4; g++) begin
      capture_lane(g, long_run ? 100.0 : 8.0, 32'h20000 * g + 32'h80, pass);
      all &= pass;
    end
    if (long_run) #(250000000);
    snapshot_counters(new_counts);
    for (int g = 0; g < 4; g++)
      if (new_counts[4 + g] != old_counts[4 + g]) error($sformatf("lane group %0d: %0d header errors at the drift limit", g, new_counts[4 + g] - old_counts[4 + g]));
    if (new_counts[2] != old_counts[2]) error("lane mismatches at the drift limit");
    if (new_counts[0] != old_counts[0]) error("link loss at the drift limit");
    $display("forwarded clock %0.0f ppm, symbol rate %0.0f ppm relative, downspread %0.2f %%: captures %0s",
             fe_ppm, symbol_ppm, downspread * 100.0, all ? "bit-exact" : "WRONG");
  endtask

  task automatic test_group_skew();
    /*verilator no_inline_task*/
    bit pass, all;
    int unsigned dropped, data;
    bring_up();
    for (int pair = 0; pair < 20; pair += 5) begin
      read_reg(PAIR_TAP0 + 4 * pair, data);
      $display("pair %0d: tap %0d, eye %0d taps, bit phase %0d, cycle delay %0d", pair, data & 32'h7F,
               (data >> 8) & 32'h7F, (data >> 16) & 32'hF, (data >> 20) & 32'hFF);
    end
    capture_burst(640, 32'hD000, all, dropped);
    for (int g = 0; g < 4; g++) begin
      capture_lane(g, 4.0, 32'hE000 + 32'h1000 * g, pass);
      all &= pass;
    end
    $display("lane groups skewed by %0.0f ps: 80-bit words %0s", group_skew_ps, all ? "bit-exact" : "WRONG");
  endtask

  // irq_count recovery after a lost output frame
  localparam real SB_STATUS_FRAME_US = 40.0 / 11.25;

  task automatic wait_pulses(input longint count, input real limit_us, output bit reached);
    /*verilator no_inline_task*/
    real start = now_us();
    reached = 0;
    while (now_us() - start < limit_us) begin
      if (sb_pulses >= count) begin
        reached = 1;
        return;
      end
      #(100000);
    end
  endtask

  task automatic test_sb_irq_count_lost_frame();
    /*verilator no_inline_task*/
    longint pulses, changes, drops, drop_end, start_ps, end_ps, first_pulses;
    int drop_header, count, expected, changed;
    real start, delay_us, gap_us, latency_us, limit_us, send_at;
    bit reached;
    byte unsigned packet[$];
    byte unsigned tags[4];
    response_t r;
    bit ok;
    bring_up();

    // hpd first, then a frame that carries it
    write_reg(SB_CONTROL_ADDRESS, 32'h1);
    start = now_us();
    while (!(sb_last_header >= 0 && sb_last_header[1]) && now_us() - start < 100.0) #(100000);
    if (!(sb_last_header >= 0 && sb_last_header[1])) begin
      error("no good output frame with hpd 1 within 100 us of setting HPD");
      return;
    end
    count = (sb_last_header >> 2) & 3;
    first_pulses = sb_pulses;

    // the frame with the new count fails its check at the front end
    if (inject != "no_drop") tb_sb_drop_next_change(1);
    start = now_us();
    write_reg(SB_CONTROL_ADDRESS, 32'h3);
    wait_pulses(first_pulses + 1, 200.0, reached);
    if (!reached) error("no IRQ_HPD pulse within 200 us of the SB_CONTROL write");

    // later frames repeat the count and start nothing
    #(100000000);
    tb_sb_irq(pulses, changes, drops, drop_end, drop_header);
    tb_sb_drop_next_change(0);
    if (drops != 1) error($sformatf("%0d output frames dropped, expected exactly 1", drops));
    else begin
      if (!drop_header[1] || ((drop_header >> 2) & 3) != ((count + 1) & 3))
        error($sformatf("dropped header %02h, expected hpd 1 and irq_count %0d", drop_header, (count + 1) & 3));
      latency_us = (drop_end - 1.0e6 * SB_STATUS_FRAME_US) / 1.0e6 - start;
      gap_us = (sb_pulse_start_ps - drop_end) / 1.0e6;
      delay_us = (sb_pulse_end_ps - drop_end) / 1.0e6;
      limit_us = 20.1 + SB_STATUS_FRAME_US;
      $display("lost frame %02h ended %0.3f us after the write; pulse from frame %02h, idle %0.3f us, delay %0.3f us (limit %0.3f us)",
               drop_header, (drop_end / 1.0e6) - start, sb_pulse_header, gap_us, delay_us, limit_us);
      if (sb_pulse_end_ps <= drop_end) error("the pulse did not come from a frame after the lost one");
      else if (delay_us > limit_us) error($sformatf("pulse %0.3f us after the lost frame, over %0.3f us", delay_us, limit_us));
      if (((sb_pulse_header >> 2) & 3) != ((count + 1) & 3)) error($sformatf("pulse from header %02h", sb_pulse_header));
    end
    expected = (inject == "flip_expected") ? 2 : 1;
    if (pulses - first_pulses != expected)
      error($sformatf("%0d IRQ_HPD pulses after one request, expected %0d", pulses - first_pulses, expected));
    if (((sb_last_header >> 2) & 3) != ((count + 1) & 3)) error($sformatf("last header %02h", sb_last_header));

    // four requests inside one header interval, after the pulse has ended
    #(760000000);
    first_pulses = sb_pulses;
    count = (sb_last_header >> 2) & 3;
    start = now_us();
    while (sb_frames_good == 0 || now_us() - start < 0.1) #(100000);
    @(sb_frames_good);
    tb_sb_last_frame(start_ps, end_ps);
    send_at = end_ps / 1.0e6 + 20.0 + 1.6 - latency_us;
    if (send_at > now_us()) #((send_at - now_us()) * 1.0e6);
    sb_headers.delete();
    sb_recording = 1;
    packet.delete();
    for (int i = 0; i < 4; i++) begin
      tags[i] = new_tag();
      expected_tags.push_back(tags[i]);
      packet = {packet, 8'h02, tags[i], 8'h10, 8'h02, 8'h03, 8'h00, 8'h00, 8'h00};
    end
    send(packet);
    for (int i = 0; i < 4; i++) begin
      wait_response(tags[i], 400.0, r, ok);
      if (!ok || r.opcode != 8'h82 || r.status != 0) error($sformatf("SB_CONTROL write %0d of 4 not acknowledged", i + 1));
    end
    #(100000000);
    sb_recording = 0;
    $write("four requests from irq_count %0d: headers", count);
    foreach (sb_headers[i]) $write(" %02h", sb_headers[i] & 255);
    $display(", %0d pulse(s)", sb_pulses - first_pulses);
    if (sb_pulses - first_pulses < 1) error("four SB_CONTROL requests started no IRQ_HPD pulse");

    // the test only holds when no header was sent between the requests
    changed = -1;
    foreach (sb_headers[i])
      if (changed < 0 && ((sb_headers[i] >> 2) & 3) != count) changed = (sb_headers[i] >> 2) & 3;
    if (changed != ((count + 3) & 3))
      error($sformatf("first new irq_count %0d, so the four requests did not meet one header interval", changed));
  endtask

  // tests whose source starts with no stream and an empty table, as the
  // image's table is after reset
  function automatic int transport_test(input string name);
    string names[$] = '{"full_rate_16", "full_rate_63", "act_switches", "act_unit_reuse", "loss_marker_streams",
                        "late_switch", "back_to_back_act", "write_in_mtp", "stale_updated", "dpcd_data_alloc_burst", "capture_2gbps",
                        "enumerate_topology"};
    foreach (names[i]) if (names[i] == name) return 1;
`ifdef TB_CONTROL_TESTS
    return audit_test(name);
`else
    return 0;
`endif
  endfunction

  task automatic run_test();
    /*verilator no_inline_task*/
    case (test_name)
      "smoke": test_smoke();
      "logger_lane": begin bring_up(); test_logger_lane(); end
      "logger_burst": test_logger_burst();
      "logger_burst_limit": test_logger_burst_limit();
`ifdef GATE_LEVEL
      "logger_arm_stop": error("the logger's link-side probes are not in the netlist");
`else
      "logger_arm_stop": test_logger_arm_stop();
`endif
      "usb_txe_stall_1mb": test_usb_txe_stall();
      "usb_txe_single_clock": test_usb_txe_single_clock();
      "usb_window_edges": test_usb_window_edges();
      "header_count_flips": test_header_count_flips();
      "start_phase_256": test_start_phase();
      "clock_stop_5ms": test_clock_stop();
      "fe_reconnect_live_data": test_fe_reconnect();
      "domain_reset_link": test_domain_reset_link();
      "domain_reset_core": test_domain_reset_core();
      "domain_reset_sdram": test_domain_reset_sdram();
      "domain_reset_usb": test_domain_reset_usb();
      "dump_sdram_reset": test_dump_sdram_reset();
      "sb_frame_interval": test_sb_frame_interval();
      "sb_irq_count_lost_frame": test_sb_irq_count_lost_frame();
      "drift_limits": test_drift_limits();
      "group_skew": test_group_skew();
      "full_rate_16": test_full_rate(0);
      "full_rate_63": test_full_rate(1);
      "act_switches": test_act_switches();
      "act_unit_reuse": test_act_unit_reuse();
      "loss_marker_streams": test_loss_marker_streams();
      "late_switch": test_late_switch();
      "back_to_back_act": test_back_to_back_act();
      "write_in_mtp": test_write_in_mtp();
      "stale_updated": test_stale_updated();
      "dpcd_data_alloc_burst": test_dpcd_data_alloc_burst();
      "capture_2gbps": test_capture_2gbps();
      "capture_controls": test_capture_controls();
`ifdef TB_LINK_TESTS
      "link_realign_two_failures": test_link_realign_two_failures();
      "link_idle_return": test_link_idle_return();
      "link_events": test_link_events();
      "link_status_offsets": test_link_status_offsets();
      "link_loss_mismatch_reads": test_link_loss_mismatch_reads();
`else
      "link_realign_two_failures", "link_idle_return", "link_events", "link_status_offsets", "link_loss_mismatch_reads":
        error("the receiver's event outputs are not in the image, so the link tests were not built");
`endif
`ifdef TB_CONTROL_TESTS
      "enumerate_topology", "reply_timing", "sb_reply_poll_and_irq", "sb_unread_down_rep", "ack_after_copy",
      "repeated_request", "repeated_clear", "second_reply_held", "three_requests", "lost_irq_frame",
      "two_announcements", "irq_recovery_bound", "link_address_reply", "control_source_check", "control_core_isa",
      "dpcd_registers":
        run_control_test(test_name);
      "control_cases": run_control_cases();
      "sideband_reply_header_lct", "msg_chunk_dropped", "sideband_status_interval_reply":
        run_sideband_test(test_name);
      "audit_source_orders", "audit_link_down_act", "audit_core_reset", "audit_walk_events", "audit_counting",
      "audit_register_resets", "crc_trigger", "crc_trigger_resets":
        run_audit_test(test_name);
`else
      "enumerate_topology", "reply_timing", "sb_reply_poll_and_irq", "sb_unread_down_rep", "ack_after_copy",
      "repeated_request", "repeated_clear", "second_reply_held", "three_requests", "lost_irq_frame",
      "two_announcements", "irq_recovery_bound", "link_address_reply", "control_source_check", "control_core_isa",
      "dpcd_registers", "control_cases", "audit_source_orders", "audit_link_down_act", "audit_core_reset",
      "audit_walk_events", "audit_counting", "audit_register_resets", "crc_trigger", "crc_trigger_resets",
      "sideband_reply_header_lct", "msg_chunk_dropped", "sideband_status_interval_reply":
        error("the control tests were not built");
`endif
      default: error($sformatf("unknown test %s", test_name));
    endcase
  endtask
