`timescale 1ns/1ps

module msg_engine_tb;

  typedef byte unsigned bytes_t [$];

  int     failures = 0;
  int     checks = 0;
  string  only;
  longint cycle = 0;

  task automatic check(input bit condition, input string message);
    /*verilator no_inline_task*/
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.5556 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic        sb_in = 1'b0;
  wire         sb_out;
  logic        aligned = 1'b1;

  logic        aux_request_valid, aux_request_end, aux_request_good, aux_request_toggle;
  logic [7:0]  aux_request_data;
  logic        aux_reply_valid, aux_reply_ready, aux_reply_last;
  logic [7:0]  aux_reply_data;
  logic [3:0]  front_end_lanes;
  logic        announce;

  logic        alloc_valid, alloc_done = 1'b0, alloc_rejected = 1'b0, act_switch = 1'b0;
  logic [7:0]  alloc_id, alloc_start, alloc_count;
  logic [5:0]  pending_id_slot, pending_id;

  logic        event_reply_valid, event_up_valid, event_error_valid;
  logic [7:0]  event_reply_code, event_up_code, event_error_code;
  logic [23:0] event_reply_data, event_up_data, event_error_data;

  logic [3:0]  audit_unit;
  logic        audit_reach, audit_held, hold_changed = 1'b0;
  logic [5:0]  audit_payload_id, audit_slot_count;
  logic        verdict_valid;
  logic [3:0]  verdict_unit;
  logic [2:0]  verdict_code;
  logic [5:0]  verdict_allocated;
  logic [6:0]  verdict_required;

  logic        reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        sb_ack, sb_err, engine_ack, engine_err;
  logic [31:0] sb_rdata, engine_rdata;

  sideband u_sideband (
    .clk_core(clk), .rst_core(rst),
    .sb_in_pad(sb_in), .sb_out_pad(sb_out),
    .aligned_core(aligned),
    .aux_reply_valid, .aux_reply_ready, .aux_reply_data, .aux_reply_last,
    .aux_request_valid, .aux_request_data, .aux_request_end, .aux_request_good, .aux_request_toggle,
    .front_end_lanes, .announce,
    .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(sb_ack), .reg_err(sb_err), .reg_rdata(sb_rdata)
  );

  msg_engine u_engine (
    .clk_core(clk), .rst_core(rst),
    .aux_request_valid, .aux_request_data, .aux_request_end, .aux_request_good, .aux_request_toggle,
    .aux_reply_valid, .aux_reply_ready, .aux_reply_data, .aux_reply_last,
    .front_end_lanes, .announce,
    .alloc_valid, .alloc_id, .alloc_start, .alloc_count, .alloc_done, .alloc_rejected, .act_switch,
    .pending_id_slot, .pending_id,
    .audit_unit, .audit_reach, .audit_payload_id, .audit_slot_count, .audit_held, .hold_changed,
    .verdict_valid, .verdict_unit, .verdict_code, .verdict_allocated, .verdict_required,
    .event_reply_valid, .event_reply_code, .event_reply_data,
    .event_up_valid, .event_up_code, .event_up_data,
    .event_error_valid, .event_error_code, .event_error_data,
    .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(engine_ack), .reg_err(engine_err), .reg_rdata(engine_rdata)
  );

  // demux stand-in: allocations land in order, alloc_latency cycles after
  // their pulse, or with demux_rule set as the demux computes them. It sets
  // alloc_done 68 cycles after alloc_valid, 5 for a rejected write, so the
  // engine sees the report one cycle later, and keeps one more allocation
  // waiting. A third that arrives meanwhile replaces the waiting one, which is
  // never reported.
  byte unsigned pending_table [64];
  byte unsigned active_table [64];
  int           alloc_pulses = 0;
  int           alloc_landed = 0;
  byte unsigned alloc_last [3];
  int           act_switches = 0;
  int           alloc_latency = 2;
  longint       alloc_due [$];
  byte unsigned alloc_values [$];

  bit           demux_rule = 0;
  bit           computing = 0, waiting = 0;
  byte unsigned computed [3], waiting_values [3];
  longint       computed_due = 0;
  int           alloc_replaced = 0;
  bit           busy_at_pulse = 0;
  longint       last_report = -1;

  initial for (int s = 0; s < 64; s++) begin
    pending_table[s] = 0;
    active_table[s] = 0;
  end

  function automatic bit stand_in_rejects(input byte unsigned id, input byte unsigned start, input byte unsigned count);
    return (id == 0 && !(start == 0 && count == 63)) || id > 63;
  endfunction

  task automatic stand_in_apply(inout byte unsigned slots [64], input byte unsigned id, input byte unsigned start,
                                input byte unsigned count);
    if (id == 0 && start == 0 && count == 63) begin
      for (int s = 0; s < 64; s++) slots[s] = 0;
    end else if (id != 0 && id < 64) begin
      for (int s = 1; s < 64; s++) if (slots[s] == id) slots[s] = 0;
      for (int s = 0; s < count; s++) if (start + s < 64) slots[start + s] = id;
    end
  endtask

  always @(posedge clk) pending_id <= 6'(pending_table[pending_id_slot]);
  always @(posedge clk) if (alloc_done) last_report = cycle;

  always @(posedge clk) begin
    alloc_done <= 1'b0;
    alloc_rejected <= 1'b0;
    if (alloc_valid) begin
      alloc_pulses++;
      alloc_last[0] = alloc_id;
      alloc_last[1] = alloc_start;
      alloc_last[2] = alloc_count;
      busy_at_pulse = computing || waiting;
      if (!demux_rule) begin
        alloc_due.push_back(cycle + alloc_latency);
        alloc_values.push_back(alloc_id);
        alloc_values.push_back(alloc_start);
        alloc_values.push_back(alloc_count);
      end else if (!computing) begin
        computing = 1;
        computed = alloc_last;
        computed_due = cycle + (stand_in_rejects(alloc_id, alloc_start, alloc_count) ? 5 : 68);
      end else begin
        if (waiting) alloc_replaced++;
        waiting = 1;
        waiting_values = alloc_last;
      end
    end
    if (alloc_due.size() != 0 && cycle >= alloc_due[0]) begin
      byte unsigned id, start, count;
      void'(alloc_due.pop_front());
      id = alloc_values.pop_front();
      start = alloc_values.pop_front();
      count = alloc_values.pop_front();
      stand_in_apply(pending_table, id, start, count);
      alloc_rejected <= stand_in_rejects(id, start, count);
      alloc_done <= 1'b1;
      alloc_landed++;
    end
    if (computing && cycle == computed_due) begin
      stand_in_apply(pending_table, computed[0], computed[1], computed[2]);
      alloc_rejected <= stand_in_rejects(computed[0], computed[1], computed[2]);
      alloc_done <= 1'b1;
      alloc_landed++;
      computing = waiting;
      waiting = 0;
      computed = waiting_values;
      computed_due = cycle + (stand_in_rejects(computed[0], computed[1], computed[2]) ? 5 : 68);
    end
  end

  // transport stand-in of the audit: the walked unit is registered, then its
  // active table entry and hold bit
  byte unsigned unit_id [16];
  byte unsigned unit_count [16];
  bit           unit_hold [16];
  logic [3:0]   audit_unit_q = '0;

  initial for (int u = 0; u < 16; u++) begin
    unit_id[u] = 0;
    unit_count[u] = 0;
    unit_hold[u] = 1'b0;
  end

  always @(posedge clk) begin
    audit_unit_q <= audit_unit;
    audit_payload_id <= 6'(unit_id[audit_unit_q]);
    audit_slot_count <= 6'(unit_count[audit_unit_q]);
    audit_held <= unit_hold[audit_unit_q];
  end

  task automatic link_act();
    @(negedge clk);
    active_table = pending_table;
    act_switch = 1'b1;
    @(negedge clk);
    act_switch = 1'b0;
    act_switches++;
  endtask

  // register bus
  int reg_worst = 0;

  // The tasks are kept out of line, and Verilator orders the engine's
  // combinational register decode only after processes it knows to drive the
  // bus, so one process of its own drives every request.
  bit          bus_start = 1'b0;
  bit          bus_at_once = 1'b0;
  bit          bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  longint      bus_cycle = -1;

  initial forever begin
    wait (bus_start);
    if (!bus_at_once) @(negedge clk);
    bus_cycle = cycle;
    reg_req = 1'b1;
    reg_write = bus_write;
    reg_addr = bus_address;
    reg_wdata = bus_wdata;
    @(negedge clk);
    reg_req = 1'b0;
    bus_start = 1'b0;
  end

  task automatic bus_request(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             input bit at_once);
    bus_write = write;
    bus_address = address;
    bus_wdata = wdata;
    bus_at_once = at_once;
    bus_start = 1'b1;
    wait (!bus_start);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited;
    bus_request(write, address, wdata, 1'b0);
    waited = 1;
    while (!(engine_ack || sb_ack) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    check(waited <= 16, $sformatf("register 0x%04h answered after %0d cycles", address, waited));
    if (waited > reg_worst) reg_worst = waited;
    rdata = engine_ack ? engine_rdata : sb_rdata;
    err = engine_ack ? engine_err : sb_err;
  endtask

  task automatic reg_write32(input logic [15:0] address, input logic [31:0] wdata);
    /*verilator no_inline_task*/
    logic [31:0] rdata;
    bit err;
    reg_access(1'b1, address, wdata, rdata, err);
    check(!err, $sformatf("write of 0x%04h answered with status 1", address));
  endtask

  task automatic reg_read32(input logic [15:0] address, output logic [31:0] rdata);
    /*verilator no_inline_task*/
    bit err;
    reg_access(1'b0, address, 32'd0, rdata, err);
    check(!err, $sformatf("read of 0x%04h answered with status 1", address));
  endtask

  // link CRC-8 of the sideband frames
  function automatic byte unsigned link_crc(input bytes_t data);
    byte unsigned crc = 0;
    foreach (data[i]) begin
      crc ^= data[i];
      for (int b = 0; b < 8; b++) crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

  // front end, input pair
  bit          fe_toggle = 1'b0;
  bit          fe_source = 1'b1;
  bit          fe_training = 1'b0;
  bit          corrupt_next_request = 1'b0;
  semaphore    input_pair = new(1);

  task automatic send_frame(input byte unsigned header, input bytes_t payload);
    bytes_t frame;
    bytes_t checked;
    checked.push_back(header);
    checked.push_back(8'(payload.size()));
    foreach (payload[i]) checked.push_back(payload[i]);
    frame.push_back(8'h55);
    frame.push_back(8'hD5);
    foreach (checked[i]) frame.push_back(checked[i]);
    frame.push_back(link_crc(checked) ^ (corrupt_next_request ? 8'h01 : 8'h00));
    corrupt_next_request = 1'b0;
    foreach (frame[i]) begin
      for (int b = 0; b < 8; b++) begin
        repeat (4) begin
          @(negedge clk);
          sb_in = !frame[i][b];
        end
        repeat (4) begin
          @(negedge clk);
          sb_in = frame[i][b];
        end
      end
    end
    repeat (4) @(negedge clk);
    sb_in = 1'b0;
    repeat (24) @(negedge clk);
  endtask

  task automatic send_status(input logic [3:0] lanes);
    /*verilator no_inline_task*/
    bytes_t payload;
    payload.push_back(8'(lanes));
    input_pair.get();
    send_frame({2'b00, 1'b0, fe_source, fe_training, 3'd0}, payload);
    input_pair.put();
  endtask

  bit debug = 0, box_debug = 0, exec_debug = 0;
  initial debug = $test$plusargs("debug");
  initial box_debug = $test$plusargs("box");
  initial exec_debug = $test$plusargs("exec");

  function automatic string show(input bytes_t data);
    string text = "";
    foreach (data[i]) text = {text, $sformatf(" %02h", data[i])};
    return text;
  endfunction

  // front end, output pair
  bit           corrupt_next_output = 1'b0;
  bit           corrupt_next_reply = 1'b0;
  bytes_t       aux_replies [$];
  int           output_frames = 0;
  int           status_frames = 0;
  bit           latched_valid = 1'b0;
  bit [3:0]     latched = '0;
  int           irq_pulses = 0;
  longint       pulse_end = 0;
  longint       last_pulse_start = -1;
  int           fe_irq_changes = 0;

  localparam int PULSE_CYCLES = 67500;

  task automatic take_output(input bytes_t frame);
    /*verilator no_inline_task*/
    byte unsigned header;
    bytes_t body;
    if (frame.size() < 5 || frame[0] != 8'h55 || frame[1] != 8'hD5) return;
    body = frame[2:frame.size() - 2];
    if (link_crc(body) != frame[frame.size() - 1]) return;
    if (frame[3] != frame.size() - 5) return;
    header = frame[2];
    if (corrupt_next_output) begin
      corrupt_next_output = 1'b0;
      return;
    end
    if (header[6:4] == 3'd1 && corrupt_next_reply) begin
      corrupt_next_reply = 1'b0;
      return;
    end
    output_frames++;
    // IRQ_HPD: a new count with hpd in both frames starts one pulse
    if (latched_valid && header[3:2] != latched[3:2] && header[1] && latched[1]) begin
      fe_irq_changes++;
      if (cycle >= pulse_end) begin
        irq_pulses++;
        last_pulse_start = cycle;
        pulse_end = cycle + PULSE_CYCLES;
      end
    end
    latched = header[3:0];
    latched_valid = 1'b1;
    note_irq(header[3:2]);
    if (header[6:4] == 3'd1) aux_replies.push_back(frame[4:frame.size() - 2]);
    else status_frames++;
  endtask

  // decoder: a transition six or more cycles after the last mid-cell one is the next bit
  initial begin : output_decoder
    bit     last_level = 0;
    int     since = 100;
    bit     bits [$];
    forever begin
      @(posedge clk);
      if (sb_out !== last_level && since >= 6) begin
        bits.push_back(sb_out);
        since = 0;
      end else if (since < 100) since++;
      last_level = sb_out;
      if (since == 14 && bits.size() != 0) begin
        automatic bytes_t frame;
        for (int i = 0; i + 8 <= bits.size(); i += 8) begin
          automatic byte unsigned value = 0;
          for (int b = 0; b < 8; b++) value[b] = bits[i + b];
          frame.push_back(value);
        end
        bits.delete();
        if (debug) $display("%0d decoded%s", cycle, show(frame));
        take_output(frame);
      end
    end
  end

  // AUX reply start against the request's check byte
  longint request_end_cycle = -1;
  longint tx_free_cycle = 0;
  int     reply_latency_worst = 0;
  int     reply_latency_count = 0;

  always @(posedge clk) begin
    if (u_sideband.frame_sent) tx_free_cycle <= cycle + 16;
    if (aux_request_end && aux_request_good) request_end_cycle <= cycle;
    if (u_sideband.u_tx.start_reply && request_end_cycle >= 0) begin
      automatic longint from = (tx_free_cycle > request_end_cycle) ? tx_free_cycle : request_end_cycle;
      automatic int latency = int'(cycle - from);
      if (latency > reply_latency_worst) reply_latency_worst = latency;
      reply_latency_count++;
      if (debug) $display("%0d reply start, request end %0d, output free %0d", cycle, request_end_cycle, tx_free_cycle);
      check(latency <= 180, $sformatf("AUX reply started %0d cycles after its request", latency));
      request_end_cycle <= -1;
    end
  end

  // output idle interval, and the frame starts of the status interval test
  localparam int IDLE_LIMIT = 1799;

  int     idle_cycles = 0;
  int     idle_worst = 0;
  longint frame_end_cycle = -1;
  longint status_start_cycle = -1;
  longint reply_start_cycle = -1;
  longint reply_after_end = -1;

  always @(posedge clk) begin
    if (rst || u_sideband.u_tx.state != 3'd0) idle_cycles = 0;
    else begin
      idle_cycles++;
      if (idle_cycles > idle_worst) idle_worst = idle_cycles;
      if (idle_cycles == IDLE_LIMIT + 1) check(0, $sformatf("output idle for more than %0d cycles", IDLE_LIMIT));
    end
    if (u_sideband.frame_sent) frame_end_cycle <= cycle;
    if (u_sideband.u_tx.start_reply) begin
      reply_start_cycle <= cycle;
      reply_after_end <= frame_end_cycle;
    end else if (u_sideband.u_tx.start_status) status_start_cycle <= cycle;
  end

  always @(posedge clk) if (debug) begin
    if (aux_request_end) $display("%0d request end good=%0d toggle=%0d", cycle, aux_request_good, aux_request_toggle);
    if (aux_reply_valid && aux_reply_ready) $display("%0d reply byte %02h last=%0d", cycle, aux_reply_data, aux_reply_last);
    if (u_sideband.frame_sent) $display("%0d output frame sent", cycle);
    if (u_sideband.frame_good) $display("%0d input frame good", cycle);
    if (u_sideband.frame_bad) $display("%0d input frame bad", cycle);
    if (debug && (u_engine.down_header_error || u_engine.down_write_error)) $display("%0d down chunk error header=%0d write=%0d", cycle, u_engine.down_header_error, u_engine.down_write_error);
    if (u_engine.u_queue.accepted || u_engine.u_post.pop || u_engine.execute_done || u_engine.down_header || u_engine.down_chunk_end)
      $display("%0d queue count=%0d answered=%0d head=%0d accepted=%0d pop=%0d done=%0d header=%0d end=%0d good=%0d", cycle,
               u_engine.u_queue.count, u_engine.u_queue.answered, u_engine.u_queue.head, u_engine.u_queue.accepted,
               u_engine.u_post.pop, u_engine.execute_done, u_engine.down_header, u_engine.down_chunk_end, u_engine.down_chunk_good);
    if (box_debug && (u_engine.down_rep_set || u_engine.down_rep_cleared || u_engine.u_post.state != u_engine.u_post.P_IDLE && u_engine.u_post.state != u_engine.u_post.P_POSTED))
      $display("%0d post %s set=%0d cleared=%0d offset=%0d last=%0d", cycle, u_engine.u_post.state.name(), u_engine.down_rep_set,
               u_engine.down_rep_cleared, u_engine.u_post.chunk_offset, u_engine.u_post.last);
    if (box_debug && u_engine.box_write) $display("%0d box write up=%0d offset=%0d data=%02h", cycle, u_engine.box_up, u_engine.box_offset, u_engine.box_data);
    if (exec_debug && (!u_engine.u_execute.state[u_engine.u_execute.E_IDLE] || u_engine.u_execute.execute_done))
      $display("%0d execute %0d emit=%0d idx=%0d val=%02h slot=%0d", cycle, $clog2(u_engine.u_execute.state),
               u_engine.u_execute.emit, u_engine.u_execute.emit_index, u_engine.u_execute.emit_value, u_engine.u_execute.reply_slot);
  end

  // one AUX transaction, repeated with the same toggle until a reply arrives
  int aux_repeats = 0;

  task automatic aux_transaction(input logic [3:0] command, input logic [19:0] address,
                                 input int length, input bytes_t data, output bytes_t reply);
    /*verilator no_inline_task*/
    bytes_t payload;
    bit     answered = 0;
    payload.push_back({command, address[19:16]});
    payload.push_back(address[15:8]);
    payload.push_back(address[7:0]);
    if (length > 0) payload.push_back(8'(length - 1));
    foreach (data[i]) payload.push_back(data[i]);
    input_pair.get();
    while (!answered) begin
      longint deadline;
      aux_replies.delete();
      send_frame({2'b00, fe_toggle, fe_source, fe_training, 3'd1}, payload);
      deadline = cycle + 3600;
      while (aux_replies.size() == 0 && cycle < deadline) @(posedge clk);
      if (aux_replies.size() != 0) begin
        reply = aux_replies.pop_front();
        fe_toggle = !fe_toggle;
        answered = 1;
      end else aux_repeats++;
    end
    input_pair.put();
  endtask

  task automatic aux_write(input logic [19:0] address, input bytes_t data);
    /*verilator no_inline_task*/
    bytes_t reply;
    aux_transaction(4'h8, address, data.size(), data, reply);
    check(reply.size() == 1 && reply[0] == 8'h00, $sformatf("native write to 0x%05h not acknowledged", address));
  endtask

  task automatic aux_read(input logic [19:0] address, input int length, output bytes_t data);
    /*verilator no_inline_task*/
    bytes_t reply, none;
    aux_transaction(4'h9, address, length, none, reply);
    check(reply.size() == length + 1 && reply[0] == 8'h00,
          $sformatf("native read of %0d at 0x%05h gave %0d bytes", length, address, reply.size()));
    data = reply[1:reply.size() - 1];
  endtask

  function automatic byte unsigned read_byte(input bytes_t data, input int index);
    return (index < data.size()) ? data[index] : 8'hEE;
  endfunction

  task automatic aux_read_byte(input logic [19:0] address, output byte unsigned value);
    /*verilator no_inline_task*/
    bytes_t data;
    aux_read(address, 1, data);
    value = read_byte(data, 0);
  endtask

  task automatic aux_write_byte(input logic [19:0] address, input byte unsigned value);
    /*verilator no_inline_task*/
    bytes_t data;
    data.push_back(value);
    aux_write(address, data);
  endtask

  // DPCD through the register bus
  task automatic dpcd_reg_write(input logic [19:0] address, input byte unsigned value);
    /*verilator no_inline_task*/
    reg_write32(16'h063C, 32'(address));
    reg_write32(16'h0640, 32'(value));
  endtask

  task automatic dpcd_reg_read(input logic [19:0] address, output byte unsigned value);
    /*verilator no_inline_task*/
    logic [31:0] rdata;
    reg_write32(16'h063C, 32'(address));
    reg_read32(16'h0640, rdata);
    value = rdata[7:0];
  endtask

  // topology memory
  task automatic topology_write_bytes(input int address, input bytes_t data);
    /*verilator no_inline_task*/
    logic [31:0] word;
    int first = address & ~3;
    int last = (address + data.size() + 3) & ~3;
    for (int w = first; w < last; w += 4) begin
      logic [31:0] old;
      reg_write32(16'h0634, 32'(w));
      reg_read32(16'h0638, old);
      word = old;
      for (int k = 0; k < 4; k++)
        if (w + k >= address && w + k < address + data.size()) word[8*k +: 8] = data[w + k - address];
      reg_write32(16'h0634, 32'(w));
      reg_write32(16'h0638, word);
    end
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    latched_valid = 1'b0;
  endtask

  `include "msg_engine_tests.svh"
  `include "msg_engine_messages.svh"
  `include "msg_engine_audit.svh"

  initial begin
    if (!$value$plusargs("test=%s", only)) only = "";
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (50) @(negedge clk);
    run_tests();
    run_message_tests();
    run_audit_tests();
    check(reply_latency_count > 0, "AUX reply start measured");
    $display("msg_engine_tb: %0d checks, %0d failures, worst AUX reply start %0d cycles over %0d replies, worst register answer %0d cycles, longest idle output %0d cycles",
             checks, failures, reply_latency_worst, reply_latency_count, reg_worst, idle_worst);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #500ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
