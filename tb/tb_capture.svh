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
