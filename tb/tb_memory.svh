  // block ram monitors, in every test
  // A no_rw_check memory returns an undefined word when an address is read
  // in the cycle it is written. Each monitor marks such a word and follows it
  // down its reader's pipeline, and reports it only where the design takes
  // it. Writes, taken reads and the activity that needs both are counted, so
  // that a monitor that sees nothing fails.
`ifdef TB_MEMORY_PROBES
`ifndef TB_ENGINE
  `define TB_ENGINE(e) dut.u_streams.engine[e].unit_engine
  `define TB_COUNTERS(e) dut.u_streams.engine[e].unit_engine.counters
  `define TB_PORT(e) dut.u_capture.g_port[e].u_port
  `define TB_WRITER dut.u_capture.u_writer
  `define TB_MESSAGE dut.u_engine
  `define TB_EXECUTE dut.u_engine.u_execute
  `define TB_DPCD dut.u_engine.u_dpcd
  `define TB_UP dut.u_engine.u_up
`endif

  localparam int MEMORIES = 40;

  string  memory_name [MEMORIES];
  longint memory_writes [MEMORIES];
  longint memory_reads [MEMORIES];
  longint memory_collisions [MEMORIES];
  longint memory_taken [MEMORIES];
  longint memory_write_uses [MEMORIES];
  longint memory_read_uses [MEMORIES];
  bit     memory_reported = 0;
  longint memory_core_cycles = 0, memory_sdram_cycles = 0;

  localparam int BUFFER = 0, IMAGE = 4, FROZEN = 8, PORT_ROWS = 12, PORT_HEADS = 16, STAGING = 20;
  localparam int REQUESTS = 22, REPLIES = 23, DOWN_REP = 24, UP_BUFFER = 25, UP_REP = 26, UP_REQ = 27;
  localparam int TOPOLOGY = 28, CAPTURE_ROWS = 30, FIFO_MEMORY = 34;

  initial begin
    for (int e = 0; e < 4; e++) begin
      memory_name[BUFFER + e]       = $sformatf("engine %0d buffer", e);
      memory_name[IMAGE + e]        = $sformatf("engine %0d image", e);
      memory_name[FROZEN + e]       = $sformatf("engine %0d counters frozen", e);
      memory_name[PORT_ROWS + e]    = $sformatf("capture port %0d mem", e);
      memory_name[PORT_HEADS + e]   = $sformatf("capture port %0d mem_head", e);
      memory_name[CAPTURE_ROWS + e] = $sformatf("engine %0d capture rows", e);
    end
    memory_name[STAGING]     = "capture staging_even";
    memory_name[STAGING + 1] = "capture staging_odd";
    memory_name[REQUESTS]    = "message requests";
    memory_name[REPLIES]     = "message replies";
    memory_name[DOWN_REP]    = "message DOWN_REP box";
    memory_name[UP_BUFFER]   = "message up buffer";
    memory_name[UP_REP]      = "message UP_REP box";
    memory_name[UP_REQ]      = "message UP_REQ box";
    memory_name[TOPOLOGY]    = "message topology port B";
    memory_name[TOPOLOGY + 1] = "message topology port A";
    for (int g = 0; g < 4; g++) memory_name[FIFO_MEMORY + g] = $sformatf("lane %0d FIFO", g);
    memory_name[FIFO_MEMORY + 4] = "logger buffer FIFO";
    memory_name[FIFO_MEMORY + 5] = "dump data FIFO";
  end

  task automatic memory_error(input int index, input string detail);
    /*verilator no_inline_task*/
    memory_taken[index]++;
    error($sformatf("memory %0s: %0s, core cycle %0d", memory_name[index], detail, core_cycle));
  endtask

  // stream engines
  for (genvar e = 0; e < 4; e++) begin : g_engine_memory
    bit        word_marked = 0, shape_marked = 0, settled_marked = 0, rdata_marked = 0;
    bit        shape_stored = 0, settled_stored = 0, rdata_stored = 0;
    bit        answer_write = 0, settled_write = 0, ack_write = 0;
    bit [31:0] image_shadow = '0;
    bit        frozen_marked = 0, data_marked = 0, counter_marked = 0;
    bit        read_before = 0, data_frozen = 0, counter_frozen = 0;
    bit        reset_before = 1;

    always @(posedge dut.clk_core) begin
      // word buffer, taken whenever read_step loads read_word
      if (`TB_ENGINE(e).word_written) memory_writes[BUFFER + e]++;
      if (`TB_ENGINE(e).read_step) memory_reads[BUFFER + e]++;
      if (`TB_ENGINE(e).in_valid) memory_read_uses[BUFFER + e]++;
      if (`TB_ENGINE(e).in_valid) memory_write_uses[BUFFER + e]++;
      if (`TB_ENGINE(e).word_written && `TB_ENGINE(e).read_step &&
          `TB_ENGINE(e).write_pointer[8:0] == `TB_ENGINE(e).read_pointer[8:0]) begin
        memory_collisions[BUFFER + e]++;
        memory_error(BUFFER + e, $sformatf("entry %0d read by read_step as it is written", `TB_ENGINE(e).read_pointer[8:0]));
      end

      // register image: the shape load and register reads take the word,
      // and the bus drops the data of a write's answer
      if (shape_marked && `TB_ENGINE(e).shape_write)
        memory_error(IMAGE + e, "STREAM_SIZE of the line shape read in its write cycle");
      if (rdata_marked && `TB_ENGINE(e).reg_ack && !ack_write)
        memory_error(IMAGE + e, "register answer read in its write cycle");
      if (shape_stored && `TB_ENGINE(e).shape_write) memory_reads[IMAGE + e]++;
      if (rdata_stored && `TB_ENGINE(e).reg_ack && !ack_write) memory_reads[IMAGE + e]++;
      rdata_marked   = settled_marked && !`TB_ENGINE(e).settled_counter;
      rdata_stored   = settled_stored && !`TB_ENGINE(e).settled_counter;
      settled_marked = word_marked && `TB_ENGINE(e).answer_stored != 2'b00;
      settled_stored = `TB_ENGINE(e).answer_stored != 2'b00;
      shape_marked   = word_marked && `TB_ENGINE(e).load_stored;
      shape_stored   = `TB_ENGINE(e).load_stored;
      ack_write      = settled_write;
      settled_write  = answer_write;
      answer_write   = `TB_ENGINE(e).access && `TB_ENGINE(e).access_write;
      word_marked    = `TB_ENGINE(e).image_write &&
                       `TB_ENGINE(e).image_index == {`TB_ENGINE(e).access_offset[2:0], `TB_ENGINE(e).access_stream};
      if (word_marked) memory_collisions[IMAGE + e]++;
      if (`TB_ENGINE(e).image_write) memory_writes[IMAGE + e]++;

      // the testbench's own record of the written registers says which
      // accesses must read the image
      if (`TB_ENGINE(e).rst_core) image_shadow = '0;
      else if (`TB_ENGINE(e).access && `TB_ENGINE(e).access_aligned && `TB_ENGINE(e).access_offset <= 4'd5) begin
        if (!`TB_ENGINE(e).access_write && image_shadow[{`TB_ENGINE(e).access_offset[2:0], `TB_ENGINE(e).access_stream}])
          memory_read_uses[IMAGE + e]++;
        if (`TB_ENGINE(e).access_write && `TB_ENGINE(e).access_offset == 4'd0 && image_shadow[{3'd1, `TB_ENGINE(e).access_stream}])
          memory_read_uses[IMAGE + e]++;
        if (`TB_ENGINE(e).access_write) begin
          memory_write_uses[IMAGE + e]++;
          image_shadow[{`TB_ENGINE(e).access_offset[2:0], `TB_ENGINE(e).access_stream}] = 1'b1;
        end
      end

      // frozen counters: a read of a due counter takes the live word instead
      if (counter_marked && `TB_ENGINE(e).reg_ack)
        memory_error(FROZEN + e, "counter read in the cycle its frozen word is written");
      if (counter_frozen && `TB_ENGINE(e).reg_ack) memory_reads[FROZEN + e]++;
      counter_marked = data_marked && `TB_ENGINE(e).settled_counter;
      counter_frozen = data_frozen && `TB_ENGINE(e).settled_counter;
      data_marked    = frozen_marked && !`TB_COUNTERS(e).read_due;
      data_frozen    = read_before && !`TB_COUNTERS(e).read_due;
      read_before    = `TB_COUNTERS(e).read;
      frozen_marked  = `TB_COUNTERS(e).update && `TB_COUNTERS(e).update_due &&
                       `TB_COUNTERS(e).update_index == `TB_COUNTERS(e).read_index;
      if (frozen_marked) memory_collisions[FROZEN + e]++;
      if (`TB_COUNTERS(e).update && `TB_COUNTERS(e).update_due) memory_writes[FROZEN + e]++;
      if (`TB_COUNTERS(e).read) memory_read_uses[FROZEN + e]++;
      if (reset_before && !`TB_ENGINE(e).rst_core) memory_write_uses[FROZEN + e]++;
      if (`TB_COUNTERS(e).stat_snapshot) memory_write_uses[FROZEN + e]++;
      reset_before = `TB_ENGINE(e).rst_core;

      // capture rows, of which the capture takes the count and symbols of
      // one unit only
      if ($countones(dut.u_capture.cap_valid & (16'h1111 << e)) > 1)
        memory_error(CAPTURE_ROWS + e, $sformatf("units %04b present a row together",
                     {dut.u_capture.cap_valid[12 + e], dut.u_capture.cap_valid[8 + e],
                      dut.u_capture.cap_valid[4 + e], dut.u_capture.cap_valid[e]}));
      if ((dut.u_capture.cap_valid & (16'h1111 << e)) != '0) memory_writes[CAPTURE_ROWS + e]++;
      if (`TB_ENGINE(e).frame_start != '0) memory_write_uses[CAPTURE_ROWS + e]++;
    end
  end

  // capture ports, whose row register takes the read only after a pop
  for (genvar e = 0; e < 4; e++) begin : g_port_memory
    always @(posedge dut.clk_core) begin
      if (`TB_PORT(e).write_pending) memory_writes[PORT_ROWS + e]++;
      if (`TB_PORT(e).head_pending) memory_writes[PORT_HEADS + e]++;
      if (`TB_PORT(e).pop != '0) begin
        memory_reads[PORT_ROWS + e]++;
        memory_reads[PORT_HEADS + e]++;
      end
      if ((`TB_PORT(e).enable & `TB_PORT(e).cap_valid) != '0) begin
        memory_write_uses[PORT_ROWS + e]++;
        memory_write_uses[PORT_HEADS + e]++;
        memory_read_uses[PORT_ROWS + e]++;
        memory_read_uses[PORT_HEADS + e]++;
      end
      if (`TB_PORT(e).write_pending && `TB_PORT(e).write_addr == `TB_PORT(e).read_addr) begin
        memory_collisions[PORT_ROWS + e]++;
        if (`TB_PORT(e).pop != '0) memory_error(PORT_ROWS + e, $sformatf("row %0d popped as it is written", `TB_PORT(e).read_addr));
      end
      if (`TB_PORT(e).head_pending && `TB_PORT(e).head_addr == `TB_PORT(e).read_addr) begin
        memory_collisions[PORT_HEADS + e]++;
        if (`TB_PORT(e).pop != '0) memory_error(PORT_HEADS + e, $sformatf("row %0d popped as its head is written", `TB_PORT(e).read_addr));
      end
    end
  end

  // capture staging, written on clk_core and read on clk_sdram. A write and
  // a taken read of one entry less than a core cycle apart count as a
  // collision, since the two clocks have no common cycle.
  localparam real STAGING_WINDOW_PS = 11111.0;

  real    staging_written [2][1024][4];
  real    staging_read_time [2];
  int     staging_read_address [2];
  real    staging_closest = 1.0e12;
  longint staging_records = 0;

  initial foreach (staging_written[bank, address, lane]) staging_written[bank][address][lane] = -1.0e12;

  always @(posedge dut.clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (`TB_WRITER.stage_even_enable[lane]) staging_written[0][`TB_WRITER.stage_even_addr][lane] = $realtime;
      if (`TB_WRITER.stage_odd_enable[lane]) staging_written[1][`TB_WRITER.stage_odd_addr][lane] = $realtime;
    end
    if (`TB_WRITER.stage_even_enable != '0) memory_writes[STAGING]++;
    if (`TB_WRITER.stage_odd_enable != '0) memory_writes[STAGING + 1]++;
    if (dut.u_capture.queue_push) begin
      staging_records++;
      for (int bank = 0; bank < 2; bank++) begin
        memory_write_uses[STAGING + bank]++;
        memory_read_uses[STAGING + bank]++;
      end
    end
  end

  always @(posedge dut.clk_sdram) begin
    int  bank;
    real gap;

    memory_sdram_cycles++;
    // a read lands in even_held and odd_held after two edges, and arriving
    // then takes the kept lanes of one bank
    if (`TB_WRITER.arriving) begin
      bank = `TB_WRITER.odd_qq ? 1 : 0;
      memory_reads[STAGING + bank]++;
      for (int lane = 0; lane < 4; lane++) begin
        if (!`TB_WRITER.keep_q[lane]) continue;
        gap = staging_read_time[1] - staging_written[bank][staging_read_address[1]][lane];
        if (gap < 0.0) gap = -gap;
        if (gap < staging_closest) staging_closest = gap;
        if (gap < STAGING_WINDOW_PS) begin
          memory_collisions[STAGING + bank]++;
          memory_error(STAGING + bank, $sformatf("entry %0d lane %0d read %0.0f ps from its write",
                                                 staging_read_address[1], lane, gap));
        end
      end
    end
    staging_read_time[1]    = staging_read_time[0];
    staging_read_address[1] = staging_read_address[0];
    staging_read_time[0]    = $realtime;
    staging_read_address[0] = `TB_WRITER.stage_addr;
  end

  // message engine
  // request_byte and topology_byte are taken in the executor states below
  localparam int EXECUTE_STATES = int'(msg_pkg::E_DONE) + 1;

  function automatic bit [EXECUTE_STATES-1:0] state_bit(input msg_pkg::execute_state_t state);
    return EXECUTE_STATES'(1) << state;
  endfunction

  localparam bit [EXECUTE_STATES-1:0] REQUEST_STATES =
    state_bit(msg_pkg::E_ID) | state_bit(msg_pkg::E_PORT_A) | state_bit(msg_pkg::E_ALLOC_A) |
    state_bit(msg_pkg::E_ALLOC_B) | state_bit(msg_pkg::E_ALLOC_C) | state_bit(msg_pkg::E_QUERY) |
    state_bit(msg_pkg::E_DPCD_A) | state_bit(msg_pkg::E_DPCD_B) | state_bit(msg_pkg::E_DPCD_C) |
    state_bit(msg_pkg::E_I2C_W1) | state_bit(msg_pkg::E_I2C_W2) | state_bit(msg_pkg::E_I2C_R0) |
    state_bit(msg_pkg::E_I2C_R1);
  localparam bit [EXECUTE_STATES-1:0] TOPOLOGY_STATES =
    state_bit(msg_pkg::E_HOP_KIND) | state_bit(msg_pkg::E_HOP_PORTS) | state_bit(msg_pkg::E_HOP_PORT) |
    state_bit(msg_pkg::E_HOP_CHILD) | state_bit(msg_pkg::E_END_KIND) | state_bit(msg_pkg::E_PORT_A) |
    state_bit(msg_pkg::E_PORT_B) | state_bit(msg_pkg::E_PORT_C) | state_bit(msg_pkg::E_ENUM_C) |
    state_bit(msg_pkg::E_ENUM_D) | state_bit(msg_pkg::E_ALLOC_D) | state_bit(msg_pkg::E_ALLOC_E) |
    state_bit(msg_pkg::E_I2C_R2) | state_bit(msg_pkg::E_LA_PORTS) | state_bit(msg_pkg::E_LA_INFO);
  localparam int E_ENUM_A = int'(msg_pkg::E_ENUM_A), E_ENUM_B = int'(msg_pkg::E_ENUM_B);
  localparam int E_I2C_W3 = int'(msg_pkg::E_I2C_W3), E_LA_CHILD = int'(msg_pkg::E_LA_CHILD);

  bit       request_marked = 0, request_byte_marked = 0, request_byte_stored = 0;
  bit [3:0] lane_marked = '0;
  bit       topology_byte_marked = 0;
  bit       reply_marked = 0, body_marked = 0;
  bit       down_rep_marked = 0, up_req_marked = 0, box_read_before = 0;
  bit       up_buffer_marked = 0, up_rep_marked = 0;

  initial begin
    #1;
    if ($bits(`TB_EXECUTE.state) != EXECUTE_STATES)
      error($sformatf("memory monitors: the executor has %0d states, the monitor's state list %0d",
                      $bits(`TB_EXECUTE.state), EXECUTE_STATES));
  end

  function automatic bit request_byte_taken();
    logic [EXECUTE_STATES-1:0] state = `TB_EXECUTE.state;
    return (state & REQUEST_STATES) != '0 || (state[E_I2C_W3] && `TB_EXECUTE.i2c_count != 8'd0);
  endfunction

  function automatic bit topology_byte_taken();
    logic [EXECUTE_STATES-1:0] state = `TB_EXECUTE.state;
    return (state & TOPOLOGY_STATES) != '0 || ((state[E_ENUM_A] || state[E_ENUM_B]) && `TB_EXECUTE.child_valid) ||
           (state[E_LA_CHILD] && !`TB_EXECUTE.port_info[6]) || (`TB_EXECUTE.copy_valid_3 && !`TB_EXECUTE.copy_mask_3);
  endfunction

  // bytes past the post's length go as 0
  function automatic bit up_buffer_taken();
    return `TB_UP.copy_valid &&
           (`TB_UP.copy_written < `TB_UP.length || `TB_UP.copy_written == 6'd0 || `TB_UP.copy_written == `TB_UP.header_length);
  endfunction

  function automatic bit up_rep_taken();
    return `TB_UP.reading && `TB_UP.step != 3'd0 && !`TB_UP.data_write && !`TB_UP.data_read;
  endfunction

  always @(posedge dut.clk_core) begin
    logic [19:0] address;
    bit          box_read;
    memory_core_cycles++;
    address  = `TB_DPCD.access_address;
    box_read = `TB_DPCD.access_valid && !`TB_DPCD.access_write && address[5:0] < 6'd48;

    // request slots; bytes past the request's length are replaced by 0
    if (request_byte_marked && request_byte_taken()) memory_error(REQUESTS, "request byte read in its write cycle");
    if (request_byte_stored && request_byte_taken()) memory_reads[REQUESTS]++;
    request_byte_marked = request_marked && `TB_EXECUTE.request_index_q < `TB_EXECUTE.length;
    request_byte_stored = `TB_EXECUTE.request_index_q < `TB_EXECUTE.length;
    request_marked = `TB_MESSAGE.u_queue.u_requests.write &&
                     `TB_MESSAGE.u_queue.u_requests.write_address == `TB_MESSAGE.u_queue.u_requests.read_address;
    if (request_marked) memory_collisions[REQUESTS]++;
    if (`TB_MESSAGE.u_queue.u_requests.write) memory_writes[REQUESTS]++;
    if (`TB_MESSAGE.u_queue.accepted) begin
      memory_write_uses[REQUESTS]++;
      memory_read_uses[REQUESTS]++;
    end

    // topology port B, one lane of the word taken by lane_q
    if (topology_byte_marked && topology_byte_taken()) memory_error(TOPOLOGY, "topology byte read in its write cycle");
    if (topology_byte_taken()) memory_reads[TOPOLOGY]++;
    topology_byte_marked = lane_marked[`TB_EXECUTE.lane_q];
    for (int lane = 0; lane < 4; lane++)
      lane_marked[lane] = `TB_MESSAGE.u_topology.a_valid && `TB_MESSAGE.u_topology.a_write &&
                          `TB_MESSAGE.u_topology.a_byte_enable[lane] &&
                          `TB_MESSAGE.u_topology.a_word == `TB_MESSAGE.u_topology.b_word;
    if (lane_marked != '0) memory_collisions[TOPOLOGY]++;
    if (`TB_MESSAGE.u_topology.a_valid && `TB_MESSAGE.u_topology.a_write) memory_writes[TOPOLOGY]++;
    if (`TB_EXECUTE.execute_done && (`TB_EXECUTE.execute_id != 7'h14 || `TB_EXECUTE.execute_nak)) begin
      memory_write_uses[TOPOLOGY]++;
      memory_read_uses[TOPOLOGY]++;
    end

    // port A reads the word it writes, but neither reader takes that read:
    // the DPCD takes a lane only on a read and the register slice answers a
    // write with 0
    if (`TB_MESSAGE.u_topology.a_valid && `TB_MESSAGE.u_topology.a_write) begin
      memory_writes[TOPOLOGY + 1]++;
      memory_collisions[TOPOLOGY + 1]++;
    end
    if (`TB_MESSAGE.u_topology.a_valid && !`TB_MESSAGE.u_topology.a_write) memory_reads[TOPOLOGY + 1]++;

    // reply slots, copied into DOWN_REP by body_valid_2
    if (body_marked && `TB_MESSAGE.u_post.body_valid_2) memory_error(REPLIES, "reply byte read in its write cycle");
    if (`TB_MESSAGE.u_post.body_valid_2) memory_reads[REPLIES]++;
    body_marked  = reply_marked;
    reply_marked = `TB_EXECUTE.u_replies.write && `TB_EXECUTE.u_replies.write_address == `TB_EXECUTE.u_replies.read_address;
    if (reply_marked) memory_collisions[REPLIES]++;
    if (`TB_EXECUTE.u_replies.write) memory_writes[REPLIES]++;
    if (`TB_EXECUTE.execute_done) memory_write_uses[REPLIES]++;
    if (`TB_MESSAGE.u_post.down_rep_set) memory_read_uses[REPLIES]++;

    // DOWN_REP and UP_REQ, taken by the DPCD read of the cycle before
    if (box_read_before && down_rep_marked && `TB_DPCD.take_down_rep) memory_error(DOWN_REP, "DOWN_REP byte read in its write cycle");
    if (box_read_before && up_req_marked && `TB_DPCD.take_up_req) memory_error(UP_REQ, "UP_REQ byte read in its write cycle");
    if (box_read_before && `TB_DPCD.take_down_rep) memory_reads[DOWN_REP]++;
    if (box_read_before && `TB_DPCD.take_up_req) memory_reads[UP_REQ]++;
    box_read_before = `TB_DPCD.read;
    down_rep_marked = `TB_MESSAGE.u_post.u_down_rep.write &&
                      `TB_MESSAGE.u_post.u_down_rep.write_address == `TB_MESSAGE.u_post.u_down_rep.read_address;
    up_req_marked   = `TB_UP.u_up_req.write && `TB_UP.u_up_req.write_address == `TB_UP.u_up_req.read_address;
    if (down_rep_marked) memory_collisions[DOWN_REP]++;
    if (up_req_marked) memory_collisions[UP_REQ]++;
    if (`TB_MESSAGE.u_post.u_down_rep.write) memory_writes[DOWN_REP]++;
    if (`TB_UP.u_up_req.write) memory_writes[UP_REQ]++;
    if (`TB_MESSAGE.u_post.down_rep_set) memory_write_uses[DOWN_REP]++;
    if (`TB_UP.up_req_set) memory_write_uses[UP_REQ]++;
    if (box_read && address[19:6] == 14'h0050) memory_read_uses[DOWN_REP]++;
    if (box_read && address[19:6] == 14'h0058) memory_read_uses[UP_REQ]++;

    // up buffer, copied into UP_REQ
    if (up_buffer_marked && up_buffer_taken()) memory_error(UP_BUFFER, "up buffer byte read in its write cycle");
    if (up_buffer_taken()) memory_reads[UP_BUFFER]++;
    up_buffer_marked = `TB_UP.u_buffer.write && `TB_UP.u_buffer.write_address == `TB_UP.u_buffer.read_address;
    if (up_buffer_marked) memory_collisions[UP_BUFFER]++;
    if (`TB_UP.u_buffer.write) memory_writes[UP_BUFFER]++;
    if (`TB_UP.data_write) memory_write_uses[UP_BUFFER]++;
    if (`TB_UP.posted) memory_read_uses[UP_BUFFER]++;

    // UP_REP, taken into data_rdata from the second step of an UP_DATA read
    if (up_rep_taken() && up_rep_marked) memory_error(UP_REP, "UP_REP byte read in its write cycle");
    if (up_rep_taken()) memory_reads[UP_REP]++;
    up_rep_marked = `TB_UP.u_up_rep.write && `TB_UP.u_up_rep.write_address == `TB_UP.u_up_rep.read_address;
    if (up_rep_marked) memory_collisions[UP_REP]++;
    if (`TB_UP.u_up_rep.write) memory_writes[UP_REP]++;
    if (`TB_UP.chunk_end && `TB_UP.chunk_good) memory_write_uses[UP_REP]++;
    if (`TB_UP.data_read) memory_read_uses[UP_REP]++;
  end

  // asynchronous FIFOs in block RAM
  // The read port loads the head entry on every read cycle, also the entry
  // being written while the FIFO is empty, and that word is taken when the
  // FIFO is not empty in the cycle after the load. A taken word must be an
  // entry written since the read side's last flush, and not one written while
  // the read side was flushed, more than a write period before the load, and
  // no write of its address may follow the load, since the DP16KD returns an
  // undefined word for a read of the address the other port writes. The read
  // side still takes words written before a write reset until it has seen it.
  localparam int  FIFOS = 6;
  localparam real FIFO_WINDOW_PS = 8000.0;

  wire       fifo_wr_clk [FIFOS], fifo_rd_clk [FIFOS], fifo_push [FIFOS], fifo_pop [FIFOS];
  wire       fifo_empty [FIFOS], fifo_wr_flush [FIFOS], fifo_rd_flush [FIFOS];
  wire [9:0] fifo_wr_addr [FIFOS], fifo_rd_addr [FIFOS];

`define TB_FIFO_PROBE(n, path, bits) \
  assign fifo_wr_clk[n]  = path.wr_clk; \
  assign fifo_rd_clk[n]  = path.rd_clk; \
  assign fifo_push[n]    = path.push; \
  assign fifo_pop[n]     = path.pop; \
  assign fifo_empty[n]   = path.rd_empty; \
  assign fifo_wr_flush[n] = path.wr_flush & path.rd_flush; \
  assign fifo_rd_flush[n] = path.rd_flush; \
  assign fifo_wr_addr[n] = 10'(path.wr_bin[bits-1:0]); \
  assign fifo_rd_addr[n] = 10'(path.rd_addr_next);

  `TB_FIFO_PROBE(0, dut.u_link_rx.g_lane[0].u_fifo, 9)
  `TB_FIFO_PROBE(1, dut.u_link_rx.g_lane[1].u_fifo, 9)
  `TB_FIFO_PROBE(2, dut.u_link_rx.g_lane[2].u_fifo, 9)
  `TB_FIFO_PROBE(3, dut.u_link_rx.g_lane[3].u_fifo, 9)
  `TB_FIFO_PROBE(4, dut.u_logger.u_buffer, 10)
  `TB_FIFO_PROBE(5, dut.u_host.u_core.u_dump_data, 9)
`undef TB_FIFO_PROBE

  for (genvar n = 0; n < FIFOS; n++) begin : g_fifo_memory
    real written [1024];
    real load_time = 0.0;
    int  load_address = 0;
    bit  load_pending = 0;

    initial foreach (written[a]) written[a] = -1.0e12;

    always @(posedge fifo_wr_clk[n]) begin
      if (fifo_wr_flush[n]) begin
        foreach (written[a]) written[a] = -1.0e12;
      end else if (fifo_push[n]) begin
        written[fifo_wr_addr[n]] = $realtime;
        memory_writes[FIFO_MEMORY + n]++;
        memory_write_uses[FIFO_MEMORY + n]++;
      end
    end

    always @(posedge fifo_rd_clk[n]) begin
      real gap;

      if (fifo_rd_flush[n]) foreach (written[a]) written[a] = -1.0e12;
      if (fifo_pop[n]) memory_read_uses[FIFO_MEMORY + n]++;
      gap = load_time - written[load_address];
      if (load_pending && !fifo_empty[n]) begin
        memory_reads[FIFO_MEMORY + n]++;
        if (written[load_address] < -1.0e11)
          memory_error(FIFO_MEMORY + n, $sformatf("entry %0d taken but not written since the flush", load_address));
        else if (gap < FIFO_WINDOW_PS)
          memory_error(FIFO_MEMORY + n, $sformatf("entry %0d taken %0.0f ps after its write", load_address, gap));
      end else if (load_pending && gap < FIFO_WINDOW_PS && gap > -FIFO_WINDOW_PS) begin
        memory_collisions[FIFO_MEMORY + n]++;
      end
      load_pending = !fifo_rd_flush[n];
      load_time    = $realtime;
      load_address = fifo_rd_addr[n];
    end
  end

  // The training wait's end (link_train.wait_done) is made from compares
  // registered a cycle ahead on the count; in the wait it must equal the
  // compares of the count itself.
  longint train_wait_checks = 0;

  always @(posedge dut.u_link_rx.u_train.clk) begin
    if (!dut.u_link_rx.u_train.rst && dut.u_link_rx.u_train.state == dut.u_link_rx.u_train.T_WAIT) begin
      train_wait_checks++;
      if (dut.u_link_rx.u_train.wait_done !=
          ((dut.u_link_rx.u_train.count == 14'(dut.u_link_rx.u_train.WAIT_CYCLES - 1)) ||
           (dut.u_link_rx.u_train.retry && dut.u_link_rx.u_train.count == 14'(dut.u_link_rx.u_train.RETRY_CYCLES - 1))))
        error($sformatf("training wait: wait_done %0b at count %0d (retry %0b)", dut.u_link_rx.u_train.wait_done,
                        dut.u_link_rx.u_train.count, dut.u_link_rx.u_train.retry));
    end
  end

  // The eye ring and its head terms are reset at power-on only, and a retry
  // that keeps the eye reads them again. Their enables are cleared by the
  // link reset at any point of the link clock, so at every assertion of that
  // reset with keep_eye set they must all be 0. This block runs ahead of the
  // clear, so it reads the values from the link clock edge before.
  longint eye_hold_checks = 0;

  always @(posedge dut.u_link_rx.u_train.rst) begin
    if (dut.u_link_rx.u_sequencer.keep_eye) begin
      eye_hold_checks++;
      if (dut.u_link_rx.u_train.eye_enable_pair != '0 || dut.u_link_rx.u_train.eye_clear_pair != '0 ||
          dut.u_link_rx.u_train.eye_rotate_head || dut.u_link_rx.u_train.eye_clear_head)
        error($sformatf("eye ring moving at a link reset that keeps the eye: enable %05h, clear %05h, rotate %0b, head clear %0b",
                        dut.u_link_rx.u_train.eye_enable_pair, dut.u_link_rx.u_train.eye_clear_pair,
                        dut.u_link_rx.u_train.eye_rotate_head, dut.u_link_rx.u_train.eye_clear_head));
    end
  end

  task automatic memory_report();
    /*verilator no_inline_task*/
    bit cut_short;
    if (memory_reported) return;
    memory_reported = 1;

    $display("training wait: wait_done checked in %0d link cycles", train_wait_checks);
    if (train_wait_checks == 0) error("training wait: no link cycle in the wait was checked");
    $display("eye ring: checked at %0d link resets that keep the eye", eye_hold_checks);

    // a run stopped at its first error ends with rows and requests still
    // on their way, so the counts are shown but not checked
    cut_short = stop_on_error != 0 && errors > 0;
    for (int n = 0; n < MEMORIES; n++) begin
      if (n >= CAPTURE_ROWS && n < CAPTURE_ROWS + 4)
        $display("memory %0s: %0d cycles with a row, %0d with more than one", memory_name[n], memory_writes[n],
                 memory_taken[n]);
      else if (n >= FIFO_MEMORY)
        $display("memory %0s: %0d writes, %0d taken loads, %0d untaken loads within a write period of their write, %0d taken",
                 memory_name[n], memory_writes[n], memory_reads[n], memory_collisions[n], memory_taken[n]);
      else if (n == TOPOLOGY + 1)
        $display("memory %0s: %0d writes, each reading its own word unused, %0d reads taken", memory_name[n],
                 memory_writes[n], memory_reads[n]);
      else
        $display("memory %0s: %0d writes, %0d reads taken, %0d same-cycle collisions, %0d taken",
                 memory_name[n], memory_writes[n], memory_reads[n], memory_collisions[n], memory_taken[n]);
      if (cut_short) continue;
      if (memory_write_uses[n] > 0 && memory_writes[n] == 0)
        error($sformatf("memory %0s: no write seen after %0d events that write it", memory_name[n], memory_write_uses[n]));
      if (memory_read_uses[n] > 0 && memory_reads[n] == 0)
        error($sformatf("memory %0s: no taken read seen after %0d events that read it", memory_name[n], memory_read_uses[n]));
    end
    if (!cut_short && now_us() > 100.0 && (memory_core_cycles == 0 || memory_sdram_cycles == 0))
      error($sformatf("memory monitors ran %0d core and %0d sdram cycles in %0.1f us", memory_core_cycles,
                      memory_sdram_cycles, now_us()));
    if (staging_records > 0)
      $display("memory capture staging: %0d records, closest write to a taken read %0.0f ps", staging_records, staging_closest);
  endtask
`endif
