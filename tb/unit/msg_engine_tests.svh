  task automatic expect_bytes(input bytes_t got, input bytes_t expected, input string what);
    /*verilator no_inline_task*/
    check(got == expected, $sformatf("%s: got%s, expected%s", what, show(got), show(expected)));
  endtask

  task automatic expect_byte(input logic [19:0] address, input byte unsigned expected, input string what);
    /*verilator no_inline_task*/
    byte unsigned value;
    aux_read_byte(address, value);
    check(value == expected, $sformatf("%s: DPCD 0x%05h reads %02h, expected %02h", what, address, value, expected));
  endtask

  // DPCD contents of the table
  task automatic test_dpcd_constants();
    /*verilator no_inline_task*/
    bytes_t data;
    $display("test dpcd_constants");
    aux_read(20'h00000, 8, data);
    expect_bytes(data, '{8'h12, 8'h0A, 8'h84, 8'h01, 8'h00, 8'h01, 8'h00, 8'h00}, "receiver capabilities");
    expect_byte(20'h00021, 8'h01, "MSTM_CAP");
    expect_byte(20'h00205, 8'h01, "SINK_STATUS");
    expect_byte(20'h0200F, 8'h01, "SINK_STATUS copy");
    aux_write_byte(20'h00600, 8'h5A);
    expect_byte(20'h00600, 8'h00, "unlisted address");
    aux_write_byte(20'h00000, 8'h5A);
    expect_byte(20'h00000, 8'h12, "read-only DPCD_REV");
    aux_read(20'hFFFFE, 4, data);
    expect_bytes(data, '{8'h00, 8'h00, 8'h12, 8'h0A}, "read across the top of the address space");
  endtask

  task automatic test_guid();
    /*verilator no_inline_task*/
    bytes_t guid, data;
    logic [31:0] word;
    $display("test guid");
    for (int i = 0; i < 16; i++) guid.push_back(8'(8'hA0 + i * 3));
    aux_write(20'h00030, guid);
    aux_read(20'h00030, 16, data);
    expect_bytes(data, guid, "GUID read back");
    for (int w = 1; w <= 4; w++) begin
      reg_write32(16'h0634, 32'(4 * w));
      reg_read32(16'h0638, word);
      check(word == {guid[4*w-1], guid[4*w-2], guid[4*w-3], guid[4*w-4]},
            $sformatf("node 0 record word %0d is %08h after a GUID write", w, word));
    end
    reg_write32(16'h0634, 32'h4);
    reg_write32(16'h0638, 32'h44332211);
    aux_read(20'h00030, 4, data);
    expect_bytes(data, '{8'h11, 8'h22, 8'h33, 8'h44}, "GUID after a TOPOLOGY_DATA write");
  endtask

  task automatic test_link_config();
    /*verilator no_inline_task*/
    bytes_t config_bytes, data;
    logic [31:0] status;
    $display("test link_config");
    for (int i = 0; i < 8; i++) config_bytes.push_back(8'(i * 17 + 1));
    aux_write(20'h00100, config_bytes);
    aux_read(20'h00100, 8, data);
    expect_bytes(data, config_bytes, "link configuration");
    aux_write_byte(20'h00111, 8'hFF);
    expect_byte(20'h00111, 8'h07, "MSTM_CTRL keeps three bits");
    reg_read32(16'h0600, status);
    check(status[0], "MSG_STATUS bit 0 follows MST_EN");
    aux_write_byte(20'h00111, 8'h01);
  endtask

  // toggle rule and stored reply
  task automatic test_toggle();
    /*verilator no_inline_task*/
    bytes_t data, reply, none;
    byte unsigned value;
    int repeats;
    $display("test toggle");
    aux_write_byte(20'h00100, 8'h11);
    aux_read(20'h00100, 1, data);
    dpcd_reg_write(20'h00100, 8'h33);
    // the same toggle again: the stored reply, not the new value
    fe_toggle = !fe_toggle;
    aux_transaction(4'h9, 20'h00100, 1, none, reply);
    expect_bytes(reply, '{8'h00, 8'h11}, "repeated read answered from the stored reply");
    aux_transaction(4'h8, 20'h00100, 1, '{8'h44}, reply);
    expect_bytes(reply, '{8'h00}, "write answered");
    fe_toggle = !fe_toggle;
    aux_transaction(4'h8, 20'h00100, 1, '{8'h55}, reply);
    expect_bytes(reply, '{8'h00}, "repeated write answered from the stored reply");
    expect_byte(20'h00100, 8'h44, "repeated write executed once");

    // a lost reply and a lost request are both repeated by the front end
    repeats = aux_repeats;
    corrupt_next_reply = 1'b1;
    aux_write_byte(20'h00101, 8'h66);
    check(aux_repeats == repeats + 1, "lost reply repeated once");
    expect_byte(20'h00101, 8'h66, "write with a lost reply");
    corrupt_next_request = 1'b1;
    aux_read_byte(20'h00101, value);
    check(aux_repeats == repeats + 2 && value == 8'h66, "request with a bad check repeated and answered");
  endtask

  task automatic test_i2c();
    /*verilator no_inline_task*/
    bytes_t reply, none;
    $display("test i2c");
    aux_transaction(4'h0, 20'h00050, 1, '{8'h00}, reply);
    expect_bytes(reply, '{8'h40}, "I2C write gets I2C NACK");
    aux_transaction(4'h5, 20'h00050, 4, none, reply);
    expect_bytes(reply, '{8'h40}, "I2C read gets I2C NACK and no data");
    aux_transaction(4'h4, 20'h00050, 0, none, reply);
    expect_bytes(reply, '{8'h00}, "address-only I2C gets I2C ACK");
    aux_transaction(4'h1, 20'h00050, 0, none, reply);
    expect_bytes(reply, '{8'h00}, "address-only I2C read gets I2C ACK");
  endtask

  task automatic test_dpcd_registers();
    /*verilator no_inline_task*/
    byte unsigned value;
    logic [31:0] address;
    $display("test dpcd_registers");
    dpcd_reg_write(20'h00102, 8'hA5);
    reg_read32(16'h063C, address);
    check(address == 32'h00103, $sformatf("DPCD_ADDRESS advanced to %05h", address));
    expect_byte(20'h00102, 8'hA5, "DPCD_DATA write");
    aux_write_byte(20'h00103, 8'h5A);
    dpcd_reg_read(20'h00103, value);
    check(value == 8'h5A, $sformatf("DPCD_DATA read %02h", value));
    dpcd_reg_read(20'h00000, value);
    check(value == 8'h12, "DPCD_DATA read of DPCD_REV");
  endtask

  task automatic expect_table_status(input byte unsigned expected, input string what);
    /*verilator no_inline_task*/
    expect_byte(20'h002C0, expected, what);
  endtask

  task automatic test_allocation();
    /*verilator no_inline_task*/
    bytes_t data;
    int pulses;
    logic [31:0] rdata;
    $display("test allocation");
    pulses = alloc_pulses;
    aux_write(20'h001C0, '{8'd1, 8'd1, 8'd4});
    check(alloc_pulses == pulses + 1, "one allocation for a write of 0x1C0 to 0x1C2");
    check(alloc_last[0] == 1 && alloc_last[1] == 1 && alloc_last[2] == 4, "allocation values");
    expect_table_status(8'h01, "table updated after the allocation landed");
    aux_read(20'h002C1, 6, data);
    expect_bytes(data, '{8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd0}, "VC payload ID table");

    aux_write_byte(20'h001C0, 8'd2);
    check(alloc_pulses == pulses + 1, "a write without 0x1C2 applies nothing");
    aux_write(20'h001C1, '{8'd5, 8'd2});
    check(alloc_pulses == pulses + 2 && alloc_last[0] == 2 && alloc_last[1] == 5 && alloc_last[2] == 2,
          "allocation by a write of 0x1C1 and 0x1C2");
    aux_write(20'h001C2, '{8'd2, 8'd9});
    check(alloc_pulses == pulses + 3 && alloc_last[2] == 2, "write that starts at 0x1C2");
    aux_read(20'h002C1, 8, data);
    expect_bytes(data, '{8'd1, 8'd1, 8'd1, 8'd1, 8'd2, 8'd2, 8'd0, 8'd0}, "VC payload ID table, two IDs");

    // the register bus drives allocations too
    dpcd_reg_write(20'h001C2, 8'd0);
    repeat (10) @(posedge clk);
    check(alloc_pulses == pulses + 4 && alloc_last[0] == 2 && alloc_last[2] == 0, "allocation by DPCD_DATA");
    aux_read(20'h002C5, 2, data);
    expect_bytes(data, '{8'd0, 8'd0}, "ID 2 deleted");
    dpcd_reg_write(20'h001C1, 8'd7);
    repeat (10) @(posedge clk);
    check(alloc_pulses == pulses + 4, "a DPCD_DATA write of 0x1C1 applies nothing");

    // ACT handled and the clearing writes
    link_act();
    expect_table_status(8'h03, "ACT handled");
    aux_write_byte(20'h002C0, 8'h02);
    expect_table_status(8'h01, "writing 1 to bit 1 clears ACT handled");
    link_act();
    aux_write_byte(20'h002C0, 8'h01);
    expect_table_status(8'h00, "writing 1 to bit 0 clears both");
    link_act();
    aux_write(20'h001C0, '{8'd3, 8'd5, 8'd1});
    expect_table_status(8'h01, "an allocation write clears ACT handled");
    aux_read(20'h002C1, 16, data);
    check(data.size() == 16 && data[4] == 3, "ID 3 in slot 5");
    reg_read32(16'h0600, rdata);
  endtask

  // a register write requested at once; the cycles are those of the edges
  // that sample the request and the answer
  task automatic burst_register_write(input logic [15:0] address, input logic [31:0] wdata, output longint requested,
                                      output longint answered);
    /*verilator no_inline_task*/
    requested = cycle;
    bus_request(1'b1, address, wdata, 1'b1);
    while (!engine_ack && cycle - requested < 400) @(negedge clk);
    answered = engine_ack ? cycle : -1;
    check(engine_ack && !engine_err, $sformatf("burst write of 0x%04h answered with status 0", address));
  endtask

  // DPCD_DATA writes of 0x001C2 back to back, against the demux's own rule
  task automatic test_allocation_burst();
    /*verilator no_inline_task*/
    int ids[15]    = '{1, 2, 2, 2, 3, 70, 1, 4, 4, 3, 3, 3, 5, 5, 6};
    int starts[15] = '{1, 4, 4, 4, 6, 1, 1, 1, 1, 6, 6, 6, 12, 12, 20};
    int counts[15] = '{3, 2, 5, 1, 4, 1, 0, 2, 3, 2, 6, 1, 3, 5, 2};
    byte unsigned expected [64];
    bytes_t data;
    longint requested, answered, from, last_answer = -1, issued;
    int pulses, landed, replaced, worst_answer = 0, worst_after_report = 0, updated_after = -1;
    byte unsigned value;
    $display("test allocation_burst");
    while (alloc_due.size() != 0) @(negedge clk);
    demux_rule = 1;
    aux_write(20'h001C0, '{8'd0, 8'd0, 8'd63});
    repeat (100) @(negedge clk);
    expected = pending_table;
    pulses = alloc_pulses;
    landed = alloc_landed;
    replaced = alloc_replaced;

    foreach (ids[k]) begin
      logic [19:0] addresses[$];
      int values[$];
      if (k > 0 && ids[k] == ids[k - 1] && starts[k] == starts[k - 1]) begin
        addresses = '{20'h001C2};
        values = '{counts[k]};
      end else begin
        addresses = '{20'h001C0, 20'h001C1, 20'h001C2};
        values = '{ids[k], starts[k], counts[k]};
      end
      stand_in_apply(expected, 8'(ids[k]), 8'(starts[k]), 8'(counts[k]));
      burst_register_write(16'h063C, 32'(addresses[0]), requested, answered);
      foreach (values[i]) begin
        burst_register_write(16'h0640, 32'(values[i]), requested, answered);
        from = requested;
        if (addresses[i] == 20'h001C2) begin
          if (last_report > from) from = last_report;
          check(!busy_at_pulse, $sformatf("allocation %0d applied while an earlier one was still computed or waiting", k));
          if (answered - requested > worst_answer) worst_answer = int'(answered - requested);
          if (answered - from > worst_after_report) worst_after_report = int'(answered - from);
          last_answer = answered;
        end
        check(answered >= 0 && answered - from <= 7,
              $sformatf("DPCD_DATA write of 0x%05h answered %0d cycles after its request and %0d after the last report",
                        addresses[i], answered - requested, answered - from));
      end
    end

    // table updated once the last allocation has landed
    while (updated_after < 0 && cycle - last_answer < 400) begin
      issued = cycle;
      dpcd_reg_read(20'h002C0, value);
      check(!value[0] || alloc_landed == alloc_pulses, "table updated before the last allocation landed");
      if (value[0]) updated_after = int'(cycle - last_answer);
      else if (issued - last_answer >= 70) begin
        check(0, $sformatf("table updated reads 0 %0d cycles after the last DPCD_DATA write was answered",
                           issued - last_answer));
        break;
      end
    end

    // no allocation lost
    check(alloc_pulses - pulses == $size(ids), $sformatf("%0d allocations applied for %0d writes", alloc_pulses - pulses, $size(ids)));
    check(alloc_landed - landed == alloc_pulses - pulses, $sformatf("%0d of %0d allocations reported", alloc_landed - landed,
                                                                    alloc_pulses - pulses));
    check(alloc_replaced == replaced, $sformatf("%0d allocations replaced at the stand-in demux", alloc_replaced - replaced));
    for (int first = 1; first <= 24; first += 12) begin
      aux_read(20'h002C0 + first, 12, data);
      for (int s = first; s < first + 12; s++)
        check(read_byte(data, s - first) == expected[s], $sformatf("VC payload ID of slot %0d reads %0d, the writes give %0d",
                                                                   s, read_byte(data, s - first), expected[s]));
    end
    $display("allocation_burst: %0d writes of 0x001C2 answered at most %0d cycles after their request and %0d after the last report, table updated read 1 %0d cycles after the last answer",
             $size(ids), worst_answer, worst_after_report, updated_after);
    while (computing || waiting) @(negedge clk);
    demux_rule = 0;
  endtask

  task automatic test_lanes();
    /*verilator no_inline_task*/
    $display("test lanes");
    send_status(4'b0101);
    expect_byte(20'h00202, 8'h07, "LANE0_1_STATUS");
    expect_byte(20'h00203, 8'h07, "LANE2_3_STATUS");
    expect_byte(20'h00204, 8'h00, "not all lanes");
    expect_byte(20'h0200C, 8'h07, "lane status copy");
    send_status(4'b1111);
    expect_byte(20'h00202, 8'h77, "LANE0_1_STATUS, all");
    expect_byte(20'h00203, 8'h77, "LANE2_3_STATUS, all");
    expect_byte(20'h00204, 8'h01, "all lanes");
    expect_byte(20'h0200E, 8'h01, "all lanes copy");
  endtask

  task automatic test_sink_count();
    /*verilator no_inline_task*/
    $display("test sink_count");
    topology_write_bytes(0, '{8'd2, 8'd3});
    topology_write_bytes(32, '{8'hC0, 8'hFF, 8'h80, 8'd1, 8'h80, 8'd2});
    topology_write_bytes(64, '{8'd3});
    topology_write_bytes(128, '{8'd3});
    topology_write_bytes(5 * 64, '{8'd3});
    expect_byte(20'h00200, 8'd3, "SINK_COUNT");
    expect_byte(20'h02002, 8'd3, "SINK_COUNT_ESI");
    expect_byte(20'h00007, 8'd2, "DOWN_STREAM_PORT_COUNT");
    topology_write_bytes(5 * 64, '{8'd0});
    expect_byte(20'h00200, 8'd2, "SINK_COUNT after a node is removed");
  endtask

  task automatic test_registers();
    /*verilator no_inline_task*/
    logic [31:0] rdata;
    bit err;
    $display("test registers");
    reg_access(1'b0, 16'h064C, 32'd0, rdata, err);
    check(err, "unused address 0x064C answers status 1");
    reg_access(1'b0, 16'h0602, 32'd0, rdata, err);
    check(err, "unaligned address answers status 1");
    reg_access(1'b1, 16'h0644, 32'd5, rdata, err);
    check(!err, "write to AUX_REQUESTS answers status 0");
    reg_read32(16'h0644, rdata);
    check(rdata != 0, "AUX_REQUESTS counts");
    reg_write32(16'h0634, 32'h1FFC);
    reg_read32(16'h0634, rdata);
    check(rdata == 32'h1FFC, "TOPOLOGY_ADDRESS");
    reg_write32(16'h0638, 32'hCAFEF00D);
    reg_read32(16'h0634, rdata);
    check(rdata == 32'h0000, "TOPOLOGY_ADDRESS wraps");
    reg_write32(16'h0634, 32'h1FFC);
    reg_read32(16'h0638, rdata);
    check(rdata == 32'hCAFEF00D, "TOPOLOGY_DATA at the last word");
  endtask

  // core reset alone, in mid-traffic, and an access in its first cycle after
  task automatic test_reset();
    bytes_t reply;
    logic [31:0] rdata;
    bit err;
    $display("test reset");
    aux_write_byte(20'h00104, 8'h21);
    fork
      aux_write_byte(20'h00105, 8'h42);
      begin
        repeat (300) @(negedge clk);
        rst = 1'b1;
        repeat (64) @(negedge clk);
        rst = 1'b0;
        bus_request(1'b1, 16'h063C, 32'h00105, 1'b1);
        while (!engine_ack) @(negedge clk);
        check(!engine_err, "register access in the first cycle after reset");
      end
    join
    expect_byte(20'h00104, 8'h00, "reset clears the link configuration");
    expect_byte(20'h00105, 8'h42, "write repeated after the reset executed");
    reg_read32(16'h0640, rdata);
    check(rdata[7:0] == 8'h42, "DPCD_DATA after the reset");
    // the first request after a reset runs whatever its toggle
    reset_core(64);
    fe_toggle = !fe_toggle;
    aux_transaction(4'h8, 20'h00106, 1, '{8'h77}, reply);
    expect_byte(20'h00106, 8'h77, "first request after reset executed with a repeated toggle");
    reg_access(1'b0, 16'h0600, 32'd0, rdata, err);
    check(!err && rdata[0] == 1'b0, "MST_EN clear after reset");
  endtask

  // status interval against a reply being prepared
  task automatic wait_frame_end();
    longint previous = frame_end_cycle;
    while (frame_end_cycle == previous) @(negedge clk);
  endtask

  task automatic test_status_interval();
    /*verilator no_inline_task*/
    bytes_t data;
    longint sent, latency, interval_end, request_end;
    int offsets[6] = '{1, 5, 20, 40, 55, 600};
    int behind = 0;
    longint worst = 0;
    $display("test status_interval");

    // cycles from the start of a transaction to the request's check byte
    wait_frame_end();
    sent = frame_end_cycle + 100;
    wait_cycle(sent);
    aux_read(20'h00000, 16, data);
    latency = last_request_end - sent;

    // the request's check byte a few cycles before the interval ends
    foreach (offsets[i]) begin
      wait_frame_end();
      interval_end = frame_end_cycle + IDLE_LIMIT - 1;
      wait_cycle(interval_end - offsets[i] - latency);
      aux_read(20'h00000, 16, data);
      request_end = last_request_end;
      check(request_end == interval_end - offsets[i],
            $sformatf("request ended at cycle %0d, placed for %0d", request_end, interval_end - offsets[i]));
      if (status_start_cycle > request_end && status_start_cycle < reply_start_cycle) begin
        behind++;
        check(status_start_cycle == interval_end,
              $sformatf("status frame started %0d cycles after the interval", status_start_cycle - interval_end));
        check(reply_start_cycle == reply_after_end + 16,
              $sformatf("reply started %0d cycles after the status frame", reply_start_cycle - reply_after_end));
      end else begin
        check(reply_start_cycle <= interval_end,
              $sformatf("reply started %0d cycles after the interval and no status frame before it",
                        reply_start_cycle - interval_end));
      end
      if (reply_start_cycle - request_end > worst) worst = reply_start_cycle - request_end;
      // 180 cycles, a status frame and the gap
      check(reply_start_cycle - request_end <= 180 + 320 + 17,
            $sformatf("reply started %0d cycles after its request", reply_start_cycle - request_end));
    end
    $display("status_interval: %0d of %0d replies followed a status frame, reply start at most %0d cycles after its request",
             behind, $size(offsets), worst);
    check(behind >= 4, $sformatf("%0d replies followed a status frame, expected at least 4", behind));

    // a changed header field rides the reply being prepared
    wait_frame_end();
    fork
      aux_read(20'h00000, 16, data);
      begin
        request_end = last_request_end;
        while (last_request_end == request_end) @(negedge clk);
        aligned = 1'b0;
      end
    join
    check(status_start_cycle < last_request_end, "status frame between a request and its reply");
    check(!latched[0], "reply does not carry the changed alignment state");
    aligned = 1'b1;
    wait_frame_end();
    repeat (20) @(negedge clk);
    check(latched[0], "status frame does not carry the alignment state");
  endtask

  task automatic run_tests();
    /*verilator no_inline_task*/
    send_status(4'b0000);
    if (only == "" || only == "dpcd_constants") test_dpcd_constants();
    if (only == "" || only == "guid") test_guid();
    if (only == "" || only == "link_config") test_link_config();
    if (only == "" || only == "toggle") test_toggle();
    if (only == "" || only == "i2c") test_i2c();
    if (only == "" || only == "dpcd_registers") test_dpcd_registers();
    if (only == "" || only == "allocation") test_allocation();
    if (only == "" || only == "allocation_burst") test_allocation_burst();
    if (only == "" || only == "lanes") test_lanes();
    if (only == "" || only == "sink_count") test_sink_count();
    if (only == "" || only == "registers") test_registers();
    if (only == "" || only == "reset") test_reset();
    if (only == "" || only == "status_interval") test_status_interval();
  endtask
