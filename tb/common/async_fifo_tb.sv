`timescale 1ns/1fs

module async_fifo_tb;
  import tb_common_pkg::*;

  parameter int DEPTH_LOG2 = 4;
  localparam int WIDTH = 32;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  `define CHECK(cond, msg) \
    begin if (!(cond)) begin \
      if (errors < 20) $display("ERROR t=%0.3f ns: %s", $realtime, $sformatf msg); \
      errors++; \
      if (errors >= 50) begin \
        $display("FAIL %0d errors, stopped", errors); \
        $finish; \
      end \
    end end

  int    errors = 0;
  int    seed = 1;
  logic [127:0] test = "random";
  int    episodes = 60;
  real   wr_period = 8.0;
  real   rd_period = 11.111;
  real   wr_ppm, rd_ppm;

  // clocks and dut
  logic wr_clk_on = 1'b1, rd_clk_on = 1'b1;
  logic wr_clk, rd_clk;
  logic wr_rst = 1'b0, rd_rst = 1'b0;
  logic wr_en = 1'b0, rd_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic wr_full, rd_empty;
  logic [WIDTH-1:0] rd_data;
  logic [DEPTH_LOG2:0] wr_level, rd_level;

  tb_clock u_wr_clock (.enable(wr_clk_on), .clk(wr_clk));
  tb_clock u_rd_clock (.enable(rd_clk_on), .clk(rd_clk));

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk, .wr_rst, .wr_en, .wr_data, .wr_full, .wr_level,
    .rd_clk, .rd_rst, .rd_en, .rd_data, .rd_empty, .rd_level
  );

  // random streams
  logic [31:0] wr_rng, rd_rng, ctl_rng;

  function automatic int unsigned wr_rand(input int unsigned n);
    wr_rng = next_random(wr_rng);
    return wr_rng % n;
  endfunction

  function automatic int unsigned rd_rand(input int unsigned n);
    rd_rng = next_random(rd_rng);
    return rd_rng % n;
  endfunction

  function automatic int unsigned ctl_rand(input int unsigned n);
    ctl_rng = next_random(ctl_rng);
    return ctl_rng % n;
  endfunction

  // words carry their serial number through a bijection, so every bit moves
  function automatic logic [31:0] word_of(input int unsigned n);
    return 32'(n) * 32'h9E37_79B1 + 32'h7F4A_7C15;
  endfunction

  function automatic int unsigned serial_of(input logic [31:0] w);
    return int'((w - 32'h7F4A_7C15) * 32'h0E8B_2F51);
  endfunction

  // scoreboard
  logic [WIDTH-1:0] live [$];
  int unsigned serial = 0;
  int unsigned flush_serial = 0;
  int unsigned words_read = 0, words_flushed = 0;
  int unsigned wr_resets = 0, rd_resets = 0, bad_reads = 0;
  int unsigned wr_edges_since = 0, rd_edges_since = 0;
  int unsigned first_writes = 0, first_reads = 0;
  logic        handshake_pending = 1'b1;
  real         release_time = 0.0;
  real         handshake_worst = 0.0, late_handshake_worst = 0.0;
  logic        late_release = 1'b0;
  real         far_flush_time = -1.0e9;
  int unsigned handshake_count = 0;
  logic        check_handshake_bound = 1'b1;

  // A side takes a far reset through a two-flop synchronizer and a flush
  // register, so it is flushed after its third edge after the far reset and
  // may move words up to then: a read side still reads the words written
  // before a write reset, and a write side still writes words that the read
  // reset then drops. Each count is the edges of its side still to come.
  localparam int FAR_EDGES = 3;
  int unsigned wr_far_edges = 0, rd_far_edges = 0;
  int unsigned window_reads = 0, window_writes = 0;

  // a far reset may move a side's flags only on its own edges
  real  wr_edge_time = -1.0, rd_edge_time = -1.0;
  logic watch_edges = 1'b0;
  int unsigned off_edge_changes = 0;

  // traffic control
  int  wr_percent = 50, rd_percent = 50;
  int  wr_quota = -1, rd_quota = -1;
  logic hammer = 1'b0;

  function automatic real slow_period();
    return (wr_period > rd_period) ? wr_period : rd_period;
  endfunction

  task automatic flush_model();
    words_flushed += live.size();
    live.delete();
    flush_serial = serial;
    handshake_pending = 1'b1;
  endtask

  always @(wr_full, wr_level) begin
    if (watch_edges && !wr_rst && $realtime != wr_edge_time) begin
      off_edge_changes++;
      `CHECK(0, ("write side flags changed %0.3f ns after a write edge, wr_full=%0d wr_level=%0d",
                 $realtime - wr_edge_time, wr_full, wr_level))
    end
  end

  always @(rd_empty, rd_level) begin
    if (watch_edges && !rd_rst && $realtime != rd_edge_time) begin
      off_edge_changes++;
      `CHECK(0, ("read side flags changed %0.3f ns after a read edge, rd_empty=%0d rd_level=%0d",
                 $realtime - rd_edge_time, rd_empty, rd_level))
    end
  end

  // write side: checks on the values before the edge, then the next drive
  always @(posedge wr_clk) begin
    wr_edge_time = $realtime;
    wr_edges_since++;

    `CHECK(wr_level <= DEPTH, ("wr_level %0d exceeds the depth %0d", wr_level, DEPTH))
    if (rd_far_edges == 0)
      `CHECK(wr_level >= live.size(), ("wr_level %0d below the %0d words held", wr_level, live.size()))
    if (wr_rst || (rd_rst && wr_far_edges == 0))
      `CHECK(wr_full, ("wr_full low while wr_rst=%0d rd_rst=%0d", wr_rst, rd_rst))
    if ((rd_edges_since < 2 || wr_edges_since <= 2) && wr_far_edges == 0)
      `CHECK(wr_full, ("wr_full low %0d write and %0d read cycles after the last reset ended",
                       wr_edges_since - 1, rd_edges_since))
    if (wr_edges_since == 1 && wr_en) first_writes++;
    if (!wr_full)
      `CHECK(live.size() < DEPTH, ("wr_full low with %0d words held", live.size()))

    // handshake bound
    if (handshake_pending && !wr_rst && !rd_rst) begin
      if (!wr_full) begin
        handshake_pending = 1'b0;
        handshake_count++;
        if (late_release) begin
          if (($realtime - release_time) / slow_period() > late_handshake_worst)
            late_handshake_worst = ($realtime - release_time) / slow_period();
        end else if (($realtime - release_time) / slow_period() > handshake_worst) begin
          handshake_worst = ($realtime - release_time) / slow_period();
        end
      end else if (check_handshake_bound && wr_edges_since >= 7 && rd_edges_since >= 7 &&
                   $realtime - release_time > (late_release ? 13.2 : 8.2) * slow_period()) begin
        `CHECK(0, ("wr_full still high %0.1f ns after the last reset ended", $realtime - release_time))
        handshake_pending = 1'b0;
      end
    end

    if (wr_en && !wr_full) begin
      live.push_back(wr_data);
      serial++;
      if (wr_quota > 0) wr_quota--;
      if (wr_far_edges != 0) window_writes++;
    end

    if (wr_far_edges != 0) begin
      wr_far_edges--;
      if (wr_far_edges == 0) begin
        flush_model();
        far_flush_time = $realtime;
      end
    end

    wr_data <= word_of(serial);
    if (hammer)              wr_en <= 1'b1;
    else if (wr_quota >= 0)  wr_en <= (wr_quota > 0);
    else                     wr_en <= (wr_rand(100) < wr_percent);
  end

  // read side
  always @(posedge rd_clk) begin : read_side
    int unsigned got, want;
    rd_edge_time = $realtime;
    rd_edges_since++;

    `CHECK(rd_level <= DEPTH, ("rd_level %0d exceeds the depth %0d", rd_level, DEPTH))
    `CHECK(rd_level <= live.size(), ("rd_level %0d above the %0d words held", rd_level, live.size()))
    if (rd_rst || (wr_rst && rd_far_edges == 0))
      `CHECK(rd_empty, ("rd_empty low while wr_rst=%0d rd_rst=%0d", wr_rst, rd_rst))
    if ((wr_edges_since < 2 || rd_edges_since <= 2) && rd_far_edges == 0)
      `CHECK(rd_empty, ("rd_empty low %0d read and %0d write cycles after the last reset ended",
                        rd_edges_since - 1, wr_edges_since))
    if (rd_edges_since == 1 && rd_en) first_reads++;

    if (!rd_empty) begin
      got = serial_of(rd_data);
      if (live.size() == 0) begin
        if (rd_en) bad_reads++;
        `CHECK(0, ("rd_empty low with no word held, rd_data is word %0d (%s)", got,
                   got < flush_serial ? "written before a reset" : "never written"))
      end else begin
        want = serial_of(live[0]);
        if (rd_data !== live[0]) begin
          if (rd_en) bad_reads++;
          if (rd_data === 'x || $isunknown(rd_data))
            `CHECK(0, ("rd_data unknown, word %0d expected", want))
          else if (got < flush_serial)
            `CHECK(0, ("stale word %0d from before a reset, word %0d expected", got, want))
          else if (got < want)
            `CHECK(0, ("word %0d read twice, word %0d expected", got, want))
          else
            `CHECK(0, ("words %0d to %0d lost", want, got - 1))
        end
        if (rd_en) begin
          void'(live.pop_front());
          words_read++;
          if (rd_quota > 0) rd_quota--;
          if (rd_far_edges != 0) window_reads++;
        end
      end
    end

    if (rd_far_edges != 0) begin
      rd_far_edges--;
      if (rd_far_edges == 0) begin
        flush_model();
        far_flush_time = $realtime;
      end
    end

    if (hammer)              rd_en <= 1'b1;
    else if (rd_quota >= 0)  rd_en <= (rd_quota > 0);
    else                     rd_en <= (rd_rand(100) < rd_percent);
  end

  // resets: asserted at a random half picosecond, released on an edge
  task automatic wait_until(input real delay);
    real target;
    target = whole_ps($realtime + delay) + 0.0005;
    #(target - $realtime);
  endtask

  // the shorter bound holds when the far side was flushed two of the near
  // side's cycles before the release
  task automatic note_release();
    if (!wr_rst && !rd_rst) begin
      late_release = wr_far_edges != 0 || rd_far_edges != 0 || $realtime - far_flush_time < 2.0 * slow_period();
      release_time = $realtime;
      wr_edges_since = 0;
      rd_edges_since = 0;
    end
  endtask

  // the words written before a write reset stay readable until the read
  // side has seen it
  task automatic assert_wr_reset();
    wr_rst = 1'b1;
    wr_resets++;
    if (wr_far_edges != 0) begin
      wr_far_edges = 0;
      flush_model();
    end
    if (rd_far_edges == 0 && !rd_rst) rd_far_edges = FAR_EDGES;
  endtask

  task automatic assert_rd_reset();
    rd_rst = 1'b1;
    rd_resets++;
    rd_far_edges = 0;
    flush_model();
    if (wr_far_edges == 0 && !wr_rst) wr_far_edges = FAR_EDGES;
  endtask

  task automatic release_wr_reset(input int cycles);
    repeat (cycles) @(posedge wr_clk);
    wr_rst <= 1'b0;
    #0.0001 note_release();
  endtask

  task automatic release_rd_reset(input int cycles);
    repeat (cycles) @(posedge rd_clk);
    rd_rst <= 1'b0;
    #0.0001 note_release();
  endtask

  task automatic wr_reset_pulse(input real delay, input int cycles);
    wait_until(delay);
    assert_wr_reset();
    release_wr_reset(cycles);
  endtask

  task automatic rd_reset_pulse(input real delay, input int cycles);
    wait_until(delay);
    assert_rd_reset();
    release_rd_reset(cycles);
  endtask

  // both enables stay high across every release, so the first cycle after
  // each reset carries a write and a read
  task automatic hammer_end(input int cycles);
    wait (!wr_rst && !rd_rst);
    repeat (cycles) @(posedge wr_clk);
    hammer = 1'b0;
  endtask

  task automatic wr_cycles(input int n);
    repeat (n) @(posedge wr_clk);
  endtask

  task automatic new_traffic();
    int unsigned pick;
    pick = ctl_rand(5);
    wr_percent = (pick == 0) ? 10 : (pick == 1) ? 50 : (pick == 2) ? 90 : (pick == 3) ? 100 : 30;
    pick = ctl_rand(5);
    rd_percent = (pick == 0) ? 10 : (pick == 1) ? 50 : (pick == 2) ? 90 : (pick == 3) ? 100 : 70;
  endtask

  task automatic drain();
    int guard;
    wr_quota = 0;
    rd_quota = -1;
    rd_percent = 100;
    guard = 0;
    while ((live.size() != 0) && guard < 100 * DEPTH + 1000) begin
      @(posedge rd_clk);
      guard++;
    end
    `CHECK(live.size() == 0, ("%0d words never came out", live.size()))
    repeat (20) @(posedge rd_clk);
    `CHECK(rd_empty, ("rd_empty low after the drain"))
    wr_quota = -1;
  endtask

  task automatic settle();
    wait (!wr_rst && !rd_rst);
    repeat (20) @(posedge wr_clk);
    repeat (20) @(posedge rd_clk);
  endtask

  // random episodes
  task automatic run_random();
    int scenario, hold_a, hold_b;
    real gap;
    for (int e = 0; e < episodes; e++) begin
      new_traffic();
      wr_cycles(20 + ctl_rand(400));
      new_traffic();
      scenario = ctl_rand(7);
      hold_a = 1 + ctl_rand(100);
      hold_b = 1 + ctl_rand(100);
      gap = ctl_rand(4000) / 100.0;
      hammer = (scenario < 6);
      case (scenario)
        0: wr_reset_pulse(ctl_rand(1000) / 100.0, hold_a);
        1: rd_reset_pulse(ctl_rand(1000) / 100.0, hold_a);
        2: fork wr_reset_pulse(0.0, hold_a); rd_reset_pulse(gap, hold_b); join
        3: fork rd_reset_pulse(0.0, hold_a); wr_reset_pulse(gap, hold_b); join
        4: begin
          // a second reset on the far side during the handshake of the first
          wr_reset_pulse(0.0, hold_a);
          rd_reset_pulse(ctl_rand(600) / 100.0, hold_b);
        end
        5: begin
          rd_reset_pulse(0.0, hold_a);
          wr_reset_pulse(ctl_rand(600) / 100.0, hold_b);
        end
        default: ;
      endcase
      if (hammer) hammer_end(1 + ctl_rand(8));
    end
    drain();
  endtask

  // pointers placed, then one side reset
  task automatic place_pointers(input int writes, input int reads);
    wr_quota = writes;
    rd_quota = reads;
    wait (wr_quota == 0 && rd_quota == 0);
    wr_quota = 0;
    rd_quota = 0;
    fork : settle_level
      wait (rd_level == writes - reads);
      wr_cycles(200);
    join_any
    disable settle_level;
    repeat (6) @(posedge wr_clk);
    repeat (6) @(posedge rd_clk);
    `CHECK(rd_level == writes - reads && wr_level == writes - reads,
           ("levels %0d/%0d before the reset, %0d expected", wr_level, rd_level, writes - reads))
  endtask

  task automatic r3_case(input int writes, input int reads, input bit write_side);
    int unsigned dropped_before, bad_before;
    wr_quota = 0;
    rd_quota = 0;
    fork wr_reset_pulse(0.0, 2); rd_reset_pulse(0.0, 2); join
    settle();
    place_pointers(writes, reads);
    dropped_before = words_flushed;
    bad_before = bad_reads;
    hammer = 1'b1;
    if (write_side) wr_reset_pulse(ctl_rand(2000) / 100.0, 1 + ctl_rand(100));
    else            rd_reset_pulse(ctl_rand(2000) / 100.0, 1 + ctl_rand(100));
    hammer_end(1 + ctl_rand(20));
    rd_quota = -1;
    wr_quota = -1;
    wr_percent = 60;
    rd_percent = 60;
    wr_cycles(300);
    drain();
    $display("r3 wr_ptr=%0d rd_ptr=%0d %0s side reset: %0d words dropped, %0d wrong words read",
             writes % (2 * DEPTH), reads % (2 * DEPTH), write_side ? "write" : "read",
             words_flushed - dropped_before, bad_reads - bad_before);
  endtask

  task automatic run_r3();
    int writes, reads;
    r3_case(21, 19, 1);
    r3_case(21, 19, 0);
    for (int k = 0; k < episodes; k++) begin
      writes = ctl_rand(4 * DEPTH);
      reads = writes - ctl_rand(DEPTH + 1);
      if (reads < 0) reads = 0;
      r3_case(writes, reads, ctl_rand(2));
    end
  endtask

  // one side reset alone in mid-traffic: the far side goes on for exactly its
  // three edges after the reset, and after the handshake both sides are empty
  // and the first word read is the first written after the reset
  task automatic run_far_reset();
    int unsigned moved, hold;
    bit write_side;
    for (int k = 0; k < episodes; k++) begin
      write_side = ctl_rand(2);
      hold = (ctl_rand(3) == 0) ? 1 + ctl_rand(3) : 64 + ctl_rand(64);
      rd_quota = -1;
      wr_quota = -1;
      if (write_side) begin
        rd_quota = 0;
        wr_percent = 100;
        repeat (2) @(posedge rd_clk);
        while (live.size() < FAR_EDGES) @(posedge wr_clk);
        wr_quota = 0;
        repeat (2) @(posedge wr_clk);
        while (rd_level != live.size()) @(posedge rd_clk);
        #0.001;
        rd_quota = -1;
        rd_percent = 100;
        @(posedge rd_clk);
        moved = window_reads;
        wr_reset_pulse(ctl_rand(int'(rd_period * 90.0)) / 100.0, hold);
      end else begin
        drain();
        rd_percent = 0;
        wr_percent = 100;
        @(posedge wr_clk);
        moved = window_writes;
        rd_reset_pulse(ctl_rand(int'(wr_period * 90.0)) / 100.0, hold);
      end
      wait (wr_far_edges == 0 && rd_far_edges == 0);
      wr_percent = 0;
      rd_percent = 0;
      `CHECK((write_side ? window_reads : window_writes) - moved == FAR_EDGES,
             ("%0d words %0s after the %0s reset, %0d expected", (write_side ? window_reads : window_writes) - moved,
              write_side ? "read" : "written", write_side ? "write" : "read", FAR_EDGES))
      wait (!wr_full);
      repeat (4) @(posedge rd_clk);
      `CHECK(rd_empty && rd_level == 0 && wr_level == 0,
             ("after the handshake rd_empty=%0d rd_level=%0d wr_level=%0d", rd_empty, rd_level, wr_level))
      new_traffic();
      wr_cycles(50 + ctl_rand(200));
    end
    drain();
  endtask

  // one clock stopped for a long time while the other side is reset
  task automatic run_clockstop();
    int hold;
    check_handshake_bound = 1'b0;
    for (int k = 0; k < 2; k++) begin
      // write clock stops in mid-traffic, nothing may be lost
      new_traffic();
      wr_percent = 80;
      rd_percent = 20;
      wr_cycles(200 + ctl_rand(200));
      wait_until(ctl_rand(800) / 100.0);
      wr_clk_on = 1'b0;
      rd_percent = 100;
      #2000;
      `CHECK(live.size() == 0, ("%0d words not read while the write clock was stopped", live.size()))

      // read side reset alone during the stop
      hammer = 1'b1;
      rd_reset_pulse(ctl_rand(1000) / 100.0, 64 + ctl_rand(200));
      #20000;
      wr_clk_on = 1'b1;
      wr_cycles(10);
      hammer = 1'b0;
      wr_percent = 70;
      rd_percent = 50;
      wr_cycles(500);

      // link reset at clock loss, far reset too, clock returns before the release
      wr_percent = 90;
      rd_percent = 10;
      wr_cycles(100 + ctl_rand(100));
      wait_until(ctl_rand(800) / 100.0);
      wr_clk_on = 1'b0;
      wait_until(ctl_rand(10000) / 100.0);
      assert_wr_reset();
      hammer = 1'b1;
      rd_reset_pulse(ctl_rand(5000) / 100.0, 64 + ctl_rand(200));
      #20000;
      wr_clk_on = 1'b1;
      release_wr_reset(64 + ctl_rand(200));
      wr_cycles(1 + ctl_rand(10));
      hammer = 1'b0;
      wr_percent = 60;
      rd_percent = 60;
      wr_cycles(500);

      // read clock stops with words held, write side reset alone
      wr_percent = 100;
      rd_percent = 0;
      wr_cycles(3 * DEPTH);
      wait_until(ctl_rand(1200) / 100.0);
      rd_clk_on = 1'b0;
      wr_cycles(50);
      hold = 64 + ctl_rand(200);
      hammer = 1'b1;
      wr_reset_pulse(ctl_rand(1000) / 100.0, hold);
      wr_cycles(2500);
      `CHECK(wr_full, ("wr_full low while the read clock is stopped"))
      rd_clk_on = 1'b1;
      repeat (10) @(posedge rd_clk);
      hammer = 1'b0;
      wr_percent = 60;
      rd_percent = 60;
      wr_cycles(500);

      // read domain reset at its clock loss, write side reset too
      wr_percent = 50;
      rd_percent = 50;
      wr_cycles(100);
      wait_until(ctl_rand(800) / 100.0);
      rd_clk_on = 1'b0;
      wait_until(ctl_rand(5000) / 100.0);
      assert_rd_reset();
      hammer = 1'b1;
      wr_reset_pulse(ctl_rand(5000) / 100.0, 64 + ctl_rand(200));
      wr_cycles(2500);
      `CHECK(wr_full, ("wr_full low while the read clock is stopped"))
      rd_clk_on = 1'b1;
      release_rd_reset(64 + ctl_rand(200));
      repeat (1 + ctl_rand(10)) @(posedge rd_clk);
      hammer = 1'b0;
      wr_percent = 60;
      rd_percent = 60;
      wr_cycles(500);
    end
    drain();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("wr_period=%f", wr_period));
    void'($value$plusargs("rd_period=%f", rd_period));
    wr_rng = seed_state(seed, 1);
    rd_rng = seed_state(seed, 2);
    ctl_rng = seed_state(seed, 3);
    wr_ppm = real'(int'(ctl_rand(601)) - 300);
    rd_ppm = real'(int'(ctl_rand(601)) - 300);
    u_wr_clock.setup(seed, 11, wr_period, wr_ppm, 0.03);
    u_rd_clock.setup(seed, 12, rd_period, rd_ppm, 0.03);
    $display("async_fifo depth %0d test %0s seed %0d: write %0.3f ns %0.0f ppm, read %0.3f ns %0.0f ppm",
             DEPTH, test, seed, wr_period, wr_ppm, rd_period, rd_ppm);
    #0.0005;
    wr_rst = 1'b1;
    rd_rst = 1'b1;

    repeat (4) @(posedge wr_clk);
    wr_rst <= 1'b0;
    repeat (4) @(posedge rd_clk);
    rd_rst <= 1'b0;
    #0.0001 note_release();
    settle();
    watch_edges = 1'b1;

    if (test == "random")         run_random();
    else if (test == "r3")        run_r3();
    else if (test == "clockstop") run_clockstop();
    else if (test == "far_reset") run_far_reset();
    else `CHECK(0, ("unknown test %0s", test))

    if (handshake_count == 0 && test != "clockstop")
      `CHECK(0, ("no handshake was measured"))
    $display("written %0d, read %0d, dropped by resets %0d, write resets %0d, read resets %0d, first-cycle writes %0d, reads %0d",
             serial, words_read, words_flushed, wr_resets, rd_resets, first_writes, first_reads);
    if (check_handshake_bound)
      $display("handshake %0d times, worst %0.2f cycles of the slower clock, %0.2f after a reset that ended before the far side saw it",
               handshake_count, handshake_worst, late_handshake_worst);
    $display("far resets: %0d words read and %0d written before the far side saw the reset, %0d flag changes off an edge",
             window_reads, window_writes, off_edge_changes);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  longint limit_ns = 5000000;

  initial begin
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("ERROR time-out");
    $display("FAIL time-out");
    $finish;
  end

endmodule
