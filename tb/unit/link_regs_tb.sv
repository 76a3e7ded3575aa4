`timescale 1ns/1ps

module link_regs_tb;

  localparam int ENTRIES       = 9;
  localparam int LINK_LOSS     = 0;
  localparam int REALIGN_TIME  = 2;
  localparam int LANE_MISMATCH = 3;
  localparam int LOSS_MARKERS  = 8;

  localparam logic [15:0] ADDRESS [ENTRIES] = '{16'h0104, 16'h0108, 16'h010C, 16'h0110, 16'h0120, 16'h0124,
                                                16'h0128, 16'h012C, 16'h0130};

  // run shape
  localparam int FIRST       = 20;
  localparam int GAP_LAST    = 12;
  localparam int OFFSET_LAST = 6;
  localparam int RUN_CYCLES  = FIRST + GAP_LAST + OFFSET_LAST + 4;
  localparam int READ_LIMIT  = 64;
  localparam int QUIET       = 96;

  // an event shows in a read requested this many cycles later
  localparam int SHOW_CYCLES = 50;
  localparam int HISTORY     = 128;

  // dense streams
  localparam int BURST_LONGEST = 4;
  localparam int GAP_SHORTEST  = 48;
  localparam int GAP_LONGEST   = 208;

  localparam int REALISTIC = 0;
  localparam int DENSE     = 1;
  localparam int SATURATED = 2;

  int failures = 0;
  int checks = 0;
  int lines_shown = 0;
  string context_text = "start";

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (lines_shown < 16) $display("FAIL: %s", message);
      lines_shown++;
    end
  endfunction

  function automatic string name(input int entry);
    case (entry)
      0:       return "LINK_LOSS";
      1:       return "REALIGN_COUNT";
      2:       return "REALIGN_TIME";
      3:       return "LANE_MISMATCH";
      8:       return "LOSS_MARKERS";
      default: return $sformatf("HEADER_ERRORS%0d", entry - 4);
    endcase
  endfunction

  // dut
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #5.555 clk = !clk;

  logic [ENTRIES-1:0] fire = '0;
  logic [2:0]  marker_count = 3'd1;
  logic [31:0] alignment_time = '0;
  logic        reg_req = 1'b0;
  logic [15:0] reg_addr = '0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;

  link_regs u_regs (
    .clk, .rst,
    .reg_req, .reg_write(1'b0), .reg_addr, .reg_wdata(32'd0), .reg_ack, .reg_err, .reg_rdata,
    .aligned(1'b1), .state(4'd7),
    .link_loss(fire[0]), .alignment(fire[1]), .alignment_done(fire[2]), .alignment_time,
    .lane_mismatch(fire[3]), .header_error(fire[7:4]), .markers(fire[LOSS_MARKERS] ? marker_count : 3'd0),
    .result_write(1'b0), .result_pair(5'd0), .result_data(21'd0)
  );

  // random numbers
  logic [31:0] random_state = 32'd1;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // events
  // alignment_time is held between loads as the sequencer holds it, and every
  // load is a new value so that a read tells which load it shows
  int unsigned time_serial = 0;

  function automatic void pulse(input int entry);
    fire[entry] = 1'b1;
    if (entry == REALIGN_TIME) begin
      time_serial++;
      alignment_time = {16'(time_serial), 16'(random_below(65536))};
    end
    if (entry == LOSS_MARKERS) marker_count = 3'(marker_count % 4 + 1);
  endfunction

  // reference model
  longint      expected [ENTRIES];
  longint      highest_read [ENTRIES];
  logic [31:0] loads [$];
  bit          outstanding = 1'b0;
  int          read_entry;
  longint      read_cycle;
  logic [31:0] read_value;
  int          reads = 0;
  longint      history [HISTORY][ENTRIES];
  longint      reset_cycle = 0;

  function automatic void clear_model();
    for (int e = 0; e < ENTRIES; e++) begin
      expected[e]     = 0;
      highest_read[e] = 0;
    end
    loads = '{32'd0};
    outstanding = 1'b0;
  endfunction

  function automatic void take_answer();
    longint shown, floor;
    floor = (read_cycle - SHOW_CYCLES > reset_cycle) ? history[(read_cycle - SHOW_CYCLES) % HISTORY][read_entry] : 0;
    check(outstanding, $sformatf("answer without a request at cycle %0d in %s", cycle, context_text));
    check(!reg_err, $sformatf("%s read at cycle %0d answered with an error in %s", name(read_entry), cycle,
                              context_text));
    if (read_entry == REALIGN_TIME) begin
      shown = -1;
      for (int j = int'(expected[REALIGN_TIME]); j >= 0 && shown < 0; j--) if (loads[j] == reg_rdata) shown = j;
      check(shown >= highest_read[REALIGN_TIME] && shown >= floor,
            $sformatf("REALIGN_TIME read %08h at cycle %0d in %s: last load %08h, earlier read %08h, load %0d cycles before the request %08h",
                      reg_rdata, cycle, context_text, loads[expected[REALIGN_TIME]],
                      loads[highest_read[REALIGN_TIME]], SHOW_CYCLES, loads[floor]));
    end else begin
      shown = longint'(reg_rdata);
      check(shown <= expected[read_entry] && shown >= highest_read[read_entry] && shown >= floor,
            $sformatf("%s read %0d at cycle %0d in %s: model %0d, earlier read %0d, model %0d cycles before the request %0d",
                      name(read_entry), shown, cycle, context_text, expected[read_entry], highest_read[read_entry],
                      SHOW_CYCLES, floor));
      if (shown > expected[read_entry]) shown = -1;
    end
    if (shown > highest_read[read_entry]) highest_read[read_entry] = shown;
    read_value  = reg_rdata;
    outstanding = 1'b0;
    reads++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      clear_model();
      reset_cycle = cycle;
    end else begin
      if (reg_ack) take_answer();
      else if (outstanding && cycle - read_cycle > READ_LIMIT) begin
        check(1'b0, $sformatf("%s read at cycle %0d not answered in %0d cycles in %s", name(read_entry),
                              read_cycle, READ_LIMIT, context_text));
        outstanding = 1'b0;
      end

      for (int e = 0; e < ENTRIES; e++) if (fire[e]) begin
        if (e == REALIGN_TIME) begin
          loads.push_back(alignment_time);
          expected[e] = loads.size() - 1;
        end else begin
          expected[e] += (e == LOSS_MARKERS) ? longint'(marker_count) : 1;
        end
      end
      for (int e = 0; e < ENTRIES; e++) history[cycle % HISTORY][e] = expected[e];
    end
  end

  // register reads
  function automatic void start_read(input int entry);
    reg_req     = 1'b1;
    reg_addr    = ADDRESS[entry];
    read_entry  = entry;
    read_cycle  = cycle;
    outstanding = 1'b1;
  endfunction

  task automatic read_counter(input int entry);
    start_read(entry);
    @(negedge clk);
    reg_req = 1'b0;
    while (outstanding) @(negedge clk);
  endtask

  // every counter after a quiet period, exactly as the model
  logic [ENTRIES-1:0] wrong_entries;
  logic [31:0]        final_value [ENTRIES];

  task automatic compare_all();
    longint wanted;
    fire    = '0;
    reg_req = 1'b0;
    repeat (QUIET) @(negedge clk);
    wrong_entries = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_counter(e);
      wanted = (e == REALIGN_TIME) ? longint'(loads[expected[e]]) : expected[e];
      final_value[e]   = read_value;
      wrong_entries[e] = longint'(read_value) != wanted;
      check(!wrong_entries[e], $sformatf("%s reads %0d after the quiet period of %s, model %0d", name(e),
                                         read_value, context_text, wanted));
    end
  endtask

  task automatic reset_block();
    @(negedge clk);
    fire    = '0;
    reg_req = 1'b0;
    rst     = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
  endtask

  // one directed run
  // plan holds the pulses of each cycle after the reset, and the read is
  // requested in cycle read_at
  logic [ENTRIES-1:0] plan [RUN_CYCLES];

  task automatic planned_run(input int read_at, input int entry);
    reset_block();
    for (int k = 0; k < RUN_CYCLES; k++) begin
      fire    = '0;
      reg_req = 1'b0;
      for (int e = 0; e < ENTRIES; e++) if (plan[k][e]) pulse(e);
      if (k == read_at) start_read(entry);
      @(negedge clk);
    end
    compare_all();
  endtask

  // per pair counter: runs, runs with any miss, misses of the pair counter
  // itself, and runs without companions that missed
  int    runs [ENTRIES];
  int    wrong_runs [ENTRIES];
  int    wrong_itself [ENTRIES];
  int    wrong_alone [ENTRIES];
  string mismatch_counts;
  int    mismatch_wrong;

  task automatic directed_phase();
    int earlier_failures;
    string companion_text [3] = '{"alone", "with every other counter at the first", "with every other counter at both"};

    for (int entry = 0; entry < ENTRIES; entry++)
      for (int gap = 1; gap <= GAP_LAST; gap++)
        for (int offset = -OFFSET_LAST; offset <= OFFSET_LAST; offset++)
          for (int companions = 0; companions < 3; companions++) begin
            context_text = $sformatf("directed %s gap %0d read offset %0d %s", name(entry), gap, offset,
                                     companion_text[companions]);
            for (int k = 0; k < RUN_CYCLES; k++) plan[k] = '0;
            plan[FIRST][entry]       = 1'b1;
            plan[FIRST + gap][entry] = 1'b1;
            if (companions > 0) plan[FIRST] |= ~(ENTRIES'(1) << entry);
            if (companions > 1) plan[FIRST + gap] |= ~(ENTRIES'(1) << entry);
            earlier_failures = failures;
            planned_run(FIRST + offset, entry);
            runs[entry]++;
            if (failures != earlier_failures) wrong_runs[entry]++;
            if (wrong_entries[entry]) wrong_itself[entry]++;
            if (failures != earlier_failures && companions == 0) wrong_alone[entry]++;
          end

    // a lane mismatch with the two steps down that follow it (7 to 6 to 1)
    lines_shown     = 0;
    mismatch_counts = "";
    mismatch_wrong  = 0;
    for (int offset = -OFFSET_LAST; offset <= OFFSET_LAST; offset++) begin
      context_text = $sformatf("directed lane mismatch then LINK_LOSS twice, read offset %0d", offset);
      for (int k = 0; k < RUN_CYCLES; k++) plan[k] = '0;
      plan[FIRST][LANE_MISMATCH] = 1'b1;
      plan[FIRST + 1][LINK_LOSS] = 1'b1;
      plan[FIRST + 2][LINK_LOSS] = 1'b1;
      earlier_failures = failures;
      planned_run(FIRST + offset, LINK_LOSS);
      if (failures != earlier_failures) mismatch_wrong++;
      mismatch_counts = {mismatch_counts, $sformatf(" %0d", final_value[LINK_LOSS])};
    end
  endtask

  // random streams
  // realistic rates are one event in some hundred cycles per counter, with a
  // lane mismatch followed by its two steps down. Dense streams give each
  // counter bursts of events in consecutive cycles and then a gap. Saturated
  // streams raise every event in every cycle, with 4 markers, which is the
  // most that an entry can owe.
  int  burst_left [ENTRIES];
  int  gap_left [ENTRIES];
  bit  streams_done;
  int  reset_at;

  localparam int unsigned ONE_IN [ENTRIES] = '{400, 600, 600, 800, 150, 150, 150, 150, 100};

  function automatic void realistic_cycle(inout int follow);
    for (int e = 0; e < ENTRIES; e++) if (random_below(ONE_IN[e]) == 0) pulse(e);
    if (follow > 0) begin
      pulse(LINK_LOSS);
      follow--;
    end else if (fire[LANE_MISMATCH]) begin
      follow = 2;
    end
  endfunction

  function automatic void dense_cycle();
    for (int e = 0; e < ENTRIES; e++) begin
      if (burst_left[e] > 0) begin
        pulse(e);
        burst_left[e]--;
        if (burst_left[e] == 0) gap_left[e] = GAP_SHORTEST + random_below(GAP_LONGEST - GAP_SHORTEST + 1);
      end else if (gap_left[e] > 0) begin
        gap_left[e]--;
      end else begin
        burst_left[e] = 1 + random_below(BURST_LONGEST);
      end
    end
  endfunction

  task automatic stream_events(input int rate, input int cycles);
    int follow = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      burst_left[e] = 0;
      gap_left[e]   = random_below(GAP_LONGEST);
    end
    for (int k = 0; k < cycles; k++) begin
      fire = '0;
      if (rate == REALISTIC) realistic_cycle(follow);
      if (rate == DENSE)     dense_cycle();
      if (rate == SATURATED) begin
        for (int e = 0; e < ENTRIES; e++) pulse(e);
        marker_count = 3'd4;
      end
      @(negedge clk);
    end
    fire = '0;
    streams_done = 1'b1;
  endtask

  // reads back to back, and once a reset that meets a waiting read, with a
  // new read in the first cycle after the reset
  task automatic stream_reads();
    while (!streams_done) begin
      start_read(random_below(ENTRIES));
      @(negedge clk);
      reg_req = 1'b0;
      if (reset_at >= 0 && cycle >= reset_at) begin
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        reset_at = -1;
        start_read(random_below(ENTRIES));
        @(negedge clk);
        reg_req = 1'b0;
      end
      while (outstanding) @(negedge clk);
      repeat (random_below(2)) @(negedge clk);
    end
  endtask

  localparam string STREAM_NAME [4] = '{"realistic streams", "dense streams", "dense streams with a reset",
                                         "saturated streams"};
  localparam int STREAM_RATE [4]     = '{REALISTIC, DENSE, DENSE, SATURATED};
  localparam int STREAM_CYCLES [4]   = '{6000, 6000, 6000, 600};
  localparam int STREAM_RESET [4]    = '{-1, -1, 3000, 300};

  task automatic random_phase(input string label, input int rate, input int cycles, input int reset_after);
    context_text = label;
    lines_shown  = 0;
    reset_block();
    streams_done = 1'b0;
    reset_at     = reset_after < 0 ? -1 : int'(cycle) + reset_after;
    fork
      stream_events(rate, cycles);
      stream_reads();
    join
    check(reset_at < 0, $sformatf("%s: the reset was not applied", label));
    compare_all();
  endtask

  initial begin
    int unsigned seed;
    int earlier_failures;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    clear_model();
    repeat (4) @(negedge clk);

    directed_phase();
    for (int entry = 0; entry < ENTRIES; entry++)
      $display("link_regs_tb: directed %s pairs, %0d of %0d runs wrong, %s itself in %0d, %0d without companions",
               name(entry), wrong_runs[entry], runs[entry], name(entry), wrong_itself[entry], wrong_alone[entry]);
    $display("link_regs_tb: directed lane mismatch then LINK_LOSS twice, %0d of %0d runs wrong, LINK_LOSS%s",
             mismatch_wrong, 2 * OFFSET_LAST + 1, mismatch_counts);

    for (int stream = 0; stream < 4; stream++) begin
      earlier_failures = failures;
      random_phase(STREAM_NAME[stream], STREAM_RATE[stream], STREAM_CYCLES[stream], STREAM_RESET[stream]);
      $display("link_regs_tb: %s, %0d failed checks", STREAM_NAME[stream], failures - earlier_failures);
    end

    $display("link_regs_tb: seed %0d, %0d reads, %0d checks, %0d failures", seed, reads, checks, failures);
    if (failures == 0) $display("PASS link_regs_tb");
    else               $display("FAIL link_regs_tb");
    $finish;
  end

endmodule
