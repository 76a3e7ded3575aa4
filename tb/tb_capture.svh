  import "DPI-C" function void tb_record_streams(input int unit_mask);
  import "DPI-C" function longint tb_check_capture(input longint ring_words, input int unit_mask, input int flip,
                                                   output longint symbols_checked, output longint records_total,
                                                   output longint sequence_gaps);

  localparam int CAP_CONTROL = 16'h0700, CAP_SELECT = 16'h0704, CAP_TRIGGER = 16'h0708, CAP_POST = 16'h070C;
  localparam int CAP_START = 16'h0710, CAP_END = 16'h0714, CAP_STATUS = 16'h0718, CAP_WRITE_POINTER = 16'h071C;
  localparam int CAP_TRIGGER_POINTER = 16'h0720, CAP_RECORDS = 16'h0724, CAP_DROPPED = 16'h0728;

  // SDRAM cycles at the parts' pins: a cycle is busy when it carries a
  // command, falls inside the command's tRCD, tRP, tRFC or burst, or carries
  // read data
  bit     sdram_counting = 0;
  longint sdram_cycles = 0, sdram_busy = 0, sdram_writes = 0, sdram_reads = 0;
  longint sdram_cycles_at_write = 0, sdram_busy_at_write = 0, sdram_first_write = -1, sdram_busy_first = 0;
  int     sdram_hold = 0;

  always @(posedge part_clk[0]) begin
    bit busy;
    if (sdram_counting) begin
      busy = 0;
      sdram_cycles++;
      if (!part_cs_n && {part_ras_n, part_cas_n, part_we_n} != 3'b111) begin
        busy = 1;
        case ({part_ras_n, part_cas_n, part_we_n})
          3'b011: sdram_hold = 1;
          3'b010: sdram_hold = 1;
          3'b001: sdram_hold = 8;
          3'b100: begin
            sdram_hold = u_sdram_low.burst_length - 1;
            sdram_writes += u_sdram_low.burst_length;
          end
          3'b101: begin
            sdram_hold = u_sdram_low.burst_length - 1;
            sdram_reads += u_sdram_low.burst_length;
          end
          default: ;
        endcase
      end else if (sdram_hold > 0) begin
        busy = 1;
        sdram_hold--;
      end
      if (u_sdram_low.drive_lo || u_sdram_low.drive_hi) busy = 1;
      sdram_busy += busy;
      if (!part_cs_n && {part_ras_n, part_cas_n, part_we_n} == 3'b100) begin
        if (sdram_first_write < 0) begin
          sdram_first_write = sdram_cycles - 1;
          sdram_busy_first = sdram_busy - 1;
        end
        sdram_cycles_at_write = sdram_cycles;
        sdram_busy_at_write = sdram_busy;
      end
    end
  end

  // 2 Gb/s of selected stream payload into a one-shot ring while the host
  // reads the committed words at 30 MB/s
  task automatic test_capture_2gbps();
    /*verilator no_inline_task*/
    int counts[16];
    int select = 32'h1F;
    int ring_words = long_run ? 13107200 : 24576;
    int ring_start = 32'h100000;
    int unsigned data[$], words[$];
    int dump_status, mismatches;
    longint first, read_position, pointer, matched, symbols_checked, records_total, sequence_gaps;
    real waited, start_us, read_start_us, read_us = 0.0;
    longint read_words = 0;
    int unsigned status = 0;
    bit done = 0;
    void'($value$plusargs("ring_words=%d", ring_words));

    // units 0 to 3 fill 13 slots and unit 4 sends 0.8 symbols per MTP in one
    // slot: 222.75 Msymbol/s, 2.005 Gb/s of 9-bit symbols; the other eleven
    // units fill the rest of the link
    for (int n = 0; n < 16; n++) begin
      unit_plan[n] = small_plan(n);
      counts[n] = n < 3 ? 4 : (n < 5 ? 1 : (n < 10 ? 5 : 4));
    end
    unit_plan[4].rate_num = 4;
    unit_plan[4].rate_den = 5;
    transport_bring_up();
    configure_units();
    allocate_units(counts, 2);
    act_and_wait(first);
    tb_record_streams(select);
    tb_capture_reset();
    run_for(5.0);

    // one-shot ring from the first FS of unit 0
    batch_writes('{wr(CAP_SELECT, select), wr(CAP_TRIGGER, 32'h001), wr(CAP_POST, 0), wr(CAP_START, ring_start),
                   wr(CAP_END, ring_start + ring_words)});
    sdram_counting = 1;
    write_reg(CAP_CONTROL, 32'h1);
    start_us = now_us();
    read_position = ring_start;
    read_start_us = now_us();

    // the host reads what is committed, no faster than 30 MB/s
    while (!done && now_us() - start_us < ring_words / 50.0 + 500.0) begin
      batch('{rd(CAP_STATUS), rd(CAP_WRITE_POINTER)}, data);
      if (data.size() != 2) break;
      status = data[0];
      pointer = data[1];
      done = status[3];
      if (pointer > read_position) begin
        int count = int'(pointer - read_position > 2048 ? 2048 : pointer - read_position);
        real began = now_us();
        dump(int'(read_position), count, dump_status, words);
        if (dump_status != 0) error($sformatf("dump of %0d committed words at %06h refused with status %0d", count, read_position, dump_status));
        else begin
          foreach (words[i]) tb_capture_word(words[i]);
          read_position += count;
          read_words += count;
          read_us += now_us() - began;
          if (now_us() - began < count / 7.5) #((count / 7.5 - (now_us() - began)) * 1.0e6);
        end
      end else #(2000000);
    end
    sdram_counting = 0;
    if (!done) error($sformatf("capture not done %0.0f us after the arm (CAP_STATUS %02h)", now_us() - start_us, status));
    $display("capture: host read %0d words while the capture ran, %0.1f MB/s on average (%0.1f MB/s within a dump)", read_words,
             4.0 * read_words / (now_us() - read_start_us), read_us > 0.0 ? 4.0 * read_words / read_us : 0.0);

    // the rest of the ring, then the records against the streams
    batch('{rd(CAP_STATUS), rd(CAP_WRITE_POINTER), rd(CAP_RECORDS), rd(CAP_DROPPED), rd(CAP_TRIGGER_POINTER)}, data);
    if (data.size() == 5) begin
      pointer = data[1];
      $display("capture: CAP_STATUS %02h, write pointer %06h, %0d records, %0d symbols dropped, trigger pointer %06h",
               data[0], data[1], data[2], data[3], data[4]);
      if (data[3] != 0 || data[0][5]) error($sformatf("capture of 2 Gb/s dropped %0d symbols", data[3]));
      if (data[0][4]) error("the one-shot capture wrapped");
      // the full form reads the rest of its 50 MB from the parts directly,
      // because the host would need over a second of simulated time for it
      if (long_run) begin
        $display("capture: %0d words after the capture read from the SDRAM model", pointer - read_position);
        for (; read_position < pointer; read_position++) tb_capture_word(sdram_peek(int'(read_position) & 24'hFFFFFF));
      end
      while (read_position < pointer) begin
        int count = int'(pointer - read_position > 8192 ? 8192 : pointer - read_position);
        dump(int'(read_position), count, dump_status, words);
        if (dump_status != 0) begin
          error($sformatf("dump after the capture refused with status %0d", dump_status));
          break;
        end
        foreach (words[i]) tb_capture_word(words[i]);
        read_position += count;
      end
      matched = tb_check_capture(pointer - ring_start, select, inject == "flip_expected", symbols_checked, records_total,
                                 sequence_gaps);
      $display("capture: %0d of %0d records and %0d symbols bit-exact against the streams, %0d sequence gaps",
               matched, records_total, symbols_checked, sequence_gaps);
      if (matched < 0) error("the capture differs from the streams");
      else if (matched != data[2] || matched != records_total)
        error($sformatf("%0d records matched, CAP_RECORDS %0d, %0d records in the ring", matched, data[2], records_total));
      if (pointer - ring_start < ring_words - 73) error($sformatf("the ring holds %0d of %0d words", pointer - ring_start, ring_words));
    end

    // SDRAM load over the capture, from its first write to its last
    begin
      longint cycles = sdram_cycles_at_write - sdram_first_write;
      longint busy = sdram_busy_at_write - sdram_busy_first;
      real fraction = cycles > 0 ? real'(busy) / real'(cycles) : 1.0;
      $display("capture: SDRAM busy %0d of %0d cycles (%0.1f %%), %0d words written, %0d read, %0.2f Gb/s of writes",
               busy, cycles, 100.0 * fraction, sdram_writes, sdram_reads, cycles > 0 ? 4.0 * sdram_writes / cycles : 0.0);
      if (cycles <= 0 || sdram_writes == 0) error("no capture write reached the SDRAM");
      else if (fraction > 0.70) error($sformatf("SDRAM busy %0.1f %% of its cycles, over the 70 %% budget", 100.0 * fraction));
    end
    clear_and_switch();
    compare_counters("capture_2gbps", 0, mismatches);
  endtask

  // logger arm and stop latency
  // a link sample is taken on the falling edge and filed under the rising
  // edge that follows, so it holds exactly what the logger's flops take at
  // that edge; a LOG_CONTROL write is filed under the clk_sdram edge at which
  // the logger's register port presents it
  int logger_arm_bound = 8, logger_stop_bound = 6;

  // a synchronizer can resolve a cycle later in hardware than here, and one
  // more link cycle is kept as margin, so a simulated figure must stay this
  // far inside its bound
  int logger_allowance = 2;

  typedef struct {
    real         time_ps;
    logic [79:0] word;
    bit          block_start;
    bit          data_block;
    bit          valid;
    bit          request;
    bit          waiting;
  } link_sample_t;

  typedef struct {
    real         time_ps;
    int unsigned value;
  } control_write_t;

  bit             logger_probing = 0;
  link_sample_t   link_samples [$];
  control_write_t control_writes [$];

`ifndef GATE_LEVEL
  link_sample_t   link_next;
  bit             control_next = 0;
  int unsigned    control_next_value;

  always @(negedge dut.u_logger.clk_link) begin
    link_next.word        = dut.u_logger.link_word;
    link_next.block_start = dut.u_logger.link_block_start;
    link_next.data_block  = dut.u_logger.link_data_block;
    link_next.valid       = dut.u_logger.link_valid;
    link_next.request     = dut.u_logger.request_link;
    link_next.waiting     = dut.u_logger.u_packer.waiting;
  end

  always @(posedge dut.u_logger.clk_link) begin
    link_sample_t sample;
    if (logger_probing) begin
      sample = link_next;
      sample.time_ps = $realtime;
      link_samples.push_back(sample);
    end
  end

  always @(negedge dut.u_logger.clk_sdram) begin
    control_next = dut.u_logger.reg_req && dut.u_logger.reg_write && dut.u_logger.reg_addr == 16'h0300;
    control_next_value = dut.u_logger.reg_wdata;
  end

  always @(posedge dut.u_logger.clk_sdram) begin
    control_write_t write;
    if (logger_probing && control_next) begin
      write.time_ps = $realtime;
      write.value = control_next_value;
      control_writes.push_back(write);
    end
  end
`endif

  // link cycles are counted as the clk_link rising edges after the write's
  // clk_sdram edge, up to and including the edge that samples the word
  function automatic int first_edge_after(input real time_ps);
    for (int i = 0; i < link_samples.size(); i++)
      if (link_samples[i].time_ps > time_ps) return i;
    return link_samples.size();
  endfunction

  function automatic bit capture_boundary(input int edge_index);
    return link_samples[edge_index].valid && link_samples[edge_index].block_start && link_samples[edge_index].data_block;
  endfunction

  typedef struct {
    int  arm_request;     // clk_link edges to the first that samples the request high
    int  arm_ready;       // to the first word the logger can start on
    int  arm_first;       // to the first captured word
    int  arm_boundary;    // to the first data-block word 0 after the write
    int  stop_request;    // to the first edge that samples the request low
    int  stop_last;       // to the last captured word
    int  words;
    real arm_phase_ps;    // write's clk_sdram edge after the clk_link edge before it
    real stop_phase_ps;
    real send_to_write_ps;
    bit  valid;
  } logger_trial_t;

  task automatic logger_trial(input int trial, input bit lane_mode, input int group, input real aim_ps,
                              output logger_trial_t result);
    /*verilator no_inline_task*/
    longint arm_low, arm_high, located;
    int unsigned status, sdram_words, dropped;
    int unsigned data[$];
    logic [79:0] captured[$];
    logic [159:0] line_bits;
    int dump_status, stored, first, last, arm_edge, stop_edge, expected_first;
    int start = 32'h20000 + 32'h1000 * trial;
    int flip = (inject == "flip_expected") ? 1 : 0;
    real send_ps, period_ps;
    string label = $sformatf("logger trial %0d %0s", trial, lane_mode ? $sformatf("lane %0d", group) : "burst");
    result = '{default: 0};

    link_samples.delete();
    control_writes.delete();
    logger_probing = 1;
    write_reg(LOG_START, start);
    if (!lane_mode) write_reg(LOG_BURST, 4096);

    // aim the arm's write at a chosen distance before a block boundary,
    // from the previous trial's time between the host's send and the write
    #(1000000);
    if (aim_ps > 0.0 && link_samples.size() > 130) begin
      int last_boundary = -1;
      real next_boundary, target;
      for (int i = link_samples.size() - 1; i >= 0 && last_boundary < 0; i--)
        if (capture_boundary(i)) last_boundary = i;
      period_ps = (link_samples[$].time_ps - link_samples[0].time_ps) / (link_samples.size() - 1);
      if (last_boundary >= 0) begin
        next_boundary = link_samples[last_boundary].time_ps;
        target = next_boundary - ((trial % 8) + 2.5) * period_ps - aim_ps;
        while (target < $realtime + 50000.0) begin
          next_boundary += 64.0 * period_ps;
          target += 64.0 * period_ps;
        end
        #(target - $realtime);
      end
    end

    send_ps = $realtime;
    arm_logger(lane_mode ? (group & 3) << 4 : 32'h4, arm_low, arm_high);
    #(1000000 + (trial % 5) * 173000);
    write_reg(LOG_CONTROL, 32'h2);
    wait_done(200.0, status);
    logger_probing = 0;
    read_reg(LOG_WORDS, sdram_words);
    read_reg(LOG_DROPPED, dropped);
    if (status & 32'h38) error($sformatf("%s: LOG_STATUS %02h after a stop", label, status));
    if (control_writes.size() != 2 || !control_writes[0].value[0] || !control_writes[1].value[1]) begin
      error($sformatf("%s: %0d LOG_CONTROL writes seen at the logger, expected the arm and the stop", label,
                      control_writes.size()));
      return;
    end
    if (sdram_words == 0 || sdram_words % 5 != 0 || sdram_words > 5000) begin
      error($sformatf("%s: LOG_WORDS %0d", label, sdram_words));
      return;
    end
    dump(start, sdram_words, dump_status, data);
    if (dump_status != 0 || data.size() != sdram_words) begin
      error($sformatf("%s: dump status %0d with %0d words", label, dump_status, data.size()));
      return;
    end

    // lines into words; lane captures end on zero padding, which no real
    // word matches except by chance
    for (int line = 0; line < sdram_words / 5; line++) begin
      line_bits = {data[5 * line + 4], data[5 * line + 3], data[5 * line + 2], data[5 * line + 1], data[5 * line]};
      if (lane_mode) for (int n = 0; n < 8; n++) captured.push_back({60'd0, line_bits[20 * n +: 20]});
      else for (int n = 0; n < 2; n++) captured.push_back(line_bits[80 * n +: 80]);
    end
    if (lane_mode && dropped != 0) error($sformatf("%s: lane capture dropped %0d words", label, dropped));
    stored = lane_mode ? captured.size() : 4096 - int'(dropped);
    if (!lane_mode && (stored <= 0 || (stored + 1) / 2 * 5 != sdram_words)) begin
      error($sformatf("%s: LOG_DROPPED %0d does not fit LOG_WORDS %0d", label, dropped, sdram_words));
      return;
    end

    // the captured words against the words at the logger's input
    first = -1;
    for (int i = 0; i < link_samples.size() && first < 0; i++) begin
      int n = 0;
      while (n < stored && i + n < link_samples.size() &&
             captured[n] == (lane_mode ? {60'd0, link_samples[i + n].word[20 * group +: 20]} : link_samples[i + n].word)) n++;
      if (n == stored || (lane_mode && n > stored - 8 && n > 0)) begin
        first = i;
        if (lane_mode) stored = n;
      end
    end
    if (first < 0) begin
      error($sformatf("%s: the %0d captured words are not a run of the logger's input words", label, stored));
      return;
    end
    for (int n = stored; n < captured.size(); n++)
      if (captured[n] != 0) error($sformatf("%s: lane word %0d after the last matching one is %05h, not padding", label, n, captured[n]));
    last = first + stored - 1;

    // the same words against the source model
    tb_capture_reset();
    foreach (data[i]) tb_capture_word(data[i]);
    located = lane_mode ? tb_check_lane(group, arm_low, arm_high, stored, flip) : tb_check_burst(arm_low, arm_high, stored, 0, flip);
    if (located < 0) error($sformatf("%s: %0d words differ from the front end's", label, stored));

    // arm
    arm_edge = first_edge_after(control_writes[0].time_ps);
    if (arm_edge == 0 || arm_edge >= link_samples.size() - 1) begin
      error($sformatf("%s: the arm's write lies outside the link samples", label));
      return;
    end
    result.arm_phase_ps = control_writes[0].time_ps - link_samples[arm_edge - 1].time_ps;
    result.send_to_write_ps = control_writes[0].time_ps - send_ps;
    result.arm_request = -1;
    result.arm_ready = -1;
    result.arm_boundary = -1;
    for (int i = arm_edge; i < link_samples.size() - 1; i++) begin
      if (result.arm_request < 0 && link_samples[i].request) result.arm_request = i - arm_edge + 1;
      if (result.arm_ready < 0 && link_samples[i + 1].waiting) result.arm_ready = i - arm_edge + 1;
      if (result.arm_boundary < 0 && capture_boundary(i)) result.arm_boundary = i - arm_edge + 1;
    end
    result.arm_first = first - arm_edge + 1;
    if (result.arm_request < 0 || result.arm_ready < 0) begin
      error($sformatf("%s: the link side never took the arm", label));
      return;
    end
    if (first < arm_edge) error($sformatf("%s: the capture starts %0d link cycles before the arm's write", label, arm_edge - first));
    if (!capture_boundary(first)) error($sformatf("%s: the capture starts on a word that is not word 0 of a data block", label));

    // the first word 0 the logger can start on is the one it starts on
    expected_first = -1;
    for (int i = arm_edge + result.arm_ready - 1; i < link_samples.size() && expected_first < 0; i++)
      if (capture_boundary(i)) expected_first = i;
    if (first != expected_first)
      error($sformatf("%s: the capture starts %0d link cycles after the arm, but the first boundary the logger could start on is at %0d",
                      label, result.arm_first, expected_first - arm_edge + 1));

    // from the words alone: a boundary at or beyond the bound must not be passed over
    for (int i = arm_edge + logger_arm_bound - 1; i < first; i++)
      if (capture_boundary(i)) begin
        error($sformatf("%s: word 0 of a data block %0d link cycles after the arm was not captured (bound %0d)",
                        label, i - arm_edge + 1, logger_arm_bound));
        break;
      end
    if (result.arm_ready > logger_arm_bound - logger_allowance)
      error($sformatf("%s: the arm reached the link domain %0d link cycles after its write (bound %0d less %0d)",
                      label, result.arm_ready, logger_arm_bound, logger_allowance));

    // stop
    stop_edge = first_edge_after(control_writes[1].time_ps);
    if (stop_edge == 0 || stop_edge >= link_samples.size()) begin
      error($sformatf("%s: the stop's write lies outside the link samples", label));
      return;
    end
    result.stop_phase_ps = control_writes[1].time_ps - link_samples[stop_edge - 1].time_ps;
    result.stop_request = -1;
    for (int i = stop_edge; i < link_samples.size() && result.stop_request < 0; i++)
      if (!link_samples[i].request) result.stop_request = i - stop_edge + 1;
    result.stop_last = last - stop_edge + 1;
    if (result.stop_last < 1) error($sformatf("%s: the capture ended %0d link cycles before the stop's write", label, 1 - result.stop_last));
    if (result.stop_last > logger_stop_bound - logger_allowance)
      error($sformatf("%s: the last word was captured %0d link cycles after the stop's write (bound %0d less %0d)",
                      label, result.stop_last, logger_stop_bound, logger_allowance));
    if (result.stop_request < 0 || last != stop_edge + result.stop_request - 2)
      error($sformatf("%s: the last captured word is %0d link cycles after the stop, the request fell at %0d",
                      label, result.stop_last, result.stop_request));

    result.words = stored;
    result.valid = 1;
    $display("%s: arm at %0.2f ns after a link edge, request %0d, ready %0d, boundary %0d, first word %0d; stop at %0.2f ns, request low %0d, last word %0d; %0d words",
             label, result.arm_phase_ps / 1000.0, result.arm_request, result.arm_ready, result.arm_boundary,
             result.arm_first, result.stop_phase_ps / 1000.0, result.stop_request, result.stop_last, stored);
  endtask

  task automatic test_logger_arm_stop();
    /*verilator no_inline_task*/
    logger_trial_t result;
    int trials = long_run ? 48 : 12;
    int arm_request_min = 99, arm_request_max = -1, arm_ready_min = 99, arm_ready_max = -1;
    int stop_request_min = 99, stop_request_max = -1, stop_last_min = 99, stop_last_max = -1;
    int passed_over_max = -1, taken_min = 99, passed_over_count = 0, taken_count = 0, measured = 0;
    bit octants[8];
    int covered = 0;
    real aim_ps = 0.0, period_ps = 8000.0;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("logger_arm_bound=%d", logger_arm_bound));
    void'($value$plusargs("logger_stop_bound=%d", logger_stop_bound));
    void'($value$plusargs("logger_allowance=%d", logger_allowance));
    bring_up();
    for (int trial = 0; trial < trials; trial++) begin
      logger_trial(trial, trial % 3 == 2, trial % 4, aim_ps, result);
      if (!result.valid) continue;
      measured++;
      aim_ps = result.send_to_write_ps;
      period_ps = (link_samples[$].time_ps - link_samples[0].time_ps) / (link_samples.size() - 1);
      arm_request_min = result.arm_request < arm_request_min ? result.arm_request : arm_request_min;
      arm_request_max = result.arm_request > arm_request_max ? result.arm_request : arm_request_max;
      arm_ready_min = result.arm_ready < arm_ready_min ? result.arm_ready : arm_ready_min;
      arm_ready_max = result.arm_ready > arm_ready_max ? result.arm_ready : arm_ready_max;
      stop_request_min = result.stop_request < stop_request_min ? result.stop_request : stop_request_min;
      stop_request_max = result.stop_request > stop_request_max ? result.stop_request : stop_request_max;
      stop_last_min = result.stop_last < stop_last_min ? result.stop_last : stop_last_min;
      stop_last_max = result.stop_last > stop_last_max ? result.stop_last : stop_last_max;
      if (result.arm_first == result.arm_boundary) begin
        taken_count++;
        if (result.arm_boundary < taken_min) taken_min = result.arm_boundary;
      end else begin
        passed_over_count++;
        if (result.arm_boundary > passed_over_max) passed_over_max = result.arm_boundary;
      end
      octants[$rtoi(result.arm_phase_ps / period_ps * 8.0) & 7] = 1;
      octants[$rtoi(result.stop_phase_ps / period_ps * 8.0) & 7] = 1;
    end
    foreach (octants[i]) covered += octants[i];

    $display("logger_arm_stop: %0d of %0d trials measured, writes in %0d of 8 eighths of the link cycle",
             measured, trials, covered);
    $display("logger_arm_stop: arm request in the link domain after %0d to %0d link cycles, first startable word %0d to %0d (bound %0d less %0d)",
             arm_request_min, arm_request_max, arm_ready_min, arm_ready_max, logger_arm_bound, logger_allowance);
    $display("logger_arm_stop: from the words, a first boundary %0d or more link cycles after the arm was captured (%0d trials), one at %0d or fewer passed over (%0d trials)",
             taken_min, taken_count, passed_over_max, passed_over_count);
    $display("logger_arm_stop: stop request low after %0d to %0d link cycles, last captured word %0d to %0d (bound %0d less %0d)",
             stop_request_min, stop_request_max, stop_last_min, stop_last_max, logger_stop_bound, logger_allowance);
    if (measured != trials) error($sformatf("%0d of %0d trials measured", measured, trials));
    // a link clock locked to the sdram clock would repeat one phase
    if (covered < 4) error($sformatf("the writes met only %0d of 8 phases of the link clock", covered));
  endtask

  // the capture's controls with no stream running: a one-shot arm on each
  // event source ended by a stop, a ring ended by a stop and by a forced
  // trigger with CAP_POST 0, and an sdram reset while a capture is armed
  task automatic wait_capture_done(input string label);
    /*verilator no_inline_task*/
    int unsigned status;
    real waited;
    wait_register(CAP_STATUS, 32'h8, 32'h8, 50.0, waited);
    read_reg(CAP_STATUS, status);
    if (status[1:0] != 2'b00) error($sformatf("%0s: CAP_STATUS %02h once done", label, status));
  endtask

  task automatic test_capture_controls();
    /*verilator no_inline_task*/
    int unsigned status, value, words[$];
    int access_status;
    real waited;

    #(20000000);
    wait_register(CLOCK_STATUS, 32'h7, 32'h7, 200.0, waited);
    wait_register(SDRAM_STATUS, 32'h1, 32'h1, 600.0, waited);
    reg_read(16'h0734, value, access_status);
    if (access_status != 1) error($sformatf("register 0734 of no register answered status %0d", access_status));

    // one-shot, no trigger comes before the stop
    batch_writes('{wr(CAP_START, 32'h1000), wr(CAP_END, 32'h2000), wr(CAP_SELECT, 32'h0001)});
    for (int source = 1; source <= 4; source++) begin
      batch_writes('{wr(CAP_TRIGGER, (3 << 8) | source), wr(CAP_CONTROL, 1)});
      read_reg(CAP_STATUS, status);
      if (status[3:0] != 4'b0001) error($sformatf("source %0d: CAP_STATUS %02h after the arm", source, status));
      write_reg(CAP_CONTROL, 2);
      wait_capture_done($sformatf("source %0d", source));
      batch('{rd(CAP_STATUS), rd(CAP_RECORDS), rd(CAP_DROPPED)}, words);
      if (words.size() != 3 || words[0][2] || words[1] != 0 || words[2] != 0)
        error($sformatf("source %0d: CAP_STATUS, CAP_RECORDS and CAP_DROPPED read %p after the stop", source, words));
    end

    // ring mode
    batch_writes('{wr(CAP_TRIGGER, 0), wr(CAP_POST, 0), wr(CAP_CONTROL, 32'h9)});
    read_reg(CAP_STATUS, status);
    if (status[3:0] != 4'b0011) error($sformatf("ring: CAP_STATUS %02h after the arm", status));
    write_reg(CAP_CONTROL, 2);
    wait_capture_done("ring stopped");
    read_reg(CAP_STATUS, status);
    if (status[2]) error("ring: triggered after a stop alone");
    write_reg(CAP_CONTROL, 32'h9);
    write_reg(CAP_CONTROL, 32'hC);
    wait_capture_done("ring triggered");
    batch('{rd(CAP_STATUS), rd(CAP_TRIGGER_POINTER), rd(CAP_CONTROL)}, words);
    if (words.size() != 3 || !words[0][2] || words[1] != (inject == "flip_expected" ? 32'h1001 : 32'h1000) || words[2] != 32'h8)
      error($sformatf("ring: CAP_STATUS, CAP_TRIGGER_POINTER and CAP_CONTROL read %p after a forced trigger", words));

    // an sdram reset ends an armed one-shot, and a later arm runs again
    write_reg(CAP_CONTROL, 0);
    write_reg(CAP_CONTROL, 1);
    u_sdram_low.expect_reinit();
    u_sdram_high.expect_reinit();
    last_reset_request = $time;
    write_reg(RESET_CONTROL, 32'h4);
    wait_capture_done("sdram reset");
    read_reg(CAP_STATUS, status);
    if (status[2]) error("sdram reset: triggered without a trigger");
    wait_register(SDRAM_STATUS, 32'h1, 32'h1, 600.0, waited);
    write_reg(CAP_CONTROL, 32'h5);
    read_reg(CAP_STATUS, status);
    if (status[3:0] != 4'b0110) error($sformatf("forced one-shot after the sdram reset: CAP_STATUS %02h", status));
    write_reg(CAP_CONTROL, 2);
    wait_capture_done("forced one-shot after the sdram reset");
    $display("capture_controls: four sources stopped, ring stopped and triggered, capture ended by an sdram reset");
  endtask
