  import "DPI-C" function void tb_src_create(input real half_cell_ps, input real decode_us, input real forward_us);
  import "DPI-C" function void tb_src_set_decode(input real decode_us);
  import "DPI-C" function int  tb_src_half_cell(input longint time_ps);
  import "DPI-C" function int  tb_src_sample(input int level, input longint time_ps);
  import "DPI-C" function void tb_src_drop_next_change(input int count);
  import "DPI-C" function void tb_src_drop_next_output(input int count);
  import "DPI-C" function longint tb_src_outputs();
  import "DPI-C" function void tb_src_output(input longint index, output longint start_ps, output longint end_ps,
                                             output int fields);
  import "DPI-C" function longint tb_src_pulses();
  import "DPI-C" function longint tb_src_pulse_time(input longint index);
  import "DPI-C" function int  tb_src_fe_irq_count();
  import "DPI-C" function longint tb_src_repeats();
  import "DPI-C" function longint tb_src_stale_replies();
  import "DPI-C" function int  tb_src_busy();
  import "DPI-C" function void tb_src_data_clear();
  import "DPI-C" function void tb_src_data_push(input int value);
  import "DPI-C" function int  tb_src_aux(input int command, input int address, input int length, input int decode,
                                          input int drop_replies, input longint now_ps);
  import "DPI-C" function void tb_src_aux_drop(input int id, input int count);
  import "DPI-C" function int  tb_src_aux_done(input int id, input longint now_ps);
  import "DPI-C" function int  tb_src_aux_reply(input int id);
  import "DPI-C" function int  tb_src_reply_byte(input int id, input int index);
  import "DPI-C" function longint tb_src_aux_time(input int id, input int which);
  import "DPI-C" function int  tb_src_request(input int lct, input int rad, input int broadcast, input int path,
                                              input int seqno, input int spoil, input int write_size,
                                              input longint now_ps, output int last);
  import "DPI-C" function void tb_src_chunk_clear();
  import "DPI-C" function void tb_src_chunk_append(input int id);
  import "DPI-C" function int  tb_src_chunk_length();
  import "DPI-C" function int  tb_src_chunk_take(output int rad);
  import "DPI-C" function void tb_src_message_clear();
  import "DPI-C" function void tb_src_message_stash();
  import "DPI-C" function void tb_src_message_unstash();
  import "DPI-C" function int  tb_src_message_size();
  import "DPI-C" function int  tb_src_message_byte(input int index);
  import "DPI-C" function int  tb_src_compare(input string what, input int flip);
  import "DPI-C" function int  tb_src_expected_size();
  import "DPI-C" function void tb_topo_clear(input int seed);
  import "DPI-C" function void tb_topo_node(input int n, input int kind, input int ports, input int edid, input int pbn,
                                            input int sdp, input int parent, input int parent_port, input int plugged);
  import "DPI-C" function void tb_topo_plug(input int n, input int plugged);
  import "DPI-C" function int  tb_topo_description_size();
  import "DPI-C" function int  tb_topo_description_word(input int index);
  import "DPI-C" function int  tb_topo_memory_word(input int index);
  import "DPI-C" function int  tb_topo_route(input int n, output int rad);
  import "DPI-C" function int  tb_topo_child(input int branch, input int port);
  import "DPI-C" function int  tb_topo_kind(input int n);
  import "DPI-C" function int  tb_topo_ports(input int n);
  import "DPI-C" function int  tb_topo_edid(input int n);
  import "DPI-C" function int  tb_topo_dpcd(input int n, input int address);
  import "DPI-C" function int  tb_topo_pbn(input int n);
  import "DPI-C" function void tb_expect_link_address(input int branch);
  import "DPI-C" function void tb_expect_dpcd_read(input int branch, input int port, input int address, input int count);
  import "DPI-C" function void tb_expect_i2c_read(input int branch, input int port, input int offset, input int count);
  import "DPI-C" function void tb_expect_enum_path(input int branch, input int port);
  import "DPI-C" function int  tb_expect_allocate(input int branch, input int port, input int id, input int pbn);
  import "DPI-C" function void tb_expect_query_payload(input int port, input int id);
  import "DPI-C" function void tb_expect_clear_payloads();
  import "DPI-C" function void tb_expect_port_reply(input int id, input int port, input int high);
  import "DPI-C" function void tb_expect_nak(input int id, input int branch, input int reason);
  import "DPI-C" function void tb_expect_bytes_clear();
  import "DPI-C" function void tb_expect_byte(input int value);
  import "DPI-C" function void tb_expect_guid(input int n);
  import "DPI-C" function int  tb_src_up_reply(input int id, input int seqno, input longint now_ps);
  import "DPI-C" function int  tb_src_up_reply_size();
  import "DPI-C" function int  tb_src_up_reply_byte(input int index);
  import "DPI-C" function int  tb_src_self_check();
  import "DPI-C" function int  tb_src_up_chunk(input int from, input int seqno);
  import "DPI-C" function int  tb_src_up_chunk_byte(input int index);
  import "DPI-C" function void tb_src_expect_up_chunk();
  import "DPI-C" function int  tb_src_body_size();

  // message engine and control core registers
  localparam int MSG_STATUS = 16'h0600, MSG_DOWN_REQUESTS = 16'h0604, MSG_DOWN_REPLIES = 16'h0608, MSG_NAKS = 16'h060C;
  localparam int MSG_HEADER_ERRORS = 16'h0610, MSG_BODY_ERRORS = 16'h0614, MSG_PROTOCOL_ERRORS = 16'h0618;
  localparam int REPLY_TIME = 16'h061C, REPLY_TIME_MAX = 16'h0620, UP_CONTROL = 16'h0624, UP_STATUS = 16'h0628;
  localparam int UP_ADDRESS = 16'h062C, UP_DATA = 16'h0630, TOPOLOGY_ADDRESS = 16'h0634, TOPOLOGY_DATA = 16'h0638;
  localparam int AUX_REQUESTS = 16'h0644;
  localparam int CPU_CONTROL = 16'h0900, CPU_STATUS = 16'h0904, CPU_PC = 16'h0908, CPU_FIRMWARE = 16'h090C;
  localparam int MAILBOX_COMMAND = 16'h0910;
  localparam int MAILBOX_ARGUMENT = 16'h0914, MAILBOX_RESULT = 16'h0918, MAILBOX_STATUS = 16'h091C;
  localparam int CPU_MEMORY_ADDRESS = 16'h0920, CPU_MEMORY_DATA = 16'h0924, CPU_BUS_ERRORS = 16'h0928;

  // DPCD
  localparam int DPCD_MSTM_CTRL = 'h00111, DPCD_SINK_COUNT = 'h00200, DPCD_UPDATE_STATUS = 'h002C0;
  localparam int DPCD_DOWN_REQ = 'h01000, DPCD_UP_REP = 'h01200, DPCD_DOWN_REP = 'h01400, DPCD_UP_REQ = 'h01600;
  localparam int DPCD_ESI0 = 'h02003;
  localparam int AUX_WRITE = 8, AUX_READ = 9;

  // request IDs
  localparam int LINK_ADDRESS = 'h01, ENUM_PATH_RESOURCES = 'h10, ALLOCATE_PAYLOAD = 'h11, QUERY_PAYLOAD = 'h12;
  localparam int CLEAR_PAYLOAD_ID_TABLE = 'h14, REMOTE_DPCD_READ = 'h20, REMOTE_DPCD_WRITE = 'h21;
  localparam int REMOTE_I2C_READ = 'h22, REMOTE_I2C_WRITE = 'h23, POWER_UP_PHY = 'h24, POWER_DOWN_PHY = 'h25;

  // the manual's figures in us
  localparam real REPLY_REQUIRED_US = 200.0;
  localparam real IRQ_WORST_US = 95.95;
  localparam real ENGINE_WORST_US = 3000.0 / 90.0;
  localparam real IRQ_PULSE_US = 750.0;

  // source on the sideband pairs
  bit   source_on = 0;
  logic source_level = 1'b0;
  real  fe_decode_us = 20.0;
  int   irq_pulses_served = 0;
  bit   irq_source = 0;
  bit   source_wait_pulse_end = 1;

  // first and last edge of every output frame at the pin
  longint out_frame_edges [$];
  longint out_frame_last_edges [$];
  longint out_last_edge = -1;

  always @(sb_out_p) begin
    if (source_on) begin
      if (out_last_edge < 0 || $time - out_last_edge > longint'(3.0 * sb_half_ps)) begin
        out_frame_edges.push_back($time);
        out_frame_last_edges.push_back($time);
      end else
        out_frame_last_edges[out_frame_last_edges.size() - 1] = $time;
      out_last_edge = $time;
    end
  end

  initial begin : source_sender
    real next_cell;
    wait (source_on);
    force sb_in_p = source_level;
    next_cell = $realtime;
    forever begin
      next_cell = next_cell + sb_half_ps / (1.0 + fe_ppm * 1.0e-6);
      wait_until(next_cell);
      source_level = tb_src_half_cell(longint'($realtime)) != 0;
    end
  end

  initial begin : source_sampler
    real next_sample;
    int  header;
    wait (source_on);
    next_sample = $realtime;
    forever begin
      next_sample = next_sample + sb_half_ps / 4.0 / (1.0 + fe_ppm * 1.0e-6);
      wait_until(next_sample);
      header = tb_src_sample(int'(sb_out_p), longint'($realtime));
    end
  end

  // the source takes the input pair from the front end's own status frames
  task automatic source_start();
    /*verilator no_inline_task*/
    void'($value$plusargs("fe_decode_us=%f", fe_decode_us));
    tb_src_create(sb_half_ps, fe_decode_us, 0.0);
    source_on = 1;
  endtask

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  // an output frame lasts 16 half cells of the image's clock per byte
  function automatic real image_half_ps();
    return sb_half_ps / (1.0 + osc_ppm * 1.0e-6);
  endfunction

  // end of the output frame at the pin from its last edge: a last bit of 1
  // falls at the end of its cell, a last bit of 0 falls half a cell earlier
  function automatic longint output_pin_end(input longint start_ps, input int fields);
    foreach (out_frame_edges[i])
      if (out_frame_edges[i] >= start_ps - 60000 && out_frame_edges[i] <= start_ps + 120000)
        return out_frame_last_edges[i] + (fields[31] ? 0 : longint'(image_half_ps()));
    return -1;
  endfunction

  // pin time of the first edge of the output frame that the front end decoded
  // from start_ps, so frame times are exact rather than sampled
  function automatic longint output_pin_start(input longint start_ps);
    longint best = -1;
    foreach (out_frame_edges[i])
      if (out_frame_edges[i] >= start_ps - 60000 && out_frame_edges[i] <= start_ps + 120000) begin
        best = out_frame_edges[i];
        break;
      end
    return best < 0 ? start_ps : best - longint'(image_half_ps());
  endfunction

  // AUX transactions of the source
  task automatic aux_start(input int command, input int address, input int length, input byte unsigned data[$],
                           input bit decode, input int drops, output int id);
    /*verilator no_inline_task*/
    tb_src_data_clear();
    foreach (data[i]) tb_src_data_push(data[i]);
    id = tb_src_aux(command, address, length, decode, drops, now_ps());
  endtask

  task automatic aux_wait(input int id, input real limit_us, output bit ok);
    /*verilator no_inline_task*/
    real start = now_us();
    ok = 0;
    while (!tb_src_aux_done(id, now_ps())) begin
      if (now_us() - start > limit_us) begin
        error($sformatf("source: no AUX reply to transaction %0d within %0.0f us", id, limit_us));
        return;
      end
      #(100000);
    end
    ok = 1;
    if ((tb_src_aux_reply(id) & 32'h33) != 0)
      error($sformatf("source: AUX transaction %0d answered %02h, not ACK", id, tb_src_aux_reply(id) & 32'hFF));
  endtask

  task automatic aux_write(input int address, input byte unsigned data[$], output bit ok);
    /*verilator no_inline_task*/
    int id;
    aux_start(AUX_WRITE, address, data.size(), data, 1, 0, id);
    aux_wait(id, 400.0, ok);
  endtask

  task automatic aux_read(input int address, input int length, input bit decode, output byte unsigned data[$],
                          output bit ok, output int id);
    /*verilator no_inline_task*/
    byte unsigned none[$];
    int size;
    aux_start(AUX_READ, address, length, none, decode, 0, id);
    aux_wait(id, 400.0, ok);
    data.delete();
    if (!ok) return;
    size = (tb_src_aux_reply(id) >> 8) & 255;
    for (int i = 0; i < size; i++) data.push_back(tb_src_reply_byte(id, i));
    if (size != length) begin
      error($sformatf("source: AUX read of %0d bytes at %05h returned %0d", length, address, size));
      ok = 0;
    end
  endtask

  task automatic dpcd_byte(input int address, output int value);
    /*verilator no_inline_task*/
    byte unsigned data[$];
    bit ok;
    int id;
    aux_read(address, 1, 1, data, ok, id);
    value = ok ? data[0] : -1;
  endtask

  // service vector: polled with reads that skip the front end's decoding, so
  // that the poll is as fine as the sideband allows; returns a time by which
  // the bit was set (the poll that saw it, or the pulse)
  task automatic wait_service_bit(input int bit_index, input real limit_us, output longint before_ps, output bit ok);
    /*verilator no_inline_task*/
    byte unsigned data[$];
    int id;
    real start = now_us();
    before_ps = -1;
    ok = 0;
    if (irq_source) begin
      // an interrupt-driven source looks only when HPD rises at the end of a pulse
      while (1) begin
        while (tb_src_pulses() <= irq_pulses_served) begin
          if (now_us() - start > limit_us) begin
            error($sformatf("source: no IRQ_HPD pulse within %0.0f us", limit_us));
            return;
          end
          #(100000);
        end
        irq_pulses_served = tb_src_pulses();
        if (source_wait_pulse_end) wait_until(real'(tb_src_pulse_time(irq_pulses_served - 1)) + IRQ_PULSE_US * 1.0e6);
        aux_read(DPCD_ESI0, 1, 0, data, ok, id);
        if (!ok) return;
        if (data[0][bit_index]) break;
      end
      before_ps = tb_src_pulse_time(irq_pulses_served - 1);
      return;
    end
    while (1) begin
      aux_read(DPCD_ESI0, 1, 0, data, ok, id);
      if (!ok) return;
      if (data[0][bit_index]) begin
        before_ps = tb_src_aux_time(id, 5);
        return;
      end
      if (now_us() - start > limit_us) begin
        error($sformatf("source: service vector bit %0d not set within %0.0f us", bit_index, limit_us));
        ok = 0;
        return;
      end
    end
  endtask

  // one chunk from DOWN_REP or UP_REQ, in reads of 16 bytes
  task automatic read_chunk(input int box, output int flags, output int rad, output bit ok);
    /*verilator no_inline_task*/
    byte unsigned data[$];
    int id, length, have;
    tb_src_chunk_clear();
    aux_read(box, 16, 1, data, ok, id);
    flags = 0;
    rad = 0;
    if (!ok) return;
    tb_src_chunk_append(id);
    length = tb_src_chunk_length();
    have = 16;
    if (length < 0 || length > 48) begin
      error($sformatf("source: chunk in %05h has length %0d", box, length));
      ok = 0;
      return;
    end
    while (have < length) begin
      aux_read(box + have, (length - have) > 16 ? 16 : length - have, 1, data, ok, id);
      if (!ok) return;
      tb_src_chunk_append(id);
      have += 16;
    end
    flags = tb_src_chunk_take(rad);
    if ((flags & 3) != 3) begin
      error($sformatf("source: chunk in %05h fails its %0s CRC", box, (flags & 1) ? "body" : "header"));
      ok = 0;
    end
  endtask

  typedef struct {
    int     target;
    int     lct;
    int     rad;
    int     seqno;
    int     path;
    int     first_id;
    int     last_id;
    string  what;
  } request_t;

  task automatic send_request(input int target, input byte unsigned body[$], input int seqno, input int path,
                              input int spoil, input int write_size, input string what, output request_t request);
    /*verilator no_inline_task*/
    int last;
    request.target = target;
    request.lct = tb_topo_route(target, request.rad);
    request.seqno = seqno;
    request.path = path;
    request.what = what;
    tb_src_data_clear();
    foreach (body[i]) tb_src_data_push(body[i]);
    request.first_id = tb_src_request(request.lct, request.rad, 0, path, seqno, spoil, write_size, now_ps(), last);
    request.last_id = last;
  endtask

  // every write of the request answered with ACK
  task automatic request_written(input request_t request, output bit ok);
    /*verilator no_inline_task*/
    ok = 1;
    for (int id = request.first_id; id <= request.last_id && ok; id++) aux_wait(id, 600.0, ok);
  endtask

  // reply timing of one chunk: a time by which it started and the reference
  // it is measured from, in ps
  typedef struct {
    longint from_ps;
    longint before_ps;
  } ready_t;

  // the reply of one request, chunk by chunk; each chunk's header must carry
  // the request's LCT, RAD, path bit and seqno, with LCR and broadcast 0
  longint last_clear_ps = -1;

  // one reply chunk: wait for the flag, read, check the header against the
  // request, clear (the clear's reply dropped `drops` times)
  task automatic take_chunk(input request_t request, input int index, input longint from_ps, input real limit_us,
                            input int drops, output ready_t timing, output int flags, output bit ok);
    /*verilator no_inline_task*/
    int rad, id;
    longint before_ps;
    byte unsigned clear[$] = '{8'h10};
    timing = '{from_ps, -1};
    flags = 0;
    wait_service_bit(4, limit_us, before_ps, ok);
    if (!ok) return;
    timing = '{from_ps, before_ps};
    read_chunk(DPCD_DOWN_REP, flags, rad, ok);
    if (!ok) return;
    if (((flags >> 8) & 15) != request.lct || rad != request.rad || ((flags >> 12) & 15) != 0 || flags[5] ||
        flags[6] != request.path[0] || flags[4] != request.seqno[0] || flags[2] != (index == 0))
      error($sformatf("%0s: reply chunk %0d header LCT %0d LCR %0d RAD %0h broadcast %0d path %0d seqno %0d SOMT %0d, request LCT %0d RAD %0h path %0d seqno %0d",
                      request.what, index, (flags >> 8) & 15, (flags >> 12) & 15, rad, flags[5], flags[6], flags[4],
                      flags[2], request.lct, request.rad, request.path, request.seqno));
    aux_start(AUX_WRITE, DPCD_ESI0, 1, clear, 1, drops, id);
    aux_wait(id, 400.0, ok);
    last_clear_ps = tb_src_aux_time(id, 0);
  endtask

  // the reply of one request, chunk by chunk, timed from from_ps
  task automatic read_reply(input request_t request, input longint from_ps, input real limit_us, output ready_t first,
                            output bit ok);
    /*verilator no_inline_task*/
    int flags, chunks = 0;
    ready_t timing;
    tb_src_message_clear();
    first = '{from_ps, -1};
    do begin
      take_chunk(request, chunks, chunks == 0 ? from_ps : last_clear_ps, limit_us, 0, timing, flags, ok);
      if (!ok) return;
      if (chunks == 0) first = timing;
      chunks++;
    end while (!flags[3] && chunks < 12);
    if (!flags[3]) error($sformatf("%0s: no EOMT in %0d chunks", request.what, chunks));
  endtask

  task automatic check_reply(input string what);
    /*verilator no_inline_task*/
    int flip = (inject == "flip_expected") ? 1 : 0;
    if (tb_src_expected_size() == 0) error($sformatf("%0s: nothing expected", what));
    if (tb_src_compare(what, flip) != 0) error($sformatf("%0s: reply differs from the topology", what));
  endtask

  // request, reply and its check against the expected body set before
  task automatic transact(input int target, input byte unsigned body[$], input int seqno, input int path,
                          input string what, output ready_t timing);
    /*verilator no_inline_task*/
    request_t request;
    bit ok;
    send_request(target, body, seqno, path, 0, 16, what, request);
    request_written(request, ok);
    if (!ok) return;
    read_reply(request, tb_src_aux_time(request.last_id, 0), 2000.0, timing, ok);
    if (ok) check_reply(what);
  endtask

  // topology of the tests: three levels of branches under node 0, sinks on
  // every level, one sink left unplugged for the up requests
  localparam int PBN_ROOT = 2560;

  task automatic build_topology();
    /*verilator no_inline_task*/
    tb_topo_clear(seed);
    tb_topo_node(0, 2, 4, 8'hFF, PBN_ROOT, 8'h00, 8'hFF, 0, 1);
    tb_topo_node(1, 2, 3, 8'hFF, 2560, 8'h00, 0, 1, 1);
    tb_topo_node(2, 3, 0, 0, 1280, 8'h11, 0, 2, 1);
    tb_topo_node(3, 2, 4, 8'hFF, 2400, 8'h00, 1, 1, 1);
    tb_topo_node(4, 3, 0, 1, 1200, 8'h11, 1, 2, 1);
    tb_topo_node(5, 3, 0, 2, 900, 8'h21, 3, 1, 1);
    tb_topo_node(6, 3, 0, 3, 600, 8'h11, 3, 2, 0);
    tb_topo_node(7, 3, 0, 4, 1000, 8'h11, 0, 3, 1);
  endtask

  // the description through the control core's mailbox, or the node records
  // straight into the topology memory; returns the path taken
  string topology_path = "mailbox";

  // time of the last command from before its ring write leaves the host to
  // the response of the poll that shows done, -1 if it never finished
  real mailbox_done_us = -1.0;

  task automatic mailbox_command(input int command, input int argument, input real limit_us, output int result);
    /*verilator no_inline_task*/
    int unsigned data;
    real waited, start;
    result = -1;
    mailbox_done_us = -1.0;
    write_reg(MAILBOX_COMMAND, command);
    write_reg(MAILBOX_ARGUMENT, argument);
    start = now_us();
    write_reg(MAILBOX_STATUS, 32'h1);
    wait_register(MAILBOX_STATUS, 32'h3, 32'h2, limit_us, waited);
    if (waited < 0.0) return;
    mailbox_done_us = now_us() - start;
    read_reg(MAILBOX_RESULT, data);
    result = data;
  endtask

  // a program of the test's own in place of the firmware, until it reaches
  // its last word, which must jump to itself; the firmware is then put back
  // and started again
  task automatic core_program_run(input int unsigned code[$], input real limit_us, output bit ok);
    /*verilator no_inline_task*/
    access_t list[$];
    int unsigned saved[$];
    int unsigned pc;
    real start;
    ok = 0;
    write_reg(CPU_CONTROL, 0);
    list = '{wr(CPU_MEMORY_ADDRESS, 0)};
    foreach (code[i]) list.push_back(rd(CPU_MEMORY_DATA));
    batch(list, saved);
    if (saved.size() != code.size() + 1) return;
    void'(saved.pop_front());
    list = '{wr(CPU_MEMORY_ADDRESS, 0)};
    foreach (code[i]) list.push_back(wr(CPU_MEMORY_DATA, code[i]));
    batch_writes(list);

    // the host keeps off the register bus while the program runs
    start = now_us();
    write_reg(CPU_CONTROL, 1);
    pc = 0;
    while (pc != 4 * (code.size() - 1) && now_us() - start < limit_us) begin
      #(5000000);
      read_reg(CPU_PC, pc);
    end
    if (pc != 4 * (code.size() - 1))
      error($sformatf("the control core's program did not reach its end within %0.0f us (CPU_PC %05h)", limit_us, pc));
    else ok = 1;

    write_reg(CPU_CONTROL, 0);
    list = '{wr(CPU_MEMORY_ADDRESS, 0)};
    foreach (saved[i]) list.push_back(wr(CPU_MEMORY_DATA, saved[i]));
    list.push_back(wr(CPU_CONTROL, 1));
    batch_writes(list);
  endtask

  // the instruction-set self-test of the unit bench, loaded through
  // CPU_MEMORY_DATA in place of the firmware, with the page's refusals and
  // the core's reads of its own registers
  localparam int ISA_TEST_LAST = 161;

  task automatic test_control_core_isa();
    /*verilator no_inline_task*/
    logic [31:0] instructions [4096];
    logic [31:0] data [8192];
    int unsigned value, errors, expected[$], words[$];
    int unsigned page_reads[$];
    access_t list[$];
    int status, last;
    real waited, start;

    #(20000000);
    wait_register(CLOCK_STATUS, 32'h7, 32'h7, 200.0, waited);
    wait_register(CPU_FIRMWARE, 32'h100, 32'h100, 2000.0, waited);

    // mailbox writes while SNAPSHOT runs, and an address of no register
    write_reg(MAILBOX_COMMAND, 4);
    write_reg(MAILBOX_ARGUMENT, 0);
    write_reg(MAILBOX_STATUS, 1);
    reg_write(MAILBOX_COMMAND, 5, status);
    if (status != 1) error($sformatf("MAILBOX_COMMAND written while busy answered status %0d", status));
    reg_write(MAILBOX_ARGUMENT, 7, status);
    if (status != 1) error($sformatf("MAILBOX_ARGUMENT written while busy answered status %0d", status));
    reg_write(MAILBOX_STATUS, 1, status);
    if (status != 1) error($sformatf("a ring while busy answered status %0d", status));
    reg_read(16'h092C, value, status);
    if (status != 1) error($sformatf("register 092C of no register answered status %0d", status));
    wait_register(MAILBOX_STATUS, 32'h3, 32'h2, 2000.0, waited);
    read_reg(MAILBOX_COMMAND, value);
    if (value != 4) error($sformatf("MAILBOX_COMMAND reads %0d after a refused write", value));
    read_reg(MAILBOX_ARGUMENT, value);
    if (value != 0) error($sformatf("MAILBOX_ARGUMENT reads %0d after a refused write", value));

    // the instruction memory is the core's while it runs
    write_reg(CPU_MEMORY_ADDRESS, 0);
    reg_write(CPU_MEMORY_DATA, 32'h00000013, status);
    if (status != 1) error($sformatf("an instruction write while the core runs answered status %0d", status));

    // self-test image
    $readmemh("build/firmware/isa_test_instruction.hex", instructions);
    $readmemh("build/firmware/isa_test_data.hex", data);
    if (inject == "isa_data") data[0] ^= 32'h1;
    last = 0;
    foreach (instructions[i]) if (instructions[i] != 0) last = i;
    if (last == 0) error("build/firmware/isa_test_instruction.hex is empty");
    write_reg(CPU_CONTROL, 0);
    read_reg(CPU_STATUS, value);
    if (value[0]) error("CPU_STATUS reads running after CPU_CONTROL 0");
    list = '{wr(CPU_MEMORY_ADDRESS, 0)};
    for (int i = 0; i <= last; i++) list.push_back(wr(CPU_MEMORY_DATA, instructions[i]));
    list.push_back(wr(CPU_MEMORY_ADDRESS, 32'h10000));
    for (int i = 0; i < 64; i++) list.push_back(wr(CPU_MEMORY_DATA, data[i]));
    batch_writes(list);
    list = '{wr(CPU_MEMORY_ADDRESS, 4 * last - 12)};
    for (int i = last - 3; i <= last; i++) list.push_back(rd(CPU_MEMORY_DATA));
    batch(list, words);
    for (int i = 1; i < words.size(); i++)
      if (words[i] != instructions[last - 4 + i])
        error($sformatf("instruction word %0d reads %08h, written %08h", last - 4 + i, words[i], instructions[last - 4 + i]));

    // outside both memories
    write_reg(CPU_MEMORY_ADDRESS, 32'h18000);
    reg_read(CPU_MEMORY_DATA, value, status);
    if (status != 1) error($sformatf("CPU_MEMORY_DATA at 18000 answered status %0d", status));

    read_reg(CPU_BUS_ERRORS, errors);
    start = now_us();
    write_reg(CPU_CONTROL, 1);
    do begin
      #(2000000);
      read_reg(CPU_FIRMWARE, value);
    end while (value[31:16] != 16'h600D && value[31:16] != 16'hBAD0 && now_us() - start < 2000.0);
    $display("control_core_isa: status %08h %0.1f us after the start", value, now_us() - start);
    if (value != (32'h600D0000 | ISA_TEST_LAST))
      error($sformatf("self-test status %08h, expected %08h (BAD0nnnn fails at test nnnn)", value,
                      32'h600D0000 | ISA_TEST_LAST));
    read_reg(CPU_BUS_ERRORS, value);
    if (value - errors != 2) error($sformatf("CPU_BUS_ERRORS rose by %0d in the self-test, expected 2", value - errors));

    // the core reads its page: timer compare, FIRMWARE_STATUS, LOCAL_COMMAND,
    // LOCAL_RESULT, MAILBOX_CONTROL with a ring pending, and a word of no
    // register, then stores them at the data base and jumps to itself
    page_reads = '{32'h00020537, 32'h000105B7, 32'h12300093, 32'h00152023, 32'h45600113, 32'h00252223,
                   32'h00052183, 32'h00452203, 32'h00C52283, 32'h01052303, 32'h01852383, 32'h01C52403,
                   32'h02C52483, 32'h0035A023, 32'h0045A223, 32'h0055A423, 32'h0065A623, 32'h0075A823,
                   32'h0085AA23, 32'h0095AC23, 32'h0000006F};
    write_reg(CPU_CONTROL, 0);
    list = '{wr(CPU_MEMORY_ADDRESS, 0)};
    foreach (page_reads[i]) list.push_back(wr(CPU_MEMORY_DATA, page_reads[i]));
    list.push_back(wr(MAILBOX_COMMAND, 32'h5A));
    list.push_back(wr(MAILBOX_STATUS, 1));
    list.push_back(wr(CPU_CONTROL, 1));
    batch_writes(list);
    wait_register(CPU_PC, 32'hFFFFFFFF, 4 * (page_reads.size() - 1), 200.0, waited);
    write_reg(CPU_CONTROL, 0);
    list = '{wr(CPU_MEMORY_ADDRESS, 32'h10000)};
    repeat (7) list.push_back(rd(CPU_MEMORY_DATA));
    batch(list, words);
    expected = '{32'h123, 32'h456, 32'h600D0000 | ISA_TEST_LAST, 32'h5A, 32'h43, 32'h3, 32'h0};
    foreach (expected[i])
      if (i + 1 >= words.size() || words[i + 1] != expected[i])
        error($sformatf("core read %0d of its page stored %08h, expected %08h", i, i + 1 < words.size() ? words[i + 1] : 0,
                        expected[i]));
    $display("control_core_isa: %0d page reads of the core as expected", expected.size());
  endtask

  // DPCD registers of the message engine that no message test reaches, read
  // and written by the host through DPCD_ADDRESS and DPCD_DATA, and the engine
  // page's own registers
  task automatic test_dpcd_registers();
    /*verilator no_inline_task*/
    int unsigned fixed_address[$] = '{'h00000, 'h00001, 'h00002, 'h00003, 'h00005, 'h00021, 'h00205};
    int unsigned fixed_value[$]   = '{'h12, 'h0A, 'h84, 'h01, 'h01, 'h01, 'h01};
    int unsigned guid[$], bytes[$], words[$], value;
    access_t list[$];
    int status;
    real waited;

    if (inject == "flip_expected") fixed_value[0] ^= 1;
    #(20000000);
    wait_register(CLOCK_STATUS, 32'h7, 32'h7, 200.0, waited);
    wait_register(CPU_FIRMWARE, 32'h100, 32'h100, 2000.0, waited);

    // fixed capabilities
    foreach (fixed_address[i]) begin
      dpcd_read(fixed_address[i], 1, bytes);
      if (bytes.size() != 1 || bytes[0] != fixed_value[i])
        error($sformatf("DPCD %05h reads %02h, expected %02h", fixed_address[i], bytes.size() ? bytes[0] : 0,
                        fixed_value[i]));
    end

    // GUID: node 0's record bytes 4 to 19, both ways
    for (int i = 0; i < 16; i++) guid.push_back((37 * i + 11) & 255);
    list = '{wr(TOPOLOGY_ADDRESS, 4)};
    for (int i = 0; i < 16; i += 4) list.push_back(wr(TOPOLOGY_DATA, {8'(guid[i + 3]), 8'(guid[i + 2]), 8'(guid[i + 1]), 8'(guid[i])}));
    batch_writes(list);
    dpcd_read('h00030, 16, bytes);
    foreach (guid[i])
      if (i >= bytes.size() || bytes[i] != guid[i])
        error($sformatf("DPCD %05h reads %02h, node 0 GUID byte %0d is %02h", 'h30 + i, i < bytes.size() ? bytes[i] : 0,
                        i, guid[i]));
    list = '{wr(DPCD_ADDRESS, 'h00030)};
    for (int i = 0; i < 16; i++) list.push_back(wr(DPCD_DATA, guid[i] ^ 8'hA5));
    list.push_back(wr(TOPOLOGY_ADDRESS, 4));
    repeat (4) list.push_back(rd(TOPOLOGY_DATA));
    batch(list, words);
    for (int i = 0; i < 16; i++)
      if (words.size() != 22 || ((words[18 + i / 4] >> (8 * (i % 4))) & 255) != (guid[i] ^ 8'hA5))
        error($sformatf("node 0 GUID byte %0d after a DPCD write of %02h reads %02h", i, guid[i] ^ 8'hA5,
                        words.size() == 22 ? (words[18 + i / 4] >> (8 * (i % 4))) & 255 : 0));

    // link configuration is stored
    list = '{wr(DPCD_ADDRESS, 'h00100)};
    for (int i = 0; i < 8; i++) list.push_back(wr(DPCD_DATA, 8'h31 + 8'(19 * i)));
    batch_writes(list);
    dpcd_read('h00100, 8, bytes);
    for (int i = 0; i < 8; i++)
      if (i >= bytes.size() || bytes[i] != 8'h31 + 8'(19 * i))
        error($sformatf("link configuration byte %0d reads %02h after a write of %02h", i, i < bytes.size() ? bytes[i] : 0,
                        8'h31 + 8'(19 * i)));

    // PAYLOAD_TABLE_UPDATE_STATUS writes that clear nothing or ACT handled alone
    batch_writes('{wr(DPCD_ADDRESS, PAYLOAD_TABLE_UPDATE_STATUS), wr(DPCD_DATA, 0),
                   wr(DPCD_ADDRESS, PAYLOAD_TABLE_UPDATE_STATUS), wr(DPCD_DATA, 2)});
    dpcd_read(PAYLOAD_TABLE_UPDATE_STATUS, 1, bytes);
    if (bytes.size() != 1 || bytes[0] != 0) error("PAYLOAD_TABLE_UPDATE_STATUS is not 0 after reset and clears");

    // engine page: address read-back, REPLY_TIME_MAX clear and an offset of no register
    batch_writes('{wr(UP_ADDRESS, 'h24), wr(TOPOLOGY_ADDRESS, 'h0ABC), wr(REPLY_TIME_MAX, 0)});
    batch('{rd(UP_ADDRESS), rd(TOPOLOGY_ADDRESS), rd(REPLY_TIME_MAX)}, words);
    if (words.size() != 3 || words[0] != 'h24 || words[1] != 'h0ABC || words[2] != 0)
      error($sformatf("UP_ADDRESS, TOPOLOGY_ADDRESS and REPLY_TIME_MAX read %p", words));
    reg_read(16'h064C, value, status);
    if (status != 1) error($sformatf("register 064C of no register answered status %0d", status));
    reg_read(16'h0214, value, status);
    if (status != 1) error($sformatf("register 0214 of no register answered status %0d", status));

    // a post of no bytes is refused
    batch('{wr(UP_CONTROL, 1), rd(UP_STATUS)}, words);
    if (words.size() != 2 || words[1][3:0] != 4'b1000)
      error($sformatf("UP_STATUS reads %0h after a post of no bytes, expected refused alone", words.size() == 2 ? words[1] : 0));
    $display("dpcd_registers: %0d fixed bytes, 16 GUID bytes both ways, 8 link configuration bytes and a refused post as expected",
             fixed_address.size());
  endtask

  task automatic load_topology(output bit ok);
    /*verilator no_inline_task*/
    access_t list[$];
    int unsigned data[$];
    int words, result, status;
    int unsigned value;
    real waited;
    ok = 0;
    void'($value$plusargs("topology_path=%s", topology_path));
    if (topology_path == "mailbox") begin
      reg_read(CPU_STATUS, value, status);
      if (status != 0) begin
        error($sformatf("CPU_STATUS read status %0d: the control core is not in the image", status));
        return;
      end
      wait_register(CPU_FIRMWARE, 32'h100, 32'h100, 2000.0, waited);
      words = (tb_topo_description_size() + 3) / 4;
      list.push_back(wr(CPU_MEMORY_ADDRESS, 32'h14000));
      for (int i = 0; i < words; i++) list.push_back(wr(CPU_MEMORY_DATA, tb_topo_description_word(i)));
      batch_writes(list);
      mailbox_command(1, 0, 5000.0, result);
      if (result != 0) begin
        error($sformatf("LOAD_TOPOLOGY answered %0d", result));
        return;
      end
      read_reg(CPU_FIRMWARE, value);
      if ((value & 32'h700) != 32'h700) error($sformatf("CPU_FIRMWARE %08h after LOAD_TOPOLOGY: not ready, loaded and HPD set", value));
      $display("topology: %0d-byte description loaded through the control core's mailbox at %0.1f us", 4 * words, now_us());
    end else begin
      reg_read(TOPOLOGY_ADDRESS, value, status);
      if (status != 0) begin
        error($sformatf("TOPOLOGY_ADDRESS read status %0d: the message engine is not in the image", status));
        return;
      end
      list.push_back(wr(TOPOLOGY_ADDRESS, 0));
      for (int i = 0; i < 2048; i++) list.push_back(wr(TOPOLOGY_DATA, tb_topo_memory_word(i)));
      list.push_back(wr(SB_CONTROL_ADDRESS, 32'h1));
      batch_writes(list);
      $display("topology: node records, DPCD images and EDIDs written through TOPOLOGY_DATA, HPD set through SB_CONTROL");
    end

    // the topology memory as the firmware's rules give it
    list.delete();
    list.push_back(wr(TOPOLOGY_ADDRESS, 0));
    words = long_run ? 2048 : 1024;
    for (int i = 0; i < words; i++) list.push_back(rd(TOPOLOGY_DATA));
    batch(list, data);
    if (data.size() == words + 1) begin
      int bad = 0;
      void'(tb_topo_memory_word(0));
      for (int i = 0; i < words; i++) begin
        int unsigned want = tb_topo_memory_word(i);
        if (inject == "flip_expected" && i == 8) want ^= 32'h10;
        if (data[i + 1] != want) begin
          bad++;
          if (bad <= 4) error($sformatf("topology memory byte %04h: %08h, expected %08h", 4 * i, data[i + 1], want));
        end
      end
      if (bad) error($sformatf("%0d of %0d topology memory words differ", bad, words));
    end
    $display("topology: %0d words of the topology memory read back at %0.1f us", words, now_us());
    ok = 1;
  endtask

  // the sink port behind each sink: branch and port
  function automatic int parent_of(input int n);
    int rad, lct;
    for (int b = 0; b < 32; b++)
      if (tb_topo_kind(b) == 2)
        for (int p = 1; p < tb_topo_ports(b); p++)
          if (tb_topo_child(b, p) == n) return (b << 4) | p;
    return -1;
  endfunction

  // bring-up with the source on the pins and the topology loaded, once for
  // every test of a run
  bit control_up = 0;

  task automatic control_bring_up(input bit need_core, output bit ok);
    /*verilator no_inline_task*/
    int unsigned value;
    int status, byte_value;
    byte unsigned mst[$] = '{8'h07};
    ok = control_up;
    if (control_up) return;
    bring_up();
    reg_read(MSG_STATUS, value, status);
    if (status != 0) begin
      error($sformatf("MSG_STATUS read status %0d: the message engine is not in the image", status));
      return;
    end
    if (need_core) begin
      reg_read(CPU_STATUS, value, status);
      if (status != 0) begin
        error($sformatf("CPU_STATUS read status %0d: the control core is not in the image", status));
        return;
      end
    end
    source_start();
    if (tb_src_self_check() != 0) error("the source's message encoder fails its own checks");
    build_topology();
    load_topology(ok);
    if (!ok) return;

    // HPD seen by the front end, then the source reads the receiver capabilities
    begin
      real start = now_us();
      while (!tb_fe_state()[2] || !(tb_src_fe_irq_count() >= 0)) begin
        if (now_us() - start > 200.0) break;
        #(1000000);
      end
      if (!tb_fe_state()[2]) error("the front end never latched HPD after the topology was loaded");
    end
    check_dpcd_byte('h00000, 8'h12, "DPCD_REV");
    check_dpcd_byte('h00021, 8'h01, "MSTM_CAP");
    check_dpcd_byte('h00007, tb_topo_ports(0) - 1, "DOWN_STREAM_PORT_COUNT");
    begin
      bit sent;
      aux_write(DPCD_MSTM_CTRL, mst, sent);
    end
    read_reg(MSG_STATUS, value);
    if (!value[0]) error($sformatf("MSG_STATUS %02h: MST_EN not set after the source wrote MSTM_CTRL", value));
    ok = 1;
    control_up = 1;
  endtask

  task automatic check_dpcd_byte(input int address, input int expected, input string name);
    /*verilator no_inline_task*/
    int value;
    dpcd_byte(address, value);
    if (value != expected) error($sformatf("%0s (DPCD %05h) reads %02h, expected %02h", name, address, value & 255, expected));
  endtask

  // request bodies
  function automatic void body_port(ref byte unsigned body[$], input int id, input int port);
    body = '{id[7:0], 8'(port << 4)};
  endfunction

  function automatic void body_dpcd_read(ref byte unsigned body[$], input int port, input int address, input int count);
    body = '{8'(REMOTE_DPCD_READ), 8'((port << 4) | ((address >> 16) & 15)), 8'(address >> 8), 8'(address), 8'(count)};
  endfunction

  function automatic void body_i2c_read(ref byte unsigned body[$], input int port, input int offset, input int count);
    body = '{8'(REMOTE_I2C_READ), 8'((port << 4) | 1), 8'h50, 8'h01, 8'(offset), 8'h00, 8'h50, 8'(count)};
  endfunction

  function automatic void body_allocate(ref byte unsigned body[$], input int port, input int id, input int pbn);
    body = '{8'(ALLOCATE_PAYLOAD), 8'(port << 4), 8'(id), 8'(pbn >> 8), 8'(pbn)};
  endfunction

  // sink enumeration: DPCD image and EDID from the branch above each sink
  task automatic enumerate_sink(input int sink, input int seqno);
    /*verilator no_inline_task*/
    int above = parent_of(sink);
    int branch = above >> 4, port = above & 15;
    byte unsigned body[$];
    ready_t timing;
    body_dpcd_read(body, port, 'h00000, long_run ? 64 : 16);
    tb_expect_dpcd_read(branch, port, 'h00000, long_run ? 64 : 16);
    transact(branch, body, seqno, 0, $sformatf("REMOTE_DPCD_READ of node %0d", sink), timing);
    body_dpcd_read(body, port, 'h00100, 8);
    tb_expect_dpcd_read(branch, port, 'h00100, 8);
    transact(branch, body, seqno ^ 1, 0, $sformatf("REMOTE_DPCD_READ of node %0d at 00100", sink), timing);
    if (tb_topo_edid(sink) == 8'hFF) return;
    for (int offset = 0; offset < (long_run ? 256 : 128); offset += 128) begin
      body_i2c_read(body, port, offset, 128);
      tb_expect_i2c_read(branch, port, offset, 128);
      transact(branch, body, seqno, 0, $sformatf("REMOTE_I2C_READ of node %0d at %0d", sink, offset), timing);
    end
    if (long_run) begin
      body_i2c_read(body, port, 250, 12);
      tb_expect_i2c_read(branch, port, 250, 12);
      transact(branch, body, seqno ^ 1, 0, $sformatf("REMOTE_I2C_READ of node %0d across the wrap", sink), timing);
    end
  endtask

  // one up request from the UP_REQ box, answered through UP_REP
  task automatic serve_up_request(input string what, input bit check_body, input int up_from, output bit ok);
    /*verilator no_inline_task*/
    int flags, rad, id;
    longint before_ps;
    byte unsigned clear[$] = '{8'h20};
    tb_src_message_clear();
    wait_service_bit(5, 12000.0, before_ps, ok);
    if (!ok) return;
    read_chunk(DPCD_UP_REQ, flags, rad, ok);
    if (!ok) return;
    if (up_from >= 0) begin
      int lct, want_rad;
      lct = tb_topo_route(up_from, want_rad);
      if (((flags >> 8) & 15) != lct || ((flags >> 12) & 15) != lct - 1 || rad != want_rad || flags[5] || flags[6] || !flags[2] || !flags[3])
        error($sformatf("%0s: header LCT %0d LCR %0d RAD %0h broadcast %0d path %0d SOMT %0d EOMT %0d, expected from node %0d",
                        what, (flags >> 8) & 15, (flags >> 12) & 15, rad, flags[5], flags[6], flags[2], flags[3], up_from));
    end
    if (check_body) check_reply(what);
    id = tb_src_up_reply(tb_src_message_byte(0), flags[4], now_ps());
    aux_wait(id, 400.0, ok);
    aux_start(AUX_WRITE, DPCD_ESI0, 1, clear, 1, 0, id);
    aux_wait(id, 400.0, ok);
  endtask

  // the payloads of the sixteen streams, by message and by the DPCD
  // allocation registers, then ACT
  task automatic allocate_sixteen(input bit streams);
    /*verilator no_inline_task*/
    byte unsigned body[$], alloc[$], status[$], ids[$];
    ready_t timing;
    bit ok, accepted;
    int sinks[4] = '{2, 4, 5, 7};
    int counts[16];
    int start = 1, branch, port, above, id;
    real waited;

    // path resources and payload IDs
    foreach (sinks[k]) begin
      above = parent_of(sinks[k]);
      body_port(body, ENUM_PATH_RESOURCES, above & 15);
      tb_expect_enum_path(above >> 4, above & 15);
      transact(above >> 4, body, k & 1, 1, $sformatf("ENUM_PATH_RESOURCES of node %0d", sinks[k]), timing);
    end
    for (int n = 0; n < 16; n++) begin
      above = parent_of(sinks[n % 4]);
      body_allocate(body, above & 15, n + 1, 150);
      if (!tb_expect_allocate(above >> 4, above & 15, n + 1, 150)) error("the topology leaves too little PBN for sixteen streams");
      transact(above >> 4, body, n & 1, 1, $sformatf("ALLOCATE_PAYLOAD of ID %0d", n + 1), timing);
    end
    above = parent_of(2);
    body_allocate(body, above & 15, 17, 400);
    if (tb_expect_allocate(above >> 4, above & 15, 17, 400)) error("an allocation over the available PBN was expected to pass");
    transact(above >> 4, body, 0, 1, "ALLOCATE_PAYLOAD over the available PBN", timing);
    body = '{8'(QUERY_PAYLOAD), 8'((above & 15) << 4), 8'd5};
    tb_expect_query_payload(above & 15, 5);
    transact(above >> 4, body, 1, 1, "QUERY_PAYLOAD of ID 5", timing);
    body_port(body, ENUM_PATH_RESOURCES, above & 15);
    tb_expect_enum_path(above >> 4, above & 15);
    transact(above >> 4, body, 0, 1, "ENUM_PATH_RESOURCES after sixteen payloads", timing);

    // time slots: four each from slot 1, three for the last
    for (int n = 0; n < 16; n++) begin
      counts[n] = n == 15 ? 3 : 4;
      alloc = '{8'(n + 1), 8'(start), 8'(counts[n])};
      aux_write(PAYLOAD_ALLOCATE_SET, alloc, ok);
      if (streams) void'(tb_alloc_write(n + 1, start, counts[n]));
      start += counts[n];
      wait_update_bit(0, 200.0, waited);
    end
    for (int first = 1; first < 64; first += 16) begin
      int dummy;
      aux_read(VC_PAYLOAD_ID_TABLE + first - 1, first == 49 ? 15 : 16, 1, ids, ok, dummy);
      foreach (ids[i]) begin
        int slot = first + i;
        int want = (slot - 1) / 4 + 1;
        if (ids[i] != want) error($sformatf("VC payload ID of slot %0d reads %0d by AUX, expected %0d", slot, ids[i], want));
      end
    end
  endtask

  // PAYLOAD_TABLE_UPDATE_STATUS by AUX
  task automatic wait_update_bit(input int bit_index, input real limit_us, output real waited_us);
    /*verilator no_inline_task*/
    int value;
    real start = now_us();
    waited_us = -1.0;
    while (now_us() - start < limit_us) begin
      dpcd_byte(DPCD_UPDATE_STATUS, value);
      if (value >= 0 && value[bit_index]) begin
        waited_us = now_us() - start;
        return;
      end
    end
    error($sformatf("PAYLOAD_TABLE_UPDATE_STATUS bit %0d not set within %0.0f us of AUX polling", bit_index, limit_us));
  endtask

  task automatic act_by_aux();
    /*verilator no_inline_task*/
    real waited;
    bit ok;
    byte unsigned clear[$] = '{8'h01};
    void'(tb_source_act(0));
    wait_update_bit(1, 400.0, waited);
    aux_write(DPCD_UPDATE_STATUS, clear, ok);
  endtask

  // LINK_ADDRESS to every branch, from node 0 down, then every sink, an
  // unknown request and the acknowledged requests that change nothing
  task automatic enumerate_from_pins();
    /*verilator no_inline_task*/
    byte unsigned body[$];
    ready_t timing;
    int branches[$], sinks[$], queue[$], b, child;
    queue.push_back(0);
    while (queue.size() > 0) begin
      b = queue.pop_front();
      branches.push_back(b);
      body = '{8'(LINK_ADDRESS)};
      tb_expect_link_address(b);
      transact(b, body, branches.size() & 1, 0, $sformatf("LINK_ADDRESS of node %0d", b), timing);
      for (int p = 1; p < tb_topo_ports(b); p++) begin
        child = tb_topo_child(b, p);
        if (child < 0) continue;
        if (tb_topo_kind(child) == 2) queue.push_back(child);
        else sinks.push_back(child);
      end
    end
    foreach (sinks[i]) enumerate_sink(sinks[i], i & 1);
    $display("enumerate_topology: %0d branches and %0d sinks enumerated from the pins", branches.size(), sinks.size());

    // unknown and acknowledged requests
    body = '{8'h30};
    tb_expect_nak(8'h30, 0, 4);
    transact(0, body, 0, 0, "unknown request 30", timing);
    body = '{8'(REMOTE_DPCD_WRITE), 8'h20, 8'h00, 8'h10, 8'h02, 8'hA5, 8'h5A};
    tb_expect_port_reply(REMOTE_DPCD_WRITE, 2, 0);
    transact(0, body, 1, 0, "REMOTE_DPCD_WRITE", timing);
    body = '{8'(REMOTE_I2C_WRITE), 8'h20, 8'h50, 8'h01, 8'h00};
    tb_expect_port_reply(REMOTE_I2C_WRITE, 2, 0);
    transact(0, body, 0, 0, "REMOTE_I2C_WRITE", timing);
    body_port(body, POWER_DOWN_PHY, 2);
    tb_expect_port_reply(POWER_DOWN_PHY, 2, 1);
    transact(0, body, 1, 1, "POWER_DOWN_PHY", timing);
    body_port(body, POWER_UP_PHY, 2);
    tb_expect_port_reply(POWER_UP_PHY, 2, 1);
    transact(0, body, 0, 1, "POWER_UP_PHY", timing);
  endtask

  // topology memory byte as the firmware's rules give it
  function automatic int memory_byte(input int address);
    return (tb_topo_memory_word(address / 4) >> (8 * (address % 4))) & 255;
  endfunction

  // an up request posted, then UP_REP awaited; result as the mailbox gives it
  task automatic post_up_request(input int from, input byte unsigned body[$], input int seqno, output int result);
    /*verilator no_inline_task*/
    int unsigned status;
    bit posted;
    real waited;
    post_up_chunk(from, body, seqno, posted);
    if (!posted) begin
      result = 7;
      return;
    end
    wait_register(UP_STATUS, 32'h2, 32'h2, 10000.0, waited);
    if (waited < 0.0) begin
      result = 8;
      return;
    end
    read_reg(UP_STATUS, status);
    result = status[2] ? 9 : 0;
    check_up_reply($sformatf("UP_REP of up request %02h", body[0]));
  endtask

  // the UP_REP copy through UP_DATA against the chunk that the source wrote
  task automatic check_up_reply(input string what);
    /*verilator no_inline_task*/
    access_t list[$];
    int unsigned data[$];
    int length = tb_src_up_reply_size();
    int got, bad = 0;
    real waited;
    if (length == 0) begin
      error($sformatf("%0s: the source has sent no up reply", what));
      return;
    end
    wait_register(UP_STATUS, 32'h2, 32'h2, 200.0, waited);
    if (waited < 0.0) return;

    list.push_back(wr(UP_ADDRESS, 0));
    for (int i = 0; i < length; i += 4) list.push_back(rd(UP_DATA));
    batch(list, data);
    if (data.size() != list.size()) return;
    for (int i = 0; i < length; i++) begin
      got = (data[1 + i / 4] >> (8 * (i % 4))) & 255;
      if (got != tb_src_up_reply_byte(i)) begin
        bad++;
        if (bad <= 3) error($sformatf("%0s: UP_DATA byte %0d reads %02h, the source wrote %02h", what, i, got,
                                      tb_src_up_reply_byte(i)));
      end
    end
  endtask

  // the firmware's PLUG without the control core: the parent's port entry
  // rewritten in the topology memory, then CONNECTION_STATUS_NOTIFY and
  // RESOURCE_STATUS_NOTIFY, the second once the UP_REP of the first is in
  task automatic plug_by_registers(input int node_number, output int result);
    /*verilator no_inline_task*/
    access_t list[$];
    byte unsigned body[$];
    int above, parent, port, entry_address;
    int unsigned entry;
    tb_topo_plug(node_number, 1);
    above = parent_of(node_number);
    parent = above >> 4;
    port = above & 15;

    // port entry of the parent
    void'(tb_topo_memory_word(0));
    entry_address = 64 * parent + 32 + 2 * port;
    list.push_back(wr(TOPOLOGY_ADDRESS, entry_address & ~3));
    list.push_back(wr(TOPOLOGY_DATA, tb_topo_memory_word(entry_address / 4)));
    batch_writes(list);
    entry = memory_byte(entry_address);

    // the two notifications from the node record
    body = '{8'h02, 8'(port << 4)};
    for (int i = 0; i < 16; i++) body.push_back(8'(memory_byte(64 * node_number + 4 + i)));
    body.push_back(8'((entry[1] << 5) | (entry[2] << 4) | ((entry >> 3) & 7)));
    post_up_request(parent, body, 0, result);
    if (result != 0) return;
    body[0] = 8'h13;
    body[18] = 8'(memory_byte(64 * node_number + 20));
    body.push_back(8'(memory_byte(64 * node_number + 21)));
    post_up_request(parent, body, 1, result);
  endtask

  // 1. enumeration of the whole topology from the pins
  task automatic test_enumerate_topology();
    /*verilator no_inline_task*/
    byte unsigned body[$], alloc[$];
    ready_t timing;
    bit ok, streams;
    int result, mismatches, sink_records;
    int unsigned value;
    string part = "all";
    void'($value$plusargs("part=%s", part));
    if (!(part inside {"all", "enumeration", "payloads"})) error($sformatf("unknown part %0s", part));
    streams = 1;
    for (int n = 0; n < 16; n++) begin
      unit_plan[n] = small_plan(n);
      add_checks(n, n == 15 ? 3 : 4);
    end
    tb_transport_start(seed);
    tp_monitor_on = 1;
    model_stepping = 1;
    control_bring_up(topology_path == "mailbox", ok);
    if (!ok) return;
    note_link_counters();

    // every sink record counts, node 6 too although it is not plugged
    sink_records = 0;
    for (int n = 0; n < 32; n++) sink_records += tb_topo_kind(n) == 3;
    check_dpcd_byte(DPCD_SINK_COUNT, sink_records, "SINK_COUNT");
    if (part != "payloads") enumerate_from_pins();
    if (part == "enumeration") return;

    // payloads, then the sixteen streams
    if (streams) begin
      configure_units();

      // the streams start at once so that the model keeps the units' windows,
      // sizes and disabled checks, and their new IDs set restart bits that the
      // source's own mask lacks
      tb_source_start_at_once(1);
      tb_source_check_restart(0);
    end
    allocate_sixteen(streams);
    act_by_aux();
    tb_source_check_restart(1);
    $display("enumerate_topology: sixteen payloads allocated by message and by AUX, ACT handled at %0.1f us", now_us());
    run_for(long_run ? 300.0 : 60.0);

    // the sink left unplugged comes in: two up requests from the control core,
    // or from the testbench through the engine's registers as the core posts them
    fork
      begin
        if (topology_path == "mailbox") mailbox_command(2, 6, 12000.0, result);
        else plug_by_registers(6, result);
      end
      begin
        int above = parent_of(6);
        tb_topo_plug(6, 1);
        above = parent_of(6);
        tb_expect_bytes_clear();
        tb_expect_byte(8'h02);
        tb_expect_byte((above & 15) << 4);
        tb_expect_guid(6);
        tb_expect_byte(8'h20 | 8'h03);
        serve_up_request("CONNECTION_STATUS_NOTIFY of node 6", 1, 3, ok);
        tb_expect_bytes_clear();
        tb_expect_byte(8'h13);
        tb_expect_byte((above & 15) << 4);
        tb_expect_guid(6);
        tb_expect_byte(tb_topo_pbn(6) >> 8);
        tb_expect_byte(tb_topo_pbn(6) & 255);
        serve_up_request("RESOURCE_STATUS_NOTIFY of node 6", 1, 3, ok);
      end
    join
    if (result != 0) error($sformatf("PLUG of node 6 answered %0d", result));
    body = '{8'(LINK_ADDRESS)};
    tb_expect_link_address(3);
    transact(3, body, 1, 0, "LINK_ADDRESS of node 3 after the plug", timing);

    // clear the table and compare every stream unit with the model
    alloc = '{8'h00, 8'h00, 8'd63};
    aux_write(PAYLOAD_ALLOCATE_SET, alloc, ok);
    void'(tb_alloc_write(0, 0, 63));
    begin
      real waited;
      wait_update_bit(0, 200.0, waited);
    end
    act_by_aux();
    run_for(3.0);
    compare_counters("enumerate_topology", 0, mismatches);
    body = '{8'(CLEAR_PAYLOAD_ID_TABLE)};
    tb_expect_clear_payloads();
    transact(0, body, 0, 1, "CLEAR_PAYLOAD_ID_TABLE", timing);
    read_reg(MSG_PROTOCOL_ERRORS, value);
    if (value != 0) error($sformatf("MSG_PROTOCOL_ERRORS %0d after the enumeration", value));
  endtask

  // 2. reply start of every request type under load
  typedef struct {
    string name;
    real   worst_direct_us;
    real   worst_held_us;
    int    samples;
  } timing_row_t;

  timing_row_t timing_rows [$];

  function automatic int timing_row(input string name);
    foreach (timing_rows[i]) if (timing_rows[i].name == name) return i;
    timing_rows.push_back('{name, 0.0, 0.0, 0});
    return timing_rows.size() - 1;
  endfunction

  // bytes of write data that make the last AUX write of the last chunk 16 bytes
  function automatic int padded_count(input int lct, input int fixed);
    int room = 48 - (3 + lct / 2) - 1;
    for (int count = 96; count > 0; count--) begin
      int total = fixed + count;
      int last = total % room;
      if (last == 0) last = room;
      if ((3 + lct / 2 + last + 1) % 16 == 0 && total <= 127) return count;
    end
    return 1;
  endfunction

  task automatic timing_request(input int kind, output int target, output byte unsigned body[$], output string name);
    /*verilator no_inline_task*/
    int above = parent_of(5);
    int port = above & 15, count;
    target = above >> 4;
    case (kind)
      0: begin name = "LINK_ADDRESS"; target = 0; body = '{8'(LINK_ADDRESS)}; end
      1: begin name = "ENUM_PATH_RESOURCES"; body_port(body, ENUM_PATH_RESOURCES, port); end
      2: begin name = "ALLOCATE_PAYLOAD"; body_allocate(body, port, 9, 100); end
      3: begin name = "QUERY_PAYLOAD"; body = '{8'(QUERY_PAYLOAD), 8'(port << 4), 8'd9}; end
      4: begin name = "CLEAR_PAYLOAD_ID_TABLE"; target = 0; body = '{8'(CLEAR_PAYLOAD_ID_TABLE)}; end
      5: begin name = "REMOTE_DPCD_READ"; body_dpcd_read(body, port, 'h00000, 64); end
      6: begin
        int lct, rad;
        lct = tb_topo_route(target, rad);
        name = "REMOTE_DPCD_WRITE";
        count = padded_count(lct, 5);
        body = '{8'(REMOTE_DPCD_WRITE), 8'(port << 4), 8'h00, 8'h40, 8'(count)};
        for (int i = 0; i < count; i++) body.push_back(8'(i * 7 + 3));
      end
      7: begin name = "REMOTE_I2C_READ"; body_i2c_read(body, port, 0, 255); end
      8: begin
        int lct, rad;
        lct = tb_topo_route(target, rad);
        name = "REMOTE_I2C_WRITE";
        count = padded_count(lct, 4);
        body = '{8'(REMOTE_I2C_WRITE), 8'(port << 4), 8'h50, 8'(count)};
        for (int i = 0; i < count; i++) body.push_back(8'(i * 5 + 1));
      end
      9: begin name = "POWER_UP_PHY"; body_port(body, POWER_UP_PHY, port); end
      10: begin name = "POWER_DOWN_PHY"; body_port(body, POWER_DOWN_PHY, port); end
      default: begin name = "NAK (unknown request)"; target = 0; body = '{8'h3F}; end
    endcase
  endtask

  // an up request chunk from a node, written into the up buffer and posted as
  // the control core posts one
  task automatic post_up_chunk(input int from, input byte unsigned body[$], input int seqno, output bit posted);
    /*verilator no_inline_task*/
    access_t list[$];
    int unsigned data[$];
    int length;
    tb_src_data_clear();
    foreach (body[i]) tb_src_data_push(body[i]);
    length = tb_src_up_chunk(from, seqno);
    list.push_back(wr(UP_ADDRESS, 0));
    for (int i = 0; i < length; i += 4)
      list.push_back(wr(UP_DATA, {8'(tb_src_up_chunk_byte(i + 3)), 8'(tb_src_up_chunk_byte(i + 2)),
                                  8'(tb_src_up_chunk_byte(i + 1)), 8'(tb_src_up_chunk_byte(i))}));
    list.push_back(wr(UP_CONTROL, (length << 8) | 1));
    list.push_back(rd(UP_STATUS));
    batch(list, data);
    posted = data.size() == list.size() && !data[data.size() - 1][3];
  endtask

  // an up request from node 0, left unread in UP_REQ
  int up_seqno = 0;

  task automatic up_request_by_host(output bit ok);
    /*verilator no_inline_task*/
    byte unsigned body[$] = '{8'h02, 8'h10};
    for (int i = 0; i < 16; i++) body.push_back(8'(i * 17 + 3));
    body.push_back(8'h23);
    post_up_chunk(0, body, up_seqno, ok);
    up_seqno ^= 1;
    if (!ok) error("an up request posted through UP_CONTROL was refused");
    tb_src_expect_up_chunk();
  endtask

  // the manual's time from the ring to done, by command
  real mailbox_bound_us [7] = '{310.0, 4850.0, 640.0, 640.0, 610.0, 310.0, 310.0};
  real mailbox_worst_us [7] = '{default: 0.0};

  // both USB transfers of the ring and the last poll count against the bound
  task automatic timed_mailbox_command(input int command, input int argument, output int result);
    /*verilator no_inline_task*/
    real bound_us = mailbox_bound_us[command];
    if (inject == "mailbox_bound") bound_us /= 4.0;
    mailbox_command(command, argument, 2.0 * mailbox_bound_us[command], result);
    if (mailbox_done_us < 0.0) return;
    if (mailbox_done_us > mailbox_worst_us[command]) mailbox_worst_us[command] = mailbox_done_us;
    if (mailbox_done_us > bound_us)
      error($sformatf("mailbox command %0d done %0.1f us after the ring, over its bound of %0.1f us", command,
                      mailbox_done_us, bound_us));
  endtask

  task automatic test_reply_timing();
    /*verilator no_inline_task*/
    bit ok;
    int result, kinds, rounds;
    int unsigned value, reply_time, kind_mask = 32'hFFF;
    real direct_us, held_us, waited;
    string name;
    void'($value$plusargs("kind_mask=%h", kind_mask));
    control_bring_up(1, ok);
    if (!ok) return;

    // the control core snapshots the counters without a pause
    timed_mailbox_command(6, 10, result);
    if (result != 0) error($sformatf("SNAPSHOT_PERIOD answered %0d", result));
    kinds = 12;
    rounds = long_run ? 3 : 1;
    for (int round = 0; round < rounds; round++)
      for (int kind = 0; kind < kinds; kind++) begin
        request_t a, b;
        byte unsigned body[$], first_body[$];
        int target, row;
        ready_t timing, held;
        if (!kind_mask[kind]) continue;
        timing_request(kind, target, body, name);
        row = timing_row(name);

        // an up request in flight while the down request is answered
        up_request_by_host(ok);

        // the request, its replies read while polls keep output frames going
        send_request(target, body, kind & 1, 0, 0, 16, name, a);
        request_written(a, ok);
        if (!ok) continue;
        read_reply(a, tb_src_aux_time(a.last_id, 0), 2000.0, timing, ok);
        if (!ok) continue;
        read_reg(REPLY_TIME, reply_time);
        direct_us = (timing.before_ps - timing.from_ps) / 1.0e6;
        $display("reply_timing: %0s reply start by %0.2f us after the last AUX write, REPLY_TIME %0.2f us after its frame, at %0.1f us",
                 name, direct_us, reply_time / 90.0, now_us());
        if (inject == "flip_expected" && kind == 0) direct_us += REPLY_REQUIRED_US;
        if (direct_us > REPLY_REQUIRED_US) error($sformatf("%0s: reply start up to %0.2f us, over 200 us", name, direct_us));
        if (reply_time / 90.0 > ENGINE_WORST_US) error($sformatf("%0s: REPLY_TIME %0d core cycles, over 3,000", name, reply_time));
        if (direct_us > timing_rows[row].worst_direct_us) timing_rows[row].worst_direct_us = direct_us;
        tb_src_expect_up_chunk();
        serve_up_request("up request in flight", 1, 0, ok);
        check_up_reply($sformatf("UP_REP after %0s", name));

        // the same request held behind an unread LINK_ADDRESS reply
        first_body = '{8'(LINK_ADDRESS)};
        send_request(0, first_body, 0, 0, 0, 16, "LINK_ADDRESS ahead of the held reply", a);
        request_written(a, ok);
        send_request(target, body, 1, 0, 0, 16, name, b);
        request_written(b, ok);
        wait_register(MSG_STATUS, 32'h8, 32'h8, 200.0, waited);
        read_reply(a, tb_src_aux_time(a.last_id, 0), 2000.0, timing, ok);
        // the box is freed by the clear of the last chunk of a's reply
        read_reply(b, last_clear_ps, 2000.0, held, ok);
        if (ok) begin
          held_us = (held.before_ps - held.from_ps) / 1.0e6;
          $display("reply_timing: %0s held reply start by %0.2f us after the clear that freed DOWN_REP", name, held_us);
          if (held_us > REPLY_REQUIRED_US) error($sformatf("%0s: held reply start up to %0.2f us after the box was freed", name, held_us));
          if (held_us > timing_rows[row].worst_held_us) timing_rows[row].worst_held_us = held_us;
        end
        timing_rows[row].samples++;
      end
    // commands wait for the snapshot in progress, whose counter reads share
    // the register bus with the host's polls
    for (int i = 0; i < 3; i++) begin
      #((i * 97 + 13) * 1000000);
      timed_mailbox_command(0, 0, result);
      if (result != 1) error($sformatf("PING answered %0d", result));
      timed_mailbox_command(4, 0, result);
      if (result != 178) error($sformatf("SNAPSHOT answered %0d", result));
    end
    timed_mailbox_command(6, 0, result);
    if (result != 0) error($sformatf("SNAPSHOT_PERIOD 0 answered %0d", result));
    read_reg(REPLY_TIME_MAX, value);
    foreach (timing_rows[i])
      $display("reply_timing worst: %-24s reply start <= %6.2f us, held reply <= %6.2f us, %0d runs",
               timing_rows[i].name, timing_rows[i].worst_direct_us, timing_rows[i].worst_held_us, timing_rows[i].samples);
    $display("reply_timing: REPLY_TIME_MAX %0d core cycles (%0.2f us)", value, value / 90.0);
    foreach (mailbox_worst_us[i])
      if (mailbox_worst_us[i] > 0.0)
        $display("reply_timing mailbox: command %0d done <= %6.1f us after the ring, bound %6.1f us", i,
                 mailbox_worst_us[i], mailbox_bound_us[i]);
  endtask

  // upper bound of an announcement from the pins: the header byte of the
  // first output frame after from_ps whose irq_count differs from `count`
  function automatic longint announce_bound(input longint from_ps, input int count);
    longint start_ps, end_ps;
    int fields;
    for (longint i = tb_src_outputs() - 1; i >= 0; i--) begin
      tb_src_output(i, start_ps, end_ps, fields);
      if (start_ps < from_ps) begin
        for (longint k = i + 1; k < tb_src_outputs(); k++) begin
          tb_src_output(k, start_ps, end_ps, fields);
          if (((fields >> 2) & 3) != count) return output_pin_start(start_ps) + longint'(32.0 * sb_half_ps);
        end
        return -1;
      end
    end
    return -1;
  endfunction

  // 3. polling and interrupt-driven sources
  task automatic test_sb_reply_poll_and_irq();
    /*verilator no_inline_task*/
    bit ok;
    int count;
    byte unsigned body[$];
    request_t request;
    ready_t timing;
    real upper_us, header_us, pulse_us;
    longint header_ps;
    control_bring_up(topology_path == "mailbox", ok);
    if (!ok) return;
    for (int mode = 0; mode < 2; mode++) begin
      // an announcement inside a pulse of the polling phase would ride it
      if (mode == 1 && tb_src_pulses() > 0)
        wait_until(real'(tb_src_pulse_time(tb_src_pulses() - 1)) + (IRQ_PULSE_US + 1.0) * 1.0e6);
      irq_source = mode;
      irq_pulses_served = tb_src_pulses();
      for (int kind = 0; kind < 2; kind++) begin
        int above = parent_of(5);
        string what;
        if (kind == 0) begin
          body = '{8'(LINK_ADDRESS)};
          tb_expect_link_address(0);
          what = mode ? "LINK_ADDRESS of node 0, interrupt-driven" : "LINK_ADDRESS of node 0, polling";
          send_request(0, body, kind, 0, 0, 16, what, request);
        end else begin
          body_dpcd_read(body, above & 15, 'h00000, 16);
          tb_expect_dpcd_read(above >> 4, above & 15, 'h00000, 16);
          what = mode ? "REMOTE_DPCD_READ of node 5, interrupt-driven" : "REMOTE_DPCD_READ of node 5, polling";
          send_request(above >> 4, body, kind, 0, 0, 16, what, request);
        end
        request_written(request, ok);
        if (!ok) continue;
        count = tb_src_fe_irq_count();
        read_reply(request, tb_src_aux_time(request.last_id, 0), 3000.0, timing, ok);
        if (!ok) continue;
        check_reply(what);
        header_ps = announce_bound(timing.from_ps, count);
        header_us = header_ps < 0 ? -1.0 : (header_ps - timing.from_ps) / 1.0e6;
        if (mode == 0) begin
          upper_us = (timing.before_ps - timing.from_ps) / 1.0e6;
          if (header_us >= 0.0 && header_us < upper_us) upper_us = header_us;
          $display("sb_reply_poll_and_irq: %0s: reply start by %0.2f us after the last AUX write", what, upper_us);
        end else begin
          upper_us = header_us;
          pulse_us = (timing.before_ps - timing.from_ps) / 1.0e6;
          $display("sb_reply_poll_and_irq: %0s: reply start by %0.2f us, IRQ_HPD started %0.2f us and seen by the source %0.2f us after the last AUX write",
                   what, upper_us, pulse_us, pulse_us + (source_wait_pulse_end ? IRQ_PULSE_US : 0.0));
          if (inject == "flip_expected") pulse_us += IRQ_WORST_US;
          if (pulse_us > IRQ_WORST_US) error($sformatf("%0s: IRQ_HPD started %0.2f us after the request, over the manual's %0.2f us", what, pulse_us, IRQ_WORST_US));
        end
        if (upper_us < 0.0 || upper_us > REPLY_REQUIRED_US) error($sformatf("%0s: reply start %0.2f us, over 200 us", what, upper_us));
      end
    end
    irq_source = 0;
  endtask

  // 3. a second request while the first reply is unread
  task automatic test_sb_unread_down_rep();
    /*verilator no_inline_task*/
    bit ok;
    int flags, rad;
    byte unsigned body[$], first_read[$], second_read[$];
    request_t a, b;
    ready_t timing, held;
    longint before_ps;
    int unsigned value;
    real upper_us;
    int above = parent_of(5);
    control_bring_up(topology_path == "mailbox", ok);
    if (!ok) return;
    above = parent_of(5);
    body = '{8'(LINK_ADDRESS)};
    send_request(0, body, 0, 0, 0, 16, "LINK_ADDRESS of node 0 (A)", a);
    request_written(a, ok);
    wait_service_bit(4, 400.0, before_ps, ok);
    body_dpcd_read(body, above & 15, 'h00000, 16);
    send_request(above >> 4, body, 1, 0, 0, 16, "REMOTE_DPCD_READ of node 5 (B)", b);
    request_written(b, ok);

    // DOWN_REP keeps A's first chunk while its flag is set
    tb_src_message_clear();
    read_chunk(DPCD_DOWN_REP, flags, rad, ok);
    for (int i = 0; i < tb_src_message_size(); i++) first_read.push_back(tb_src_message_byte(i));
    #(300000000);
    read_reg(MSG_STATUS, value);
    if (!value[3]) error($sformatf("MSG_STATUS %02h: no second reply held with A unread", value));
    tb_src_message_clear();
    read_chunk(DPCD_DOWN_REP, flags, rad, ok);
    for (int i = 0; i < tb_src_message_size(); i++) second_read.push_back(tb_src_message_byte(i));
    if (first_read != second_read || flags[4] != 0)
      error("DOWN_REP changed while DOWN_REP_MSG_RDY was set");

    // A read and freed, then B from the clear that freed the box
    tb_expect_link_address(0);
    read_reply(a, tb_src_aux_time(a.last_id, 0), 400.0, timing, ok);
    check_reply("LINK_ADDRESS of node 0 (A)");
    read_reply(b, last_clear_ps, 400.0, held, ok);
    tb_expect_dpcd_read(above >> 4, above & 15, 'h00000, 16);
    check_reply("REMOTE_DPCD_READ of node 5 (B)");
    upper_us = (held.before_ps - held.from_ps) / 1.0e6;
    $display("sb_unread_down_rep: B's held reply start by %0.2f us after the clear that freed DOWN_REP", upper_us);
    if (inject == "flip_expected") upper_us += REPLY_REQUIRED_US;
    if (upper_us > REPLY_REQUIRED_US) error($sformatf("held reply start %0.2f us after the box was freed, over 200 us", upper_us));
    read_reg(MSG_STATUS, value);
    if (value[3] || value[1]) error($sformatf("MSG_STATUS %02h after both replies were read", value));
  endtask

  // the engine's counters around a model case
  int unsigned case_requests, case_protocol_errors;

  task automatic case_start(input bit interrupt, output bit ok);
    /*verilator no_inline_task*/
    control_bring_up(topology_path == "mailbox", ok);
    if (!ok) return;
    if (interrupt && tb_src_pulses() > 0)
      wait_until(real'(tb_src_pulse_time(tb_src_pulses() - 1)) + (IRQ_PULSE_US + 1.0) * 1.0e6);
    irq_source = interrupt;
    irq_pulses_served = tb_src_pulses();
    read_reg(MSG_DOWN_REQUESTS, case_requests);
    read_reg(MSG_PROTOCOL_ERRORS, case_protocol_errors);
  endtask

  task automatic case_end(input string name, input int requests);
    /*verilator no_inline_task*/
    int unsigned value;
    int esi0;
    irq_source = 0;
    #(300000000);
    dpcd_byte(DPCD_ESI0, esi0);
    if (esi0 < 0 || esi0[4] || esi0[5]) error($sformatf("%0s: service vector %02h at the end", name, esi0 & 255));
    read_reg(MSG_DOWN_REQUESTS, value);
    if (value - case_requests != requests)
      error($sformatf("%0s: MSG_DOWN_REQUESTS advanced by %0d, %0d requests were sent", name, value - case_requests, requests));
    read_reg(MSG_PROTOCOL_ERRORS, value);
    if (value != case_protocol_errors) error($sformatf("%0s: %0d protocol errors", name, value - case_protocol_errors));
    $display("%0s: %0d requests answered once each, in order", name, requests);
  endtask

  task automatic reply_checked(input request_t request, input int node_number, output bit ok);
    /*verilator no_inline_task*/
    ready_t timing;
    read_reply(request, tb_src_aux_time(request.last_id, 0), 2000.0, timing, ok);
    tb_expect_link_address(node_number);
    if (ok) check_reply(request.what);
  endtask

  // each LINK_ADDRESS in two AUX writes (part=first, part=last): the header,
  // then the request ID and the body CRC
  task automatic link_address_request(input int node_number, input int seqno, input string what, output request_t request);
    /*verilator no_inline_task*/
    byte unsigned body[$] = '{8'(LINK_ADDRESS)};
    int lct, rad;
    lct = tb_topo_route(node_number, rad);
    send_request(node_number, body, seqno, 0, 0, 3 + lct / 2, what, request);
  endtask

  task automatic test_ack_after_copy();
    /*verilator no_inline_task*/
    bit ok;
    request_t a, b;
    case_start(0, ok);
    if (!ok) return;
    link_address_request(0, 0, "ack-after-copy LINK_ADDRESS seq 0", a);
    link_address_request(0, 1, "ack-after-copy LINK_ADDRESS seq 1", b);
    request_written(b, ok);
    reply_checked(a, 0, ok);
    reply_checked(b, 0, ok);
    case_end("ack_after_copy", 2);
  endtask

  task automatic test_repeated_request();
    /*verilator no_inline_task*/
    bit ok;
    request_t a;
    int repeats = tb_src_repeats();
    case_start(0, ok);
    if (!ok) return;
    repeats = tb_src_repeats();
    link_address_request(0, 0, "repeated-request LINK_ADDRESS seq 0", a);
    tb_src_aux_drop(a.last_id, 1);
    request_written(a, ok);
    if (tb_src_repeats() - repeats != 1 || (tb_src_aux_reply(a.last_id) >> 24) != 2)
      error($sformatf("the last write was sent %0d times, expected once and repeated once", tb_src_aux_reply(a.last_id) >> 24));
    reply_checked(a, 0, ok);
    #(1000000000);
    case_end("repeated_request", 1);
  endtask

  task automatic test_repeated_clear();
    /*verilator no_inline_task*/
    bit ok;
    request_t a, b;
    ready_t timing;
    int flags;
    case_start(0, ok);
    if (!ok) return;
    link_address_request(0, 0, "repeated-clear LINK_ADDRESS seq 0", a);
    link_address_request(0, 1, "repeated-clear LINK_ADDRESS seq 1", b);
    request_written(b, ok);
    tb_src_message_clear();
    take_chunk(a, 0, tb_src_aux_time(a.last_id, 0), 400.0, 1, timing, flags, ok);
    if (tb_src_repeats() == 0) error("the clear was not repeated");
    take_chunk(a, 1, last_clear_ps, 400.0, 0, timing, flags, ok);
    if (!flags[3]) error("the chunk after the repeated clear is not the last chunk of the first reply");
    tb_expect_link_address(0);
    check_reply(a.what);
    reply_checked(b, 0, ok);
    case_end("repeated_clear", 2);
  endtask

  task automatic test_second_reply_held();
    /*verilator no_inline_task*/
    bit ok;
    request_t a, b;
    ready_t timing;
    int flags;
    real worst = 0.0;
    longint before_ps;
    case_start(0, ok);
    if (!ok) return;
    link_address_request(0, 0, "second-reply-held LINK_ADDRESS seq 0", a);
    request_written(a, ok);
    wait_service_bit(4, 400.0, before_ps, ok);
    link_address_request(1, 1, "second-reply-held LINK_ADDRESS of node 1 seq 1", b);
    request_written(b, ok);
    #(200000000);
    tb_src_message_clear();
    for (int k = 0; k < 4; k++) begin
      request_t r = k < 2 ? a : b;
      if (k == 2) tb_src_message_clear();
      take_chunk(r, k % 2, k == 0 ? now_ps() : last_clear_ps, 400.0, 0, timing, flags, ok);
      if (k > 0 && (timing.before_ps - timing.from_ps) / 1.0e6 > worst) worst = (timing.before_ps - timing.from_ps) / 1.0e6;
      if (k == 1) begin
        tb_expect_link_address(0);
        check_reply(a.what);
      end
    end
    tb_expect_link_address(1);
    check_reply(b.what);
    $display("second_reply_held: every chunk readable within %0.2f us of the clear that freed DOWN_REP", worst);
    if (worst > REPLY_REQUIRED_US) error($sformatf("a chunk became readable %0.2f us after the clear", worst));
    case_end("second_reply_held", 2);
  endtask

  task automatic test_three_requests();
    /*verilator no_inline_task*/
    bit ok;
    request_t p, a, c;
    ready_t timing;
    int flags;
    byte unsigned body[$];
    int above = 0;
    case_start(0, ok);
    if (!ok) return;
    above = parent_of(2);
    body_allocate(body, above & 15, 20, 50);
    send_request(0, body, 0, 1, 0, 16, "three-requests ALLOCATE_PAYLOAD seq 0", p);
    link_address_request(0, 1, "three-requests LINK_ADDRESS seq 1", a);
    request_written(a, ok);
    if (!tb_expect_allocate(0, above & 15, 20, 50)) error("the allocation of the case does not fit");
    tb_src_message_clear();

    // the whole ALLOCATE_PAYLOAD reply is read, then a third request before the clear
    begin
      int rad;
      longint before_ps;
      wait_service_bit(4, 400.0, before_ps, ok);
      read_chunk(DPCD_DOWN_REP, flags, rad, ok);
      if (flags[4] != 0 || !flags[3]) error("the first chunk in DOWN_REP is not the whole ALLOCATE_PAYLOAD reply");
      check_reply(p.what);
    end
    link_address_request(1, 0, "three-requests LINK_ADDRESS of node 1 seq 0", c);
    request_written(c, ok);
    begin
      byte unsigned clear[$] = '{8'h10};
      int id;
      aux_start(AUX_WRITE, DPCD_ESI0, 1, clear, 1, 0, id);
      aux_wait(id, 400.0, ok);
      last_clear_ps = tb_src_aux_time(id, 0);
    end
    read_reply(a, last_clear_ps, 400.0, timing, ok);
    tb_expect_link_address(0);
    check_reply(a.what);
    read_reply(c, last_clear_ps, 400.0, timing, ok);
    tb_expect_link_address(1);
    check_reply(c.what);
    case_end("three_requests", 3);
  endtask

  // interrupt-driven service of replies and up requests until all are read
  task automatic serve_by_pulses(input request_t requests[$], input int nodes[$], input int up_requests,
                                 input real limit_us);
    /*verilator no_inline_task*/
    byte unsigned data[$];
    byte unsigned clear[$];
    int id, flags, rad, index = 0, chunk = 0, ups = 0, polls = 0;
    bit ok;
    real start = now_us();
    tb_src_message_clear();
    while ((index < requests.size() || ups < up_requests) && now_us() - start < limit_us) begin
      while (tb_src_pulses() <= irq_pulses_served && now_us() - start < limit_us) #(1000000);
      if (tb_src_pulses() <= irq_pulses_served) break;
      irq_pulses_served = tb_src_pulses();
      wait_until(real'(tb_src_pulse_time(irq_pulses_served - 1)) + IRQ_PULSE_US * 1.0e6);
      do begin
        aux_read(DPCD_ESI0, 1, 1, data, ok, id);
        if (!ok) return;
        polls++;
        if (data[0][4] && index < requests.size()) begin
          read_chunk(DPCD_DOWN_REP, flags, rad, ok);
          if (flags[4] != requests[index].seqno[0] || flags[2] != (chunk == 0))
            error($sformatf("%0s: chunk %0d has seqno %0d SOMT %0d", requests[index].what, chunk, flags[4], flags[2]));
          clear = '{8'h10};
          aux_start(AUX_WRITE, DPCD_ESI0, 1, clear, 1, 0, id);
          aux_wait(id, 400.0, ok);
          chunk++;
          if (flags[3]) begin
            tb_expect_link_address(nodes[index]);
            check_reply(requests[index].what);
            tb_src_message_clear();
            index++;
            chunk = 0;
          end
        end
        if (data[0][5]) begin
          tb_src_message_stash();
          read_chunk(DPCD_UP_REQ, flags, rad, ok);
          id = tb_src_up_reply(tb_src_message_byte(0), flags[4], now_ps());
          aux_wait(id, 400.0, ok);
          clear = '{8'h20};
          aux_start(AUX_WRITE, DPCD_ESI0, 1, clear, 1, 0, id);
          aux_wait(id, 400.0, ok);
          tb_src_message_unstash();
          ups++;
        end
      end while (data[0][4] || data[0][5]);
    end
    if (index < requests.size() || ups < up_requests)
      error($sformatf("after pulses alone %0d of %0d replies and %0d of %0d up requests were read in %0.0f us",
                      index, requests.size(), ups, up_requests, now_us() - start));
  endtask

  task automatic test_lost_irq_frame();
    /*verilator no_inline_task*/
    bit ok;
    request_t a, b;
    request_t requests[$];
    int nodes[$];
    longint start_ps, end_ps, drop_end = -1, pulse_ps;
    int fields;
    longint outputs_before;
    real gap_us;
    case_start(1, ok);
    if (!ok) return;
    outputs_before = tb_src_outputs();
    tb_src_drop_next_change(1);
    link_address_request(0, 0, "lost-irq-frame LINK_ADDRESS seq 0", a);
    link_address_request(1, 1, "lost-irq-frame LINK_ADDRESS of node 1 seq 1", b);
    request_written(b, ok);
    up_request_by_host(ok);
    requests = '{a, b};
    nodes = '{0, 1};

    // the first frame with the new count is lost, a later one starts the pulse
    begin
      real start = now_us();
      while (tb_src_pulses() <= irq_pulses_served && now_us() - start < 2000.0) #(100000);
      if (tb_src_pulses() <= irq_pulses_served) begin
        error("no IRQ_HPD pulse within 2 ms of the requests");
        return;
      end
    end
    pulse_ps = tb_src_pulse_time(tb_src_pulses() - 1);
    for (longint i = outputs_before; i < tb_src_outputs(); i++) begin
      tb_src_output(i, start_ps, end_ps, fields);
      if (fields[9]) drop_end = output_pin_end(start_ps, fields);
    end
    if (drop_end < 0) error("no output frame with a new irq_count was dropped");
    else begin
      gap_us = (pulse_ps - drop_end) / 1.0e6;
      $display("lost_irq_frame: IRQ_HPD from the frame after the lost one, %0.3f us after the lost frame ended", gap_us);
      if (gap_us > 20.002 + 15.644 + 0.05) error($sformatf("IRQ_HPD %0.3f us after the lost frame", gap_us));
    end
    serve_by_pulses(requests, nodes, 1, 12000.0);
    case_end("lost_irq_frame", 2);
  endtask

  // a down reply and an up request announced between the same two output
  // frames; the up request is posted at a swept delay until they meet
  task automatic test_two_announcements();
    /*verilator no_inline_task*/
    bit ok, met = 0;
    request_t a;
    request_t requests[$];
    int nodes[$];
    int count, trials = 0, fields, step;
    longint start_ps, end_ps, first, pulses;
    real sent_us, written_us = 0.0;
    int earlier[$];

    // The short form tries 6 us early first, where the two announcements have
    // met, then sweeps outwards. The full form sweeps in order.
    earlier = long_run ? '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11} : '{0, 3, 2, 4, 1, 5, 6, 7, 8, 9, 10, 11};
    case_start(1, ok);
    if (!ok) return;
    for (int trial = 0; trial < 12 && !met; trial++) begin
      int last_count = -1;
      longint outputs_before;
      int steps = earlier[trial];

      // the last trial's service can leave a pulse running, which this
      // trial's announcements would ride
      if (tb_src_pulses() > 0)
        wait_until(real'(tb_src_pulse_time(tb_src_pulses() - 1)) + (IRQ_PULSE_US + 1.0) * 1.0e6);
      irq_pulses_served = tb_src_pulses();
      outputs_before = tb_src_outputs();
      trials++;
      count = tb_src_fe_irq_count();
      pulses = tb_src_pulses();
      sent_us = now_us();
      link_address_request(0, trial & 1, "two-announcements LINK_ADDRESS", a);

      // The engine announces the down reply while the reply to the request's
      // AUX write is on the output, long before the source has seen that
      // reply. The first trial measures when the source has, and each later
      // trial posts the up request a multiple of 2 us earlier, so that its
      // announcement sweeps across that reply frame.
      if (trial == 0) begin
        request_written(a, ok);
        written_us = now_us() - sent_us;
        up_request_by_host(ok);
      end else begin
        bit posted;
        fork
          request_written(a, ok);
          begin
            #((written_us - 2.0 * steps > 0.0 ? written_us - 2.0 * steps : 0.0) * 1.0e6);
            up_request_by_host(posted);
          end
        join
      end
      #(60000000);
      first = -1;
      for (longint i = outputs_before; i < tb_src_outputs(); i++) begin
        tb_src_output(i, start_ps, end_ps, fields);
        if (!fields[8]) continue;
        if (last_count < 0) last_count = count;
        step = (((fields >> 2) & 3) - last_count) & 3;
        if (step == 2) met = 1;
        last_count = (fields >> 2) & 3;
      end
      requests = '{a};
      nodes = '{0};
      if (met) begin
        $display("two_announcements: trial %0d, up request %0d us early, irq_count advanced by 2 between two output frames, %0d pulse(s)",
                 trial, 2 * steps, tb_src_pulses() - pulses);
        if (tb_src_pulses() - pulses != 1) error($sformatf("%0d IRQ_HPD pulses for two announcements in one header", tb_src_pulses() - pulses));
        if (inject == "flip_expected") error("planted: one pulse expected twice");
      end
      serve_by_pulses(requests, nodes, 1, 6000.0);
    end
    if (!met) error($sformatf("the two announcements never fell between the same two output frames in %0d trials", trials));
    case_end("two_announcements", trials);
  endtask

  // 4. recovery of a lost output frame that carries a new irq_count
  //
  // Bound at the pins, from the end of the lost frame: the next frame starts
  // within the 20 us idle interval of the image's clock and, when the output is
  // otherwise idle, is a status frame of 3.56 us. The clock is taken at the
  // oscillator's slowest.
  real osc_tolerance_ppm = 100.0;
  real fe_tolerance_ppm = 100.0;

  task automatic test_irq_recovery_bound();
    /*verilator no_inline_task*/
    bit busy = 0, ok;
    int trials, recovered = 0, fields, count;
    real idle_bound_us, status_us, reply_us, start_bound_us, end_bound_us, sample_us;
    real worst_start = 0.0, worst_end = 0.0, worst_pulse = 0.0;
    longint start_ps, end_ps, outputs_before, pulses_before;
    void'($value$plusargs("busy=%d", busy));
    void'($value$plusargs("osc_tolerance_ppm=%f", osc_tolerance_ppm));
    void'($value$plusargs("fe_tolerance_ppm=%f", fe_tolerance_ppm));
    trials = long_run ? 40 : 4;
    idle_bound_us = 20.0 * (1.0 + osc_tolerance_ppm * 1.0e-6);
    status_us = 320.0 / 90.0 * (1.0 + osc_tolerance_ppm * 1.0e-6);
    reply_us = 22.0 * 64.0 / 90.0 * (1.0 + osc_tolerance_ppm * 1.0e-6);
    sample_us = sb_half_ps / 4.0 / 1.0e6 * (1.0 + fe_tolerance_ppm * 1.0e-6);
    start_bound_us = idle_bound_us;
    end_bound_us = idle_bound_us + (busy ? reply_us : status_us);
    if (busy) begin
      control_bring_up(topology_path == "mailbox", ok);
      if (!ok) return;
    end else begin
      bring_up();
      source_start();
      write_reg(SB_CONTROL_ADDRESS, 32'h1);
      #(100000000);
    end
    if (!tb_fe_state()[2]) error("hpd is not latched by the front end");
    for (int trial = 0; trial < trials; trial++) begin
      longint lost_end = -1, next_start = -1, next_end = -1, pulse_ps = -1, lost_length = 0;
      int lost_bytes = 0;
      int next_header = -1;
      int poll = -1;
      real lost_us;
      pulses_before = tb_src_pulses();
      outputs_before = tb_src_outputs();
      count = tb_src_fe_irq_count();
      // the announcement at a different phase of the status interval each time
      #((trial * (long_run ? 2371 : 5371) % 20000) * 1000);
      tb_src_drop_next_change(1);
      if (busy) begin
        byte unsigned none[$];
        for (int k = 0; k < 3; k++) aux_start(AUX_READ, 'h00000, 16, none, 0, 0, poll);
      end
      write_reg(SB_CONTROL_ADDRESS, 32'h3);
      #(60000000);
      if (busy) begin
        aux_wait(poll, 600.0, ok);
        #(60000000);
      end
      for (longint i = outputs_before; i < tb_src_outputs(); i++) begin
        tb_src_output(i, start_ps, end_ps, fields);
        if (fields[9] && lost_end < 0) begin
          lost_end = output_pin_end(start_ps, fields);
          lost_length = lost_end - output_pin_start(start_ps);
          lost_bytes = 5 + ((fields >> 16) & 31);
        end else if (lost_end >= 0 && next_start < 0) begin
          next_start = output_pin_start(start_ps);
          next_end = output_pin_end(start_ps, fields);
          next_header = fields & 255;
        end
      end
      if (tb_src_pulses() > pulses_before) pulse_ps = tb_src_pulse_time(tb_src_pulses() - 1);
      if (trial == 0)
        $display("irq_recovery_bound: the lost frame of %0d bytes lasts %0.4f us at the pin, %0d core cycles of %0d for its bit cells",
                 lost_bytes, lost_length / 1.0e6, longint'(lost_length / (image_half_ps() / 4.0) + 0.5), lost_bytes * 64);
      if (lost_end < 0 || next_start < 0) begin
        error($sformatf("trial %0d: no lost frame with a new irq_count and a frame after it", trial));
        continue;
      end
      if (((next_header >> 2) & 3) != ((count + 1) & 3) || !next_header[1])
        error($sformatf("trial %0d: the frame after the lost one has header %02h", trial, next_header));
      if (tb_src_pulses() - pulses_before != 1) error($sformatf("trial %0d: %0d IRQ_HPD pulses", trial, tb_src_pulses() - pulses_before));
      if ((next_start - lost_end) / 1.0e6 > worst_start) worst_start = (next_start - lost_end) / 1.0e6;
      if ((next_end - lost_end) / 1.0e6 > worst_end) worst_end = (next_end - lost_end) / 1.0e6;
      if (pulse_ps >= 0 && (pulse_ps - lost_end) / 1.0e6 > worst_pulse) worst_pulse = (pulse_ps - lost_end) / 1.0e6;
      recovered++;

      // the pulse ends before the next trial
      if (pulse_ps >= 0) wait_until(real'(pulse_ps) + (IRQ_PULSE_US + 1.0) * 1.0e6);
      else #(800000000);
    end
    if (inject == "flip_expected") worst_end += 1.0;
    $display("irq_recovery_bound: %0s output, oscillator %0.0f ppm, front end %0.0f ppm, %0d of %0d lost frames recovered",
             busy ? "busy" : "idle", osc_ppm, fe_ppm, recovered, trials);
    $display("irq_recovery_bound: next frame starts %0.4f us after the lost frame ends, bound %0.4f us, margin %0.1f ns",
             worst_start, start_bound_us, (start_bound_us - worst_start) * 1000.0);
    $display("irq_recovery_bound: next frame ends %0.4f us after, bound %0.4f us, margin %0.1f ns",
             worst_end, end_bound_us, (end_bound_us - worst_end) * 1000.0);
    $display("irq_recovery_bound: front end sees it %0.4f us after, bound %0.4f us with one sample of %0.1f ns, margin %0.1f ns",
             worst_pulse, end_bound_us + sample_us, sample_us * 1000.0, (end_bound_us + sample_us - worst_pulse) * 1000.0);
    if (worst_start > start_bound_us) error($sformatf("next frame started %0.4f us after the lost one, over %0.4f us", worst_start, start_bound_us));
    if (worst_end > end_bound_us) error($sformatf("next frame ended %0.4f us after the lost one, over %0.4f us", worst_end, end_bound_us));
    if (worst_pulse > end_bound_us + sample_us) error($sformatf("IRQ_HPD started %0.4f us after the lost frame, over %0.4f us", worst_pulse, end_bound_us + sample_us));
    if (recovered != trials) error($sformatf("%0d of %0d trials recovered", recovered, trials));
  endtask

  // one LINK_ADDRESS from the source at the pins, timed as in reply_timing,
  // with the engine's counters read before and after
  task automatic test_link_address_reply();
    /*verilator no_inline_task*/
    byte unsigned body[$] = '{8'(LINK_ADDRESS)};
    request_t request;
    ready_t timing;
    bit ok;
    int unsigned earlier[$], later[$], reply_time;
    real direct_us;
    access_t counters[$] = '{rd(MSG_DOWN_REQUESTS), rd(MSG_DOWN_REPLIES), rd(MSG_NAKS), rd(MSG_HEADER_ERRORS),
                             rd(MSG_BODY_ERRORS), rd(MSG_PROTOCOL_ERRORS), rd(SB_RX_ERRORS)};
    string names[7] = '{"MSG_DOWN_REQUESTS", "MSG_DOWN_REPLIES", "MSG_NAKS", "MSG_HEADER_ERRORS", "MSG_BODY_ERRORS",
                        "MSG_PROTOCOL_ERRORS", "SB_RX_ERRORS"};
    int steps[7] = '{1, 1, 0, 0, 0, 0, 0};
    control_bring_up(1, ok);
    if (!ok) return;
    batch(counters, earlier);

    tb_expect_link_address(0);
    send_request(0, body, 0, 0, 0, 16, "LINK_ADDRESS of node 0", request);
    request_written(request, ok);
    if (!ok) return;
    read_reply(request, tb_src_aux_time(request.last_id, 0), 2000.0, timing, ok);
    if (!ok) return;
    check_reply("LINK_ADDRESS of node 0");
    read_reg(REPLY_TIME, reply_time);
    direct_us = (timing.before_ps - timing.from_ps) / 1.0e6;
    $display("link_address_reply: reply start by %0.2f us after the last AUX write, REPLY_TIME %0d core cycles (%0.2f us), at %0.1f us",
             direct_us, reply_time, reply_time / 90.0, now_us());
    if (direct_us > REPLY_REQUIRED_US) error($sformatf("LINK_ADDRESS: reply start up to %0.2f us, over 200 us", direct_us));
    if (reply_time / 90.0 > ENGINE_WORST_US) error($sformatf("LINK_ADDRESS: REPLY_TIME %0d core cycles, over 3,000", reply_time));

    batch(counters, later);
    if (earlier.size() == 7 && later.size() == 7)
      foreach (names[i])
        if (later[i] - earlier[i] != steps[i])
          error($sformatf("%0s advanced by %0d over one LINK_ADDRESS, expected %0d", names[i], later[i] - earlier[i], steps[i]));
  endtask

  // the source model's own encoder, decoder and check values
  task automatic test_control_source_check();
    /*verilator no_inline_task*/
    int failures = tb_src_self_check();
    int unsigned frames_before, errors_before, frames_after, errors_after;
    int id;
    byte unsigned none[$];
    if (inject == "flip_expected") failures++;
    if (failures != 0) error($sformatf("source model: %0d self-check failures", failures));
    else $display("control_source_check: message CRC check values, a two-chunk round trip and a spoilt CRC all as expected");

    // the source's frames reach the image's sideband receiver intact
    bring_up();
    source_start();
    #(50000000);
    read_reg(SB_RX_FRAMES, frames_before);
    read_reg(SB_RX_ERRORS, errors_before);
    aux_start(AUX_READ, 'h00000, 16, none, 0, 0, id);
    #(100000000);
    read_reg(SB_RX_FRAMES, frames_after);
    read_reg(SB_RX_ERRORS, errors_after);
    $display("control_source_check: %0d input frames accepted and %0d discarded in 100 us with an AUX request, sent %0d times",
             frames_after - frames_before, errors_after - errors_before, tb_src_aux_reply(id) >> 24);
    if (errors_after != errors_before) error("the image discarded frames of the source model");
    if (frames_after - frames_before < 5) error("the image accepted fewer than five of the source model's frames in 100 us");
    if ((tb_src_aux_reply(id) >> 24) == 0) error("the source model never sent its AUX request");
  endtask

  // several control tests in one run, from one bring-up
  task automatic run_control_cases();
    /*verilator no_inline_task*/
    string cases = "", name = "";
    void'($value$plusargs("cases=%s", cases));
    if (cases == "") error("control_cases without +cases");
    for (int i = 0; i <= cases.len(); i++)
      if (i == cases.len() || cases[i] == ",") begin
        if (!(name inside {"sb_reply_poll_and_irq", "sb_unread_down_rep", "ack_after_copy", "repeated_request",
                           "repeated_clear", "second_reply_held", "three_requests", "lost_irq_frame",
                           "two_announcements"}))
          error($sformatf("%0s is not a case of control_cases", name));
        else begin
          $display("control_cases: %0s from %0.1f us", name, now_us());
          run_control_test(name);
        end
        name = "";
      end else name = {name, cases[i]};
  endtask

  task automatic run_control_test(input string name);
    /*verilator no_inline_task*/
    case (name)
      "enumerate_topology": test_enumerate_topology();
      "reply_timing": test_reply_timing();
      "sb_reply_poll_and_irq": test_sb_reply_poll_and_irq();
      "sb_unread_down_rep": test_sb_unread_down_rep();
      "ack_after_copy": test_ack_after_copy();
      "repeated_request": test_repeated_request();
      "repeated_clear": test_repeated_clear();
      "second_reply_held": test_second_reply_held();
      "three_requests": test_three_requests();
      "lost_irq_frame": test_lost_irq_frame();
      "two_announcements": test_two_announcements();
      "irq_recovery_bound": test_irq_recovery_bound();
      "link_address_reply": test_link_address_reply();
      "control_source_check": test_control_source_check();
      "control_core_isa": test_control_core_isa();
      "dpcd_registers": test_dpcd_registers();
      default: error($sformatf("unknown control test %s", name));
    endcase
  endtask

  // output header monitor, in every RTL test
  // A changed alignment, HPD or irq_count field must start a frame as soon as
  // the gap after the last frame has passed, unless an AUX reply is on its way.
`ifndef GATE_LEVEL
  bit header_due = 0;

  always @(posedge dut.clk_core) begin
    if (header_due && dut.u_sideband.u_tx.state == 3'd0 && !dut.u_sideband.u_tx.rst)
      error($sformatf("output frame: header fields %01h changed from %01h and no frame started after the gap",
                      dut.u_sideband.u_tx.fields, dut.u_sideband.u_tx.sent_fields));
    header_due = dut.u_sideband.u_tx.state == 3'd0 && dut.u_sideband.u_tx.gap >= 16 && !dut.u_sideband.u_tx.reply_coming
                 && dut.u_sideband.u_tx.fields != dut.u_sideband.u_tx.sent_fields && !dut.u_sideband.u_tx.rst;
  end
`endif
