  // sideband message checks, bit by bit from their definitions
  function automatic byte unsigned header_crc(input bytes_t nibbles);
    byte unsigned crc = 0;
    foreach (nibbles[i])
      for (int b = 3; b >= 0; b--) begin
        bit feedback = crc[3] ^ nibbles[i][b];
        crc = {crc[2:0], 1'b0} & 8'h0F;
        if (feedback) crc = crc ^ 8'h03;
      end
    return crc;
  endfunction

  function automatic byte unsigned body_crc(input bytes_t data);
    byte unsigned crc = 0;
    foreach (data[i])
      for (int b = 7; b >= 0; b--) begin
        bit feedback = crc[7] ^ data[i][b];
        crc = crc << 1;
        if (feedback) crc = crc ^ 8'hD5;
      end
    return crc;
  endfunction

  function automatic bytes_t ascii_digits();
    bytes_t text;
    for (int i = 1; i <= 9; i++) text.push_back(8'h30 + i);
    return text;
  endfunction

  // message header fields
  typedef struct {
    int           lct;
    byte unsigned rad [8];
    bit           broadcast;
    bit           path;
    bit           seqno;
  } route_t;

  function automatic int header_bytes(input int lct);
    return 3 + lct / 2;
  endfunction

  function automatic bytes_t chunk_bytes(input route_t route, input int lcr, input bit somt, input bit eomt,
                                         input bytes_t part, input bit bad_header, input bit bad_body);
    bytes_t chunk, nibbles;
    int h = header_bytes(route.lct);
    chunk.push_back(8'((route.lct << 4) | lcr));
    for (int i = 0; i < h - 3; i++) chunk.push_back(route.rad[i]);
    chunk.push_back(8'({route.broadcast, route.path, 6'(part.size() + 1)}));
    chunk.push_back(8'({somt, eomt, 1'b0, route.seqno, 4'd0}));
    foreach (chunk[i]) begin
      nibbles.push_back(chunk[i] >> 4);
      if (i != h - 1) nibbles.push_back(chunk[i] & 8'h0F);
    end
    chunk[h - 1] = chunk[h - 1] | (header_crc(nibbles) ^ (bad_header ? 8'h01 : 8'h00));
    foreach (part[i]) chunk.push_back(part[i]);
    chunk.push_back(body_crc(part) ^ (bad_body ? 8'h01 : 8'h00));
    return chunk;
  endfunction

  // chunks of at most 48 bytes, each with its own body CRC
  function automatic void split_message(input route_t route, input int lcr, input bytes_t body,
                                        output bytes_t chunks [$]);
    int per_chunk = 48 - header_bytes(route.lct) - 1;
    int offset = 0;
    chunks.delete();
    do begin
      bytes_t part;
      int size = (body.size() - offset > per_chunk) ? per_chunk : body.size() - offset;
      for (int i = 0; i < size; i++) part.push_back(body[offset + i]);
      chunks.push_back(chunk_bytes(route, lcr, offset == 0, offset + size == body.size(), part, 0, 0));
      offset += size;
    end while (offset < body.size());
  endfunction

  // topology as the testbench loads it
  byte unsigned topology [8192];

  function automatic int record(input int node, input int offset);
    return 64 * node + offset;
  endfunction

  task automatic build_topology();
    /*verilator no_inline_task*/
    for (int i = 0; i < 8192; i++) topology[i] = 0;
    // node 0: branch with an input port, a branch below port 1 and a sink on port 2
    topology[record(0, 0)] = 2;
    topology[record(0, 1)] = 4;
    topology[record(0, 2)] = 8'h12;
    topology[record(0, 3)] = 8'hFF;
    topology[record(0, 20)] = 8'h0A;
    topology[record(0, 21)] = 8'h00;
    topology[record(0, 22)] = 8'h21;
    topology[record(0, 32)] = 8'hC8;
    topology[record(0, 33)] = 8'hFF;
    topology[record(0, 34)] = 8'h97;
    topology[record(0, 35)] = 1;
    topology[record(0, 36)] = 8'h9A;
    topology[record(0, 37)] = 2;
    topology[record(0, 38)] = 8'h00;
    topology[record(0, 39)] = 8'hFF;
    // node 1: branch, its port 1 leads to sink 3, port 2 is an output with nothing on it
    topology[record(1, 0)] = 2;
    topology[record(1, 1)] = 3;
    topology[record(1, 2)] = 8'h12;
    topology[record(1, 3)] = 8'hFF;
    topology[record(1, 20)] = 8'h05;
    topology[record(1, 21)] = 8'h00;
    topology[record(1, 22)] = 8'h12;
    topology[record(1, 32)] = 8'hC8;
    topology[record(1, 33)] = 8'hFF;
    topology[record(1, 34)] = 8'h9A;
    topology[record(1, 35)] = 3;
    topology[record(1, 36)] = 8'h90;
    topology[record(1, 37)] = 8'hFF;
    // nodes 2 and 3: sinks with EDIDs 0 and 1
    topology[record(2, 0)] = 3;
    topology[record(2, 2)] = 8'h11;
    topology[record(2, 3)] = 0;
    topology[record(2, 20)] = 8'h03;
    topology[record(2, 21)] = 8'h20;
    topology[record(2, 22)] = 8'h11;
    topology[record(3, 0)] = 3;
    topology[record(3, 2)] = 8'h12;
    topology[record(3, 3)] = 1;
    topology[record(3, 20)] = 8'h02;
    topology[record(3, 21)] = 8'h80;
    topology[record(3, 22)] = 8'h11;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 16; i++) topology[record(n, 4 + i)] = 8'(16 * n + i + 8'h40);
      for (int i = 0; i < 64; i++) topology[2048 + 64 * n + i] = 8'(n * 64 + i * 5 + 1);
    end
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < 256; i++) topology[4096 + 256 * e + i] = 8'(i * 7 + e * 3 + 2);
  endtask

  task automatic store_topology(input int first, input int last);
    /*verilator no_inline_task*/
    reg_write32(16'h0634, 32'(first));
    for (int a = first; a < last; a += 4)
      reg_write32(16'h0638, {topology[a + 3], topology[a + 2], topology[a + 1], topology[a]});
  endtask

  task automatic load_topology();
    /*verilator no_inline_task*/
    build_topology();
    foreach (topology_regions[r]) store_topology(topology_regions[r][0], topology_regions[r][1]);
  endtask

  int topology_regions [3][2] = '{'{0, 256}, '{2048, 2304}, '{4096, 4608}};

  // expected replies, written from the message tables
  int model_pbn [64];
  bit model_pbn_valid [64];

  function automatic bytes_t guid_of(input int node);
    bytes_t guid;
    for (int i = 0; i < 16; i++) guid.push_back(topology[record(node, 4 + i)]);
    return guid;
  endfunction

  function automatic bytes_t nak_body(input byte unsigned id, input int branch, input int reason);
    bytes_t reply;
    reply.push_back(id | 8'h80);
    reply = {reply, guid_of(branch)};
    reply.push_back(8'(reason));
    reply.push_back(8'h00);
    return reply;
  endfunction

  function automatic byte unsigned request_byte(input bytes_t body, input int index);
    return (index < body.size()) ? body[index] : 8'h00;
  endfunction

  function automatic bytes_t model_reply(input route_t route, input bytes_t body, input bit crc_fail);
    bytes_t reply;
    int node = 0, branch = 0;
    byte unsigned id = request_byte(body, 0);
    int port;
    int child;
    int ports;
    // routing
    if (!route.broadcast && route.lct > 1) begin
      for (int h = 0; h < route.lct - 1; h++) begin
        int p = (h % 2 == 0) ? route.rad[h / 2] >> 4 : route.rad[h / 2] & 15;
        if (topology[record(node, 0)] != 2) return nak_body(id, branch, 4);
        branch = node;
        if (p >= topology[record(node, 1)] || !topology[record(node, 32 + 2 * p)][7] ||
            topology[record(node, 33 + 2 * p)] >= 32)
          return nak_body(id, branch, 4);
        node = topology[record(node, 33 + 2 * p)];
      end
      if (topology[record(node, 0)] != 2) return nak_body(id, branch, 4);
      branch = node;
    end
    if (crc_fail) return nak_body(id, branch, 3);
    if (body.size() > 128 || id[7]) return nak_body(id, branch, 4);
    ports = topology[record(branch, 1)];
    if (id == 8'h01) begin
      int count = 0;
      reply.push_back(8'h01);
      reply = {reply, guid_of(branch)};
      reply.push_back(0);
      for (int p = 0; p < ports; p++) begin
        byte unsigned info = topology[record(branch, 32 + 2 * p)];
        if (!info[7]) continue;
        count++;
        reply.push_back({info[6], info[5:3], 4'(p)});
        reply.push_back({info[2], info[1], info[0], 5'd0});
        if (!info[6]) begin
          child = topology[record(branch, 33 + 2 * p)];
          if (child < 32) begin
            reply.push_back(topology[record(child, 2)]);
            reply = {reply, guid_of(child)};
            reply.push_back(topology[record(child, 22)]);
          end else for (int i = 0; i < 18; i++) reply.push_back(0);
        end
      end
      reply[17] = 8'(count);
      return reply;
    end
    if (id == 8'h14) begin
      for (int v = 0; v < 64; v++) model_pbn_valid[v] = 0;
      reply.push_back(8'h14);
      return reply;
    end
    if (!(id inside {8'h10, 8'h11, 8'h12, [8'h20:8'h25]})) return nak_body(id, branch, 4);
    port = request_byte(body, 1) >> 4;
    if (port >= ports || !topology[record(branch, 32 + 2 * port)][7]) return nak_body(id, branch, 4);
    child = topology[record(branch, 33 + 2 * port)];
    if (id inside {[8'h20:8'h23]} && child >= 32) return nak_body(id, branch, 4);
    case (id)
      8'h10: begin
        int full = (child < 32) ? {topology[record(child, 20)], topology[record(child, 21)]} : 0;
        int sum = 0;
        int available;
        for (int v = 1; v < 64; v++) if (model_pbn_valid[v]) sum += model_pbn[v];
        available = {topology[record(0, 20)], topology[record(0, 21)]} - sum;
        if (available < 0) available = 0;
        if (available > full) available = full;
        reply = '{8'h10, 8'(port << 4), 8'(full >> 8), 8'(full), 8'(available >> 8), 8'(available)};
      end
      8'h11: begin
        int vcid = request_byte(body, 2);
        int pbn = {request_byte(body, 3), request_byte(body, 4)};
        int sum = 0;
        int old;
        if (vcid == 0 || vcid > 63) return nak_body(id, branch, 4);
        for (int v = 1; v < 64; v++) if (model_pbn_valid[v]) sum += model_pbn[v];
        old = model_pbn_valid[vcid] ? model_pbn[vcid] : 0;
        if (pbn > old && pbn - old > {topology[record(0, 20)], topology[record(0, 21)]} - sum)
          return nak_body(id, branch, 10);
        model_pbn[vcid] = pbn;
        model_pbn_valid[vcid] = (pbn != 0);
        reply = '{8'h11, 8'(port << 4), 8'(vcid), 8'(pbn >> 8), 8'(pbn)};
      end
      8'h12: begin
        int vcid = request_byte(body, 2);
        int pbn;
        if (vcid == 0 || vcid > 63) return nak_body(id, branch, 4);
        pbn = model_pbn_valid[vcid] ? model_pbn[vcid] : 0;
        reply = '{8'h12, 8'(port << 4), 8'(pbn >> 8), 8'(pbn)};
      end
      8'h20: begin
        int address = {request_byte(body, 1) & 15, request_byte(body, 2), request_byte(body, 3)};
        int count = request_byte(body, 4);
        reply = '{8'h20, 8'(port), 8'(count)};
        for (int i = 0; i < count; i++)
          reply.push_back((address + i < 64) ? topology[2048 + 64 * child + address + i] : 8'h00);
      end
      8'h22: begin
        int writes = request_byte(body, 1) & 3;
        int index = 2;
        int offset = 0;
        int edid = topology[record(child, 3)];
        int device, count;
        for (int w = 0; w < writes; w++) begin
          device = request_byte(body, index);
          count = request_byte(body, index + 1);
          if (device == 8'h50) begin
            if (count > 0) offset = request_byte(body, index + 2);
          end else if (device != 8'h30 || (count > 0 && request_byte(body, index + 2) != 0))
            return nak_body(id, branch, 9);
          index += 3 + count;
        end
        device = request_byte(body, index);
        count = request_byte(body, index + 1);
        if (device != 8'h50 || edid >= 16) return nak_body(id, branch, 9);
        reply = '{8'h22, 8'(port), 8'(count)};
        for (int i = 0; i < count; i++) reply.push_back(topology[4096 + 256 * edid + ((offset + i) & 255)]);
      end
      8'h21, 8'h23: reply = '{id, 8'(port)};
      default: reply = '{id, 8'(port << 4)};
    endcase
    return reply;
  endfunction

  // source side: DOWN_REQ writes of up to 16 bytes
  task automatic write_box(input logic [19:0] box, input bytes_t chunk, input int first, input int count);
    /*verilator no_inline_task*/
    for (int offset = first; offset < first + count; offset += 16) begin
      bytes_t data;
      for (int i = offset; i < first + count && i < offset + 16; i++) data.push_back(chunk[i]);
      aux_write(box + 20'(offset), data);
    end
  endtask

  task automatic send_chunks(input bytes_t chunks [$]);
    /*verilator no_inline_task*/
    foreach (chunks[c]) write_box(20'h01000, chunks[c], 0, chunks[c].size());
  endtask

  task automatic send_request(input route_t route, input bytes_t body);
    /*verilator no_inline_task*/
    bytes_t chunks [$];
    split_message(route, route.lct - 1, body, chunks);
    send_chunks(chunks);
  endtask

  function automatic route_t route_to(input int lct, input byte unsigned rad0, input bit seqno);
    route_t route;
    route.lct = lct;
    foreach (route.rad[i]) route.rad[i] = 0;
    route.rad[0] = rad0;
    route.broadcast = 0;
    route.path = 0;
    route.seqno = seqno;
    return route;
  endfunction

  // service vector and DOWN_REP
  task automatic wait_flag(input int bit_index, input int within_cycles, output bit seen);
    /*verilator no_inline_task*/
    longint deadline = cycle + within_cycles;
    byte unsigned value;
    seen = 0;
    while (!seen && cycle < deadline) begin
      aux_read_byte(20'h02003, value);
      seen = value[bit_index];
    end
  endtask

  task automatic read_box(input logic [19:0] box, output bytes_t data);
    /*verilator no_inline_task*/
    bytes_t part;
    data.delete();
    for (int offset = 0; offset < 48; offset += 16) begin
      aux_read(box + 20'(offset), 16, part);
      data = {data, part};
    end
  endtask

  task automatic clear_flag(input int bit_index);
    /*verilator no_inline_task*/
    aux_write_byte(20'h02003, 8'(1 << bit_index));
  endtask

  // reads every chunk of one reply and compares each box byte for byte
  task automatic expect_reply(input route_t route, input bytes_t expected, input string what);
    /*verilator no_inline_task*/
    bytes_t chunks [$];
    route_t reply_route = route;
    reply_route.broadcast = 0;
    split_message(reply_route, 0, expected, chunks);
    foreach (chunks[c]) begin
      bytes_t box, padded;
      bit seen;
      wait_flag(4, 30000, seen);
      check(seen, $sformatf("%s: DOWN_REP_MSG_RDY for chunk %0d", what, c));
      if (!seen) return;
      read_box(20'h01400, box);
      padded = chunks[c];
      while (padded.size() < 48) padded.push_back(0);
      expect_bytes(box, padded, $sformatf("%s, chunk %0d of %0d", what, c, chunks.size()));
      clear_flag(4);
    end
  endtask

  task automatic transaction(input route_t route, input bytes_t body, input string what);
    /*verilator no_inline_task*/
    bytes_t expected = model_reply(route, body, 0);
    send_request(route, body);
    expect_reply(route, expected, what);
  endtask

  // events
  int events_reply = 0, events_up = 0;
  int events_error [5] = '{0, 0, 0, 0, 0};
  logic [23:0] last_reply_event;

  always @(posedge clk) begin
    if (event_reply_valid) begin
      events_reply++;
      last_reply_event <= event_reply_data;
      check(event_reply_code == 8'h20, "reply event code");
    end
    if (event_up_valid) begin
      events_up++;
      check(event_up_code == 8'h21 && event_up_data[6:0] == 7'h02, "up request event");
    end
    if (event_error_valid) begin
      check(event_error_code == 8'h22 && event_error_data < 5, "protocol error event");
      if (event_error_data < 5) events_error[event_error_data]++;
    end
  end

  // every chunk is readable within 3,000 cycles of the frame that completed its
  // request or freed the box, the last request frame before it
  longint last_request_end = 0;
  int     post_latency_worst = 0;
  int     post_count = 0;

  always @(posedge clk) begin
    if (aux_request_end && aux_request_good) last_request_end <= cycle;
    if (u_engine.down_rep_set) begin
      automatic int latency = int'(cycle - last_request_end);
      post_count++;
      if (latency > post_latency_worst) post_latency_worst = latency;
      check(latency <= 3000, $sformatf("chunk readable %0d cycles after the last request frame", latency));
    end
  end

  // DOWN_REP never changes while DOWN_REP_MSG_RDY is set
  always @(posedge clk) begin
    if (u_engine.u_post.box_write && u_engine.down_rep_ready)
      check(0, "DOWN_REP written while DOWN_REP_MSG_RDY is set");
  end

  // irq_count steps between two good output frames
  int irq_step_largest = 0;
  int last_irq_seen = -1;

  task automatic note_irq(input int irq);
    /*verilator no_inline_task*/
    if (last_irq_seen >= 0) begin
      int step = (irq - last_irq_seen) & 3;
      if (step > irq_step_largest) irq_step_largest = step;
    end
    last_irq_seen = irq;
  endtask

  logic [31:0] counter_value;

  task automatic read_counter(input logic [15:0] address, output int value);
    /*verilator no_inline_task*/
    reg_read32(address, counter_value);
    value = int'(counter_value);
  endtask

  // tests
  task automatic test_crc();
    /*verilator no_inline_task*/
    bytes_t digits = ascii_digits();
    bytes_t nibbles;
    $display("test crc");
    foreach (digits[i]) begin
      nibbles.push_back(digits[i] >> 4);
      nibbles.push_back(digits[i] & 15);
    end
    check(header_crc(nibbles) == 8'h0E, $sformatf("testbench CRC-4 check value %h", header_crc(nibbles)));
    check(body_crc(digits) == 8'hBC, $sformatf("testbench CRC-8 check value %h", body_crc(digits)));
  endtask

  task automatic test_enumerate();
    /*verilator no_inline_task*/
    route_t route;
    $display("test enumerate");
    route = route_to(1, 0, 0);
    transaction(route, '{8'h01}, "LINK_ADDRESS of node 0");
    route = route_to(2, 8'h10, 1);
    transaction(route, '{8'h01}, "LINK_ADDRESS of node 1 through port 1");
    route = route_to(1, 0, 0);
    transaction(route, '{8'h20, 8'h20, 8'h00, 8'h00, 8'd16}, "REMOTE_DPCD_READ of node 2");
    transaction(route, '{8'h20, 8'h20, 8'h00, 8'h3C, 8'd8}, "REMOTE_DPCD_READ across the end of the image");
    transaction(route, '{8'h20, 8'h20, 8'h00, 8'h00, 8'd120}, "REMOTE_DPCD_READ of 120 bytes");
    transaction(route, '{8'h22, 8'h21, 8'h50, 8'd1, 8'h10, 8'h00, 8'h50, 8'd32}, "REMOTE_I2C_READ of node 2's EDID");
    route = route_to(2, 8'h10, 1);
    transaction(route, '{8'h22, 8'h12, 8'h30, 8'd1, 8'h00, 8'h00, 8'h50, 8'd1, 8'hF0, 8'h00, 8'h50, 8'd128},
                "REMOTE_I2C_READ of node 3's EDID, wrapping");
    transaction(route, '{8'h20, 8'h10, 8'h00, 8'h00, 8'd4}, "REMOTE_DPCD_READ of node 3");
  endtask

  task automatic test_requests();
    /*verilator no_inline_task*/
    route_t route = route_to(1, 0, 0);
    $display("test requests");
    transaction(route, '{8'h10, 8'h10}, "ENUM_PATH_RESOURCES of port 1");
    transaction(route, '{8'h11, 8'h10, 8'd1, 8'h03, 8'hE8, 8'h00}, "ALLOCATE_PAYLOAD of 1,000");
    transaction(route, '{8'h10, 8'h20}, "ENUM_PATH_RESOURCES after an allocation");
    transaction(route, '{8'h11, 8'h10, 8'd2, 8'h07, 8'hD0, 8'h00}, "ALLOCATE_PAYLOAD beyond the available PBN");
    transaction(route, '{8'h11, 8'h10, 8'd2, 8'h01, 8'h00, 8'h00}, "ALLOCATE_PAYLOAD of ID 2");
    transaction(route, '{8'h12, 8'h10, 8'd1}, "QUERY_PAYLOAD of ID 1");
    transaction(route, '{8'h10, 8'h20}, "ENUM_PATH_RESOURCES of port 2");
    transaction(route, '{8'h12, 8'h10, 8'd2}, "QUERY_PAYLOAD of port 1 after a reply for port 2");
    transaction(route, '{8'h11, 8'h10, 8'd1, 8'h00, 8'h00, 8'h00}, "ALLOCATE_PAYLOAD of PBN 0");
    transaction(route, '{8'h12, 8'h10, 8'd1}, "QUERY_PAYLOAD of a freed ID");
    transaction(route, '{8'h14}, "CLEAR_PAYLOAD_ID_TABLE");
    transaction(route, '{8'h12, 8'h10, 8'd2}, "QUERY_PAYLOAD after the clear");
    transaction(route, '{8'h21, 8'h20, 8'h00, 8'h10, 8'd2, 8'hAA, 8'hBB}, "REMOTE_DPCD_WRITE");
    transaction(route, '{8'h23, 8'h20, 8'h50, 8'd1, 8'h00}, "REMOTE_I2C_WRITE");
    transaction(route, '{8'h24, 8'h10}, "POWER_UP_PHY");
    transaction(route, '{8'h25, 8'h20}, "POWER_DOWN_PHY");
    route.broadcast = 1;
    route.lct = 3;
    route.rad[0] = 8'h12;
    transaction(route, '{8'h01}, "broadcast LINK_ADDRESS answered by node 0");
  endtask

  task automatic test_naks();
    /*verilator no_inline_task*/
    route_t route = route_to(1, 0, 0);
    bytes_t chunks [$];
    bytes_t long_body;
    int naks_before, naks_after, body_before, body_after;
    $display("test naks");
    read_counter(16'h060C, naks_before);
    read_counter(16'h0614, body_before);
    transaction(route, '{8'h7F}, "unknown request, reason 4");
    transaction(route, '{8'h10, 8'h50}, "missing port, reason 4");
    transaction(route, '{8'h10, 8'h30}, "port not present, reason 4");
    transaction(route, '{8'h20, 8'h00, 8'h00, 8'h00, 8'd1}, "REMOTE_DPCD_READ of an input port, reason 4");
    transaction(route, '{8'h22, 8'h20, 8'h51, 8'd1}, "I2C read of another device, reason 9");
    transaction(route, '{8'h22, 8'h21, 8'h30, 8'd1, 8'h01, 8'h00, 8'h50, 8'd4}, "segment pointer other than 0, reason 9");
    transaction(route, '{8'h22, 8'h21, 8'h52, 8'd1, 8'h01, 8'h00, 8'h50, 8'd4}, "I2C write to another device, reason 9");
    transaction(route, '{8'h11, 8'h10, 8'd64, 8'h00, 8'h10, 8'h00}, "ALLOCATE_PAYLOAD of ID 64, reason 4");
    route = route_to(2, 8'h20, 0);
    transaction(route, '{8'h01}, "path ending on a sink, reason 4");
    route = route_to(3, 8'h21, 0);
    transaction(route, '{8'h01}, "path through a sink, reason 4");
    route = route_to(2, 8'h30, 0);
    transaction(route, '{8'h01}, "hop to a missing port, reason 4");
    route = route_to(3, 8'h12, 0);
    transaction(route, '{8'h01}, "hop to a port with no child, reason 4");
    route = route_to(3, 8'h11, 0);
    transaction(route, '{8'h20, 8'h10, 8'h00, 8'h00, 8'd2}, "REMOTE_DPCD_READ two hops down");
    route = route_to(1, 0, 1);
    long_body.push_back(8'h21);
    long_body.push_back(8'h20);
    long_body.push_back(8'h00);
    long_body.push_back(8'h00);
    long_body.push_back(8'd135);
    for (int i = 0; i < 135; i++) long_body.push_back(8'(i));
    transaction(route, long_body, "request of 140 body bytes, reason 4");
    // a body CRC failure in the second chunk
    begin
      bytes_t first, second;
      bytes_t expected;
      route = route_to(1, 0, 0);
      first = '{8'h21, 8'h20, 8'h00, 8'h00, 8'd3};
      second = '{8'h01, 8'h02, 8'h03};
      chunks.delete();
      chunks.push_back(chunk_bytes(route, 0, 1, 0, first, 0, 0));
      chunks.push_back(chunk_bytes(route, 0, 0, 1, second, 0, 1));
      expected = model_reply(route, {first, second}, 1);
      send_chunks(chunks);
      expect_reply(route, expected, "body CRC failure, reason 3");
    end
    read_counter(16'h060C, naks_after);
    read_counter(16'h0614, body_after);
    check(naks_after - naks_before == 15, $sformatf("MSG_NAKS counted %0d", naks_after - naks_before));
    check(body_after - body_before == 1, $sformatf("MSG_BODY_ERRORS counted %0d", body_after - body_before));
  endtask

  task automatic test_chunk_errors();
    /*verilator no_inline_task*/
    route_t route = route_to(1, 0, 0);
    bytes_t chunks [$];
    bytes_t chunk;
    int header_before, protocol_before, header_after, protocol_after;
    int kinds [5];
    bit seen;
    $display("test chunk_errors");
    kinds = events_error;
    read_counter(16'h0610, header_before);
    read_counter(16'h0618, protocol_before);
    // header CRC: dropped, no reply
    chunk = chunk_bytes(route, 0, 1, 1, '{8'h01}, 1, 0);
    write_box(20'h01000, chunk, 0, chunk.size());
    // no message in assembly
    chunk = chunk_bytes(route, 0, 0, 1, '{8'h01}, 0, 0);
    write_box(20'h01000, chunk, 0, chunk.size());
    // a write that skips bytes
    chunk = chunk_bytes(route, 0, 1, 1, '{8'h01}, 0, 0);
    write_box(20'h01000, chunk, 0, 2);
    write_box(20'h01000, chunk, 3, 2);
    // SOMT while the same seqno is in assembly: the new message replaces it
    chunk = chunk_bytes(route, 0, 1, 0, '{8'h20, 8'h20}, 0, 0);
    write_box(20'h01000, chunk, 0, chunk.size());
    split_message(route, 0, '{8'h24, 8'h10}, chunks);
    send_chunks(chunks);
    expect_reply(route, model_reply(route, '{8'h24, 8'h10}, 0), "message after a replaced one");
    // a write past the end of the chunk
    chunk = chunk_bytes(route, 0, 1, 1, '{8'h01}, 0, 0);
    chunk.push_back(8'h00);
    write_box(20'h01000, chunk, 0, chunk.size());
    expect_reply(route, model_reply(route, '{8'h01}, 0), "chunk completed before the extra byte");
    wait_flag(4, 5000, seen);
    check(!seen, "no reply to dropped chunks");
    read_counter(16'h0610, header_after);
    read_counter(16'h0618, protocol_after);
    check(header_after - header_before == 1, "MSG_HEADER_ERRORS");
    check(protocol_after - protocol_before == 4, $sformatf("MSG_PROTOCOL_ERRORS counted %0d", protocol_after - protocol_before));
    check(events_error[0] - kinds[0] == 1 && events_error[2] - kinds[2] == 2 && events_error[4] - kinds[4] == 2,
          $sformatf("protocol error events %0d %0d %0d %0d %0d", events_error[0] - kinds[0], events_error[1] - kinds[1],
                    events_error[2] - kinds[2], events_error[3] - kinds[3], events_error[4] - kinds[4]));
  endtask

  // event and MSG_PROTOCOL_ERRORS counts since a start
  task automatic expect_errors(input int kinds [5], input int protocol_before, input int expected [5],
                               input string what);
    /*verilator no_inline_task*/
    int protocol_after, protocol_expected = 0;
    int seen [5];
    bit same = 1;
    repeat (20) @(posedge clk);
    read_counter(16'h0618, protocol_after);
    foreach (seen[k]) begin
      seen[k] = events_error[k] - kinds[k];
      if (seen[k] != expected[k]) same = 0;
      if (k > 0) protocol_expected += expected[k];
    end
    check(same, $sformatf("%s: error events of kinds 0 to 4 %0d %0d %0d %0d %0d", what,
                                      seen[0], seen[1], seen[2], seen[3], seen[4]));
    check(protocol_after - protocol_before == protocol_expected,
          $sformatf("%s: MSG_PROTOCOL_ERRORS counted %0d", what, protocol_after - protocol_before));
  endtask

  // a chunk dropped after its header starts, extends and replaces nothing
  task automatic test_dropped_chunks();
    /*verilator no_inline_task*/
    route_t route = route_to(1, 0, 0);
    bytes_t chunk, body, first, second;
    int protocol_before;
    int kinds [5];
    bit seen;
    $display("test dropped_chunks");

    // one chunk written with a gap after its header, then a request of its seqno
    kinds = events_error;
    read_counter(16'h0618, protocol_before);
    body = '{8'h01};
    repeat (29) body.push_back(8'h00);
    chunk = chunk_bytes(route, 0, 1, 1, body, 0, 0);
    write_box(20'h01000, chunk, 0, 16);
    write_box(20'h01000, chunk, 20, chunk.size() - 20);
    transaction(route, '{8'h10, 8'h10}, "request after a chunk with a gap");
    expect_errors(kinds, protocol_before, '{0, 0, 0, 0, 1}, "chunk with a gap");

    // first chunk with a gap, then the last chunk whole
    kinds = events_error;
    read_counter(16'h0618, protocol_before);
    body = '{8'h01};
    repeat (43) body.push_back(8'h00);
    chunk = chunk_bytes(route, 0, 1, 0, body, 0, 0);
    write_box(20'h01000, chunk, 0, 16);
    write_box(20'h01000, chunk, 20, chunk.size() - 20);
    body.delete();
    repeat (16) body.push_back(8'h00);
    chunk = chunk_bytes(route, 0, 0, 1, body, 0, 0);
    write_box(20'h01000, chunk, 0, chunk.size());
    wait_flag(4, 5000, seen);
    check(!seen, "no reply to a last chunk after a dropped first chunk");
    expect_errors(kinds, protocol_before, '{0, 0, 1, 0, 1}, "last chunk after a dropped first chunk");

    // a first chunk restarted at offset 0 by a last chunk of its seqno
    kinds = events_error;
    read_counter(16'h0618, protocol_before);
    route = route_to(1, 0, 1);
    chunk = chunk_bytes(route, 0, 1, 0, '{8'h01, 8'h00, 8'h00, 8'h00}, 0, 0);
    write_box(20'h01000, chunk, 0, 5);
    chunk = chunk_bytes(route, 0, 0, 1, '{8'h00}, 0, 0);
    write_box(20'h01000, chunk, 0, chunk.size());
    wait_flag(4, 5000, seen);
    check(!seen, "no reply to a last chunk after a restarted first chunk");
    expect_errors(kinds, protocol_before, '{0, 0, 1, 0, 0}, "last chunk after a restarted first chunk");

    // a dropped SOMT chunk between the two chunks of a message
    kinds = events_error;
    read_counter(16'h0618, protocol_before);
    route = route_to(1, 0, 0);
    first = '{8'h20, 8'h20, 8'h00};
    second = '{8'h00, 8'd4};
    chunk = chunk_bytes(route, 0, 1, 0, first, 0, 0);
    write_box(20'h01000, chunk, 0, chunk.size());
    chunk = chunk_bytes(route, 0, 1, 1, '{8'h01, 8'h00}, 0, 0);
    write_box(20'h01000, chunk, 0, 4);
    write_box(20'h01000, chunk, 5, chunk.size() - 5);
    chunk = chunk_bytes(route, 0, 0, 1, second, 0, 0);
    write_box(20'h01000, chunk, 0, chunk.size());
    expect_reply(route, model_reply(route, {first, second}, 0), "message kept across a dropped SOMT chunk");
    expect_errors(kinds, protocol_before, '{0, 0, 0, 0, 1}, "dropped SOMT chunk");
    wait_flag(4, 5000, seen);
    check(!seen, "no further reply after the dropped chunks");
  endtask

  // cycles of the chunk end in DOWN_REQ and of a write to UP_REP
  int     meeting_chunk_last = -1;
  longint down_chunk_end_cycle = -1;
  longint up_box_write_cycle = -1;

  always @(posedge clk) if (u_engine.box_write) begin
    if (u_engine.box_up) up_box_write_cycle <= cycle;
    else if (int'(u_engine.box_offset) == meeting_chunk_last) down_chunk_end_cycle <= cycle;
  end

  // An AUX write ends an SOMT chunk that replaces the message of its seqno
  // (kind 2) and goes a byte past it (kind 4), while a DPCD_DATA write skips
  // bytes of UP_REP (kind 4). The DPCD_DATA write is placed at every core cycle
  // from 15 before to 15 after the chunk's last byte and takes the next cycle
  // free of AUX accesses, so the two kind 4 errors can come one cycle apart.
  task automatic test_meeting_errors();
    /*verilator no_inline_task*/
    route_t route = route_to(1, 0, 0);
    bytes_t chunk, extended;
    longint start, requested, answered, chunk_end_after, landing_latency, landed;
    int header_before, header_after, protocol_before, failed;
    int kinds [5];
    int landed_first = 1000, landed_last = -1000, moved = 0, wrong = 0;
    string wrong_offsets = "";
    $display("test meeting_errors");

    chunk = chunk_bytes(route, 0, 1, 0, '{8'h24}, 0, 0);
    extended = chunk;
    repeat (3) extended.push_back(8'hA5);
    meeting_chunk_last = chunk.size() - 1;

    // first chunk alone, which starts the message and times the chunk end
    kinds = events_error;
    read_counter(16'h0618, protocol_before);
    @(negedge clk);
    start = cycle;
    aux_write(20'h01000, extended);
    chunk_end_after = down_chunk_end_cycle - start;
    expect_errors(kinds, protocol_before, '{0, 0, 0, 0, 1}, "SOMT chunk with a byte past it");

    for (int offset = -15; offset <= 15; offset++) begin
      // UP_REP at a chunk start, timing the register path with no AUX access
      reg_write32(16'h063C, 32'h01200);
      @(negedge clk);
      burst_register_write(16'h0640, 32'h10, requested, answered);
      landing_latency = up_box_write_cycle - requested;
      reg_write32(16'h063C, 32'h01205);
      kinds = events_error;
      read_counter(16'h0610, header_before);
      read_counter(16'h0618, protocol_before);

      @(negedge clk);
      start = cycle;
      fork
        aux_write(20'h01000, extended);
        begin
          wait_cycle(start + chunk_end_after + offset - landing_latency);
          burst_register_write(16'h0640, 32'h5A, requested, answered);
        end
      join
      landed = up_box_write_cycle - down_chunk_end_cycle;
      check(down_chunk_end_cycle - start == chunk_end_after,
            $sformatf("chunk end %0d cycles after the AUX write started, %0d in the first write", down_chunk_end_cycle - start,
                      chunk_end_after));
      check(landed == offset || landed == offset + 1,
            $sformatf("DPCD_DATA write placed %0d cycles from the chunk end landed at %0d", offset, landed));
      if (landed == offset + 1) moved++;
      if (landed < landed_first) landed_first = int'(landed);
      if (landed > landed_last) landed_last = int'(landed);

      failed = failures;
      expect_errors(kinds, protocol_before, '{0, 0, 1, 0, 2},
                    $sformatf("DPCD_DATA write placed %0d and landed %0d cycles from the chunk end", offset, landed));
      read_counter(16'h0610, header_after);
      check(header_after == header_before, $sformatf("DPCD_DATA write %0d cycles from the chunk end: MSG_HEADER_ERRORS counted %0d",
                                                     offset, header_after - header_before));
      if (failures != failed) begin
        wrong++;
        wrong_offsets = {wrong_offsets, $sformatf(" %0d", offset)};
      end
    end

    // the last replacing chunk's message completes and is answered
    kinds = events_error;
    read_counter(16'h0618, protocol_before);
    chunk = chunk_bytes(route, 0, 0, 1, '{8'h10}, 0, 0);
    write_box(20'h01000, chunk, 0, chunk.size());
    expect_reply(route, model_reply(route, '{8'h24, 8'h10}, 0), "message of the last replacing chunk");
    expect_errors(kinds, protocol_before, '{0, 0, 0, 0, 0}, "EOMT chunk after the sweep");
    meeting_chunk_last = -1;
    $display("meeting_errors: 31 DPCD_DATA writes of UP_REP placed -15 to 15 cycles from the DOWN_REQ chunk end landed %0d to %0d, %0d a cycle late behind an AUX access, %0d counted or logged wrong%s",
             landed_first, landed_last, moved, wrong, wrong_offsets);
  endtask

  // requests with LCT 12 to 15 down a chain of branches: node 0 port 1, node 1
  // port 2, then port 1 of nodes 4 to 15, so LCT l reaches node l + 1
  function automatic route_t chain_route(input int lct, input int last_port);
    route_t route = route_to(lct, 0, lct[0]);
    for (int h = 0; h < lct - 1; h++) begin
      int port = (h == 0) ? 1 : (h == 1) ? 2 : (h == lct - 2) ? last_port : 1;
      route.rad[h / 2] |= (h % 2 == 0) ? 8'(port << 4) : 8'(port);
    end
    return route;
  endfunction

  task automatic test_deep_routes();
    /*verilator no_inline_task*/
    route_t route;
    $display("test deep_routes");
    topology[record(1, 37)] = 4;
    for (int n = 4; n <= 16; n++) begin
      topology[record(n, 0)] = 2;
      topology[record(n, 1)] = 2;
      topology[record(n, 2)] = 8'h12;
      topology[record(n, 3)] = 8'hFF;
      for (int i = 0; i < 16; i++) topology[record(n, 4 + i)] = 8'(16 * n + i + 8'h40);
      topology[record(n, 20)] = 8'h01;
      topology[record(n, 21)] = 8'(n);
      topology[record(n, 22)] = 8'h11;
      topology[record(n, 32)] = 8'hC8;
      topology[record(n, 34)] = 8'h9A;
      topology[record(n, 35)] = (n == 16) ? 8'hFF : 8'(n + 1);
    end
    store_topology(record(1, 0), record(17, 0));

    for (int lct = 12; lct <= 15; lct++) begin
      route = chain_route(lct, 1);
      transaction(route, '{8'h01}, $sformatf("LINK_ADDRESS of node %0d at LCT %0d", lct + 1, lct));
      transaction(route, '{8'h10, 8'h10}, $sformatf("ENUM_PATH_RESOURCES at LCT %0d", lct));
    end
    route = chain_route(15, 3);
    transaction(route, '{8'h01}, "LCT 15 with a missing port at the last hop, reason 4");
    route = route_to(12, 8'h73, 0);
    route.rad[1] = 8'hC9;
    route.rad[2] = 8'hF8;
    route.rad[3] = 8'h23;
    route.rad[4] = 8'h59;
    transaction(route, '{8'h10, 8'h10}, "LCT 12 with a missing port at the first hop, reason 4");
    route = route_to(15, 8'h12, 1);
    route.broadcast = 1;
    transaction(route, '{8'h01}, "broadcast LINK_ADDRESS at LCT 15");

    topology[record(1, 37)] = 8'hFF;
    for (int a = record(4, 0); a < record(17, 0); a++) topology[a] = 0;
    store_topology(record(1, 0), record(17, 0));
  endtask

  // three requests are held, a fourth is dropped
  task automatic test_room();
    /*verilator no_inline_task*/
    route_t route, first, second, third;
    int kinds3;
    int requests_before, requests_after, held;
    logic [31:0] status;
    $display("test room");
    kinds3 = events_error[3];
    read_counter(16'h0604, requests_before);
    // three routes, so that every reply header is checked against its own request
    first  = route_to(1, 0, 0);
    second = route_to(2, 8'h10, 1);
    third  = route_to(3, 8'h11, 0);
    send_request(first, '{8'h24, 8'h10});
    send_request(second, '{8'h25, 8'h10});
    send_request(third, '{8'h24, 8'h20});
    repeat (3000) @(posedge clk);
    reg_read32(16'h0600, status);
    check(status[3] && status[1], "MSG_STATUS shows a held reply and DOWN_REP_MSG_RDY");
    route = route_to(1, 0, 1);
    send_request(route, '{8'h25, 8'h20});
    check(events_error[3] == kinds3 + 1, "a fourth request is dropped as a protocol error");
    expect_reply(first, model_reply(first, '{8'h24, 8'h10}, 0), "first of three");
    expect_reply(second, model_reply(second, '{8'h25, 8'h10}, 0), "second of three");
    expect_reply(third, model_reply(third, '{8'h24, 8'h20}, 0), "third of three");
    read_counter(16'h0604, requests_after);
    check(requests_after - requests_before == 3, "MSG_DOWN_REQUESTS counts accepted requests");
    reg_read32(16'h061C, status);
    held = int'(status);
    check(held > 3000, $sformatf("REPLY_TIME %0d of a held reply includes the hold", held));
    reg_read32(16'h0620, status);
    check(int'(status) >= held, "REPLY_TIME_MAX");
    reg_write32(16'h0620, 32'd0);
    reg_read32(16'h0620, status);
    check(status == 0, "REPLY_TIME_MAX cleared by a write");
  endtask

  // up requests through the control core's registers
  bytes_t up_chunk;

  task automatic core_up_load(input int id);
    /*verilator no_inline_task*/
    route_t route = route_to(1, 0, 0);
    bytes_t body;
    body.push_back(8'h02);
    for (int i = 0; i < 16; i++) body.push_back(8'(i + id));
    body.push_back(8'h05);
    up_chunk = chunk_bytes(route, 0, 1, 1, body, 0, 0);
    reg_write32(16'h062C, 32'd0);
    for (int i = 0; i < up_chunk.size(); i += 4)
      reg_write32(16'h0630, {request_byte(up_chunk, i + 3), request_byte(up_chunk, i + 2),
                             request_byte(up_chunk, i + 1), request_byte(up_chunk, i)});
  endtask

  task automatic core_up_post();
    /*verilator no_inline_task*/
    reg_write32(16'h0624, {18'd0, 6'(up_chunk.size()), 7'd0, 1'b1});
  endtask

  task automatic core_up_request(input int id);
    /*verilator no_inline_task*/
    core_up_load(id);
    core_up_post();
  endtask

  task automatic test_up();
    /*verilator no_inline_task*/
    bytes_t box, padded, reply_chunk;
    logic [31:0] status, word;
    route_t route = route_to(1, 0, 0);
    int posted;
    bit seen;
    $display("test up");
    aux_write_byte(20'h00111, 8'h01);
    core_up_request(0);
    reg_read32(16'h0628, status);
    check(status[3] && !status[0], "post refused while UP_REQ_EN is clear");
    aux_write_byte(20'h00111, 8'h03);
    posted = events_up;
    core_up_request(0);
    wait_flag(5, 10000, seen);
    check(seen, "UP_REQ_MSG_RDY set");
    check(events_up == posted + 1, "up request event");
    reg_read32(16'h0628, status);
    check(status[0] && !status[3] && !status[1], "UP_STATUS posted and unread");
    read_box(20'h01600, box);
    padded = up_chunk;
    while (padded.size() < 48) padded.push_back(0);
    expect_bytes(box, padded, "UP_REQ holds the posted chunk");
    clear_flag(5);
    reg_read32(16'h0628, status);
    check(!status[0], "UP_STATUS bit 0 clears when the source frees UP_REQ");
    // the source's reply, first a bad one
    reply_chunk = chunk_bytes(route, 0, 1, 1, '{8'h02}, 0, 1);
    write_box(20'h01200, reply_chunk, 0, reply_chunk.size());
    reg_read32(16'h0628, status);
    check(!status[1], "UP_REP with a bad body CRC is not taken");
    reply_chunk = chunk_bytes(route, 0, 1, 1, '{8'h82, 8'h11, 8'h22}, 0, 0);
    write_box(20'h01200, reply_chunk, 0, reply_chunk.size());
    reg_read32(16'h0628, status);
    check(status[1] && status[2], "UP_REP received, a NAK");
    reg_read32(16'h0600, status);
    check(status[4], "MSG_STATUS bit 4");
    reg_write32(16'h062C, 32'd0);
    for (int i = 0; i < 8; i += 4) begin
      reg_read32(16'h0630, word);
      check(word == {request_byte(reply_chunk, i + 3), request_byte(reply_chunk, i + 2),
                     request_byte(reply_chunk, i + 1), request_byte(reply_chunk, i)},
            $sformatf("UP_REP copy word %0d is %08h", i / 4, word));
    end
    reg_read32(16'h062C, word);
    check(word == 8, "UP_ADDRESS advanced by 4 per UP_DATA access");
  endtask

  // a dropped UP_REP chunk leaves no NAK bit for a later chunk without body bytes
  task automatic test_up_dropped();
    /*verilator no_inline_task*/
    bytes_t reply_chunk, empty;
    logic [31:0] status;
    route_t route = route_to(1, 0, 0);
    $display("test up_dropped");
    reply_chunk = chunk_bytes(route, 0, 1, 1, '{8'h02}, 0, 0);
    write_box(20'h01200, reply_chunk, 0, reply_chunk.size());
    reg_read32(16'h0628, status);
    check(status[1] && !status[2], "UP_REP received, an ACK");
    reply_chunk = chunk_bytes(route, 0, 1, 1, '{8'h82, 8'h11, 8'h22}, 0, 0);
    write_box(20'h01200, reply_chunk, 0, 4);
    write_box(20'h01200, reply_chunk, 5, reply_chunk.size() - 5);
    reply_chunk = chunk_bytes(route, 0, 1, 1, empty, 0, 0);
    write_box(20'h01200, reply_chunk, 0, reply_chunk.size());
    reg_read32(16'h0628, status);
    check(status[1] && !status[2], "UP_REP without body bytes after a dropped NAK chunk is no NAK");
  endtask

  // UP_STATUS bit 0 from the post until the source's clear of UP_REQ_MSG_RDY
  // has been sent. One read is two or three cycles long, so each post starts
  // its reads a cycle later than the one before, and together they read
  // every cycle offset from the post's answer.
  localparam int UP_WATCH_POSTS = 8;

  longint up_clear_end;
  bit     up_watch_done;
  int     up_offset_reads [4096];

  task automatic up_clear_by_source();
    /*verilator no_inline_task*/
    bit seen;
    wait_flag(5, 10000, seen);
    check(seen, "UP_REQ_MSG_RDY set after a post");
    fork
      clear_flag(5);
      begin
        do @(posedge clk); while (!(aux_request_end && aux_request_good));
        up_clear_end = cycle;
      end
    join
    up_watch_done = 1;
  endtask

  task automatic up_watch_reads(input longint answered, input int delay, output int first_read, output int reads);
    /*verilator no_inline_task*/
    logic [31:0] status;
    reads = 0;
    first_read = -1;
    repeat (delay) @(negedge clk);
    while (!up_watch_done) begin
      reg_read32(16'h0628, status);
      if (up_clear_end < 0 || bus_cycle <= up_clear_end) begin
        int offset = int'(bus_cycle - answered);
        check(status[0], $sformatf("UP_STATUS %01h read %0d cycles after the post was answered, before the source cleared UP_REQ_MSG_RDY",
                                   status[3:0], offset));
        if (first_read < 0) first_read = offset;
        if (offset < $size(up_offset_reads)) up_offset_reads[offset]++;
        reads++;
      end
    end
  endtask

  task automatic test_up_status();
    /*verilator no_inline_task*/
    int last_offset = $size(up_offset_reads) - 1;
    int first_offset = 0;
    int total = 0;
    int missing = 0;
    logic [31:0] status;
    $display("test up_status");
    aux_write_byte(20'h00111, 8'h03);
    foreach (up_offset_reads[i]) up_offset_reads[i] = 0;

    // an up request of the tests before may still wait for the source
    reg_read32(16'h0628, status);
    for (int i = 0; i < 4 && status[0]; i++) begin
      clear_flag(5);
      repeat (200) @(negedge clk);
      reg_read32(16'h0628, status);
    end

    for (int delay = 0; delay < UP_WATCH_POSTS; delay++) begin
      longint answered;
      int first_read, reads;
      reg_read32(16'h0628, status);
      check(!status[0], "UP_REQ free and no up request waiting before the post");
      core_up_load(delay);
      up_clear_end = -1;
      up_watch_done = 0;
      core_up_post();
      answered = cycle;
      fork
        up_watch_reads(answered, delay, first_read, reads);
        up_clear_by_source();
      join
      check(up_clear_end > answered, "the source's clear of UP_REQ_MSG_RDY ends after the post");
      if (int'(up_clear_end - answered) < last_offset) last_offset = int'(up_clear_end - answered);
      if (delay == 0) first_offset = first_read;
      total += reads;
    end
    for (int offset = first_offset; offset <= last_offset; offset++) missing += (up_offset_reads[offset] == 0);
    $display("UP_STATUS read %0d times over %0d posts, offsets %0d to %0d of the post's answer, %0d offsets not read",
             total, UP_WATCH_POSTS, first_offset, last_offset, missing);
    check(first_offset > 0 && last_offset > first_offset + 50 && missing == 0, "UP_STATUS read at every offset");
  endtask

  // Murphi counterexamples, replayed from their files
  bit source_interrupt = 0;
  int replay_pulses_start = 0;

  function automatic string word_at(input string line, input int n);
    int count = 0;
    int i = 0;
    string current = "";
    while (i < line.len()) begin
      if (line[i] == " " || line[i] == "\n" || line[i] == "\t") begin
        if (current.len() != 0) begin
          if (count == n) return current;
          count++;
          current = "";
        end
      end else current = {current, line[i]};
      i++;
    end
    if (current.len() != 0 && count == n) return current;
    return "";
  endfunction

  function automatic string field(input string line, input string name);
    for (int n = 0; word_at(line, n) != ""; n++) begin
      string w = word_at(line, n);
      if (w.len() > name.len() && w.substr(0, name.len() - 1) == name && w[name.len()] == "=")
        return w.substr(name.len() + 1, w.len() - 1);
    end
    return "";
  endfunction

  function automatic bytes_t kind_body(input string kind);
    if (kind == "ALLOCATE_PAYLOAD") return '{8'h11, 8'h10, 8'd1, 8'h00, 8'h10, 8'h00};
    return '{8'h01};
  endfunction

  typedef struct {
    string  kind;
    int     seq;
    bytes_t chunks [$];
  } outstanding_t;

  outstanding_t outstanding [$];
  int           expected_chunk;

  task automatic replay_wait_pulse(input int within_cycles);
    /*verilator no_inline_task*/
    longint deadline = cycle + within_cycles;
    while (irq_pulses == replay_pulses_start && cycle < deadline) @(posedge clk);
    check(irq_pulses > replay_pulses_start, "IRQ_HPD pulse");
    // the source reads the vector when HPD returns
    while (cycle < pulse_end) @(posedge clk);
  endtask

  task automatic replay_line(input string line, input string name);
    /*verilator no_inline_task*/
    string w0 = word_at(line, 0), w1 = word_at(line, 1), w2 = word_at(line, 2);
    if (w0 == "source") source_interrupt = (w1 == "interrupt");
    else if (w0 == "aux" && w1 == "write" && w2 == "DOWN_REQ") begin
      string kind = field(line, "kind");
      int seq = field(line, "seq").atoi();
      route_t route = route_to(1, 0, seq[0]);
      bytes_t chunks [$];
      split_message(route, 0, kind_body(kind), chunks);
      if (field(line, "part") == "first") write_box(20'h01000, chunks[0], 0, 3);
      else begin
        outstanding_t entry;
        bytes_t reply_chunks [$];
        write_box(20'h01000, chunks[0], 3, chunks[0].size() - 3);
        entry.kind = kind;
        entry.seq = seq;
        split_message(route, 0, model_reply(route, kind_body(kind), 0), reply_chunks);
        entry.chunks = reply_chunks;
        outstanding.push_back(entry);
      end
    end else if (w0 == "aux" && w1 == "read" && w2 == "DOWN_REP") begin
      bytes_t box, padded;
      int chunk = field(line, "chunk").atoi();
      read_box(20'h01400, box);
      check(outstanding.size() != 0, {name, ": DOWN_REP read with no request outstanding"});
      if (outstanding.size() == 0) return;
      check(outstanding[0].kind == field(line, "kind") && outstanding[0].seq == field(line, "seq").atoi() &&
            chunk == expected_chunk, {name, ": reply order of the case file"});
      padded = outstanding[0].chunks[chunk];
      while (padded.size() < 48) padded.push_back(0);
      expect_bytes(box, padded, $sformatf("%s: %s seq %0d chunk %0d", name, field(line, "kind"),
                                          field(line, "seq").atoi(), chunk));
      expected_chunk++;
      if (expected_chunk == outstanding[0].chunks.size()) begin
        void'(outstanding.pop_front());
        expected_chunk = 0;
      end
    end else if (w0 == "aux" && w1 == "write" && w2 == "DEVICE_SERVICE_IRQ_VECTOR") begin
      clear_flag(field(line, "clear") == "UP_REQ_MSG_RDY" ? 5 : 4);
    end else if (w0 == "aux" && w1 == "read" && w2 == "DEVICE_SERVICE_IRQ_VECTOR") begin
      byte unsigned value;
      aux_read_byte(20'h02003, value);
      if (field(line, "DOWN_REP_MSG_RDY") != "")
        check(value[4] == field(line, "DOWN_REP_MSG_RDY").atoi(), {name, ": ", line});
      if (field(line, "UP_REQ_MSG_RDY") != "")
        check(value[5] == field(line, "UP_REQ_MSG_RDY").atoi(), {name, ": ", line});
    end else if (w0 == "aux" && w1 == "write" && w2 == "PAYLOAD_ALLOCATE") begin
      aux_write(20'h001C0, '{8'(field(line, "vc").atoi()), 8'(field(line, "start").atoi()),
                             8'(field(line, "count").atoi())});
    end else if (w0 == "aux" && w1 == "read" && w2 == "PAYLOAD_TABLE_UPDATE_STATUS") begin
      byte unsigned value;
      longint deadline = cycle + 9000;
      aux_read_byte(20'h002C0, value);
      // a polling source reads again until the table is updated
      while (field(line, "PAYLOAD_TABLE_UPDATED") == "1" && !value[0] && cycle < deadline) begin
        check(!value[0] || alloc_landed == alloc_pulses, {name, ": table updated before the last allocation landed"});
        aux_read_byte(20'h002C0, value);
      end
      check(!value[0] || alloc_landed == alloc_pulses, {name, ": table updated before the last allocation landed"});
      if (field(line, "PAYLOAD_TABLE_UPDATED") != "") check(value[0], {name, ": ", line});
    end else if (w0 == "wait" && w1 == "PAYLOAD_TABLE_UPDATED=1") begin
      replay_line("aux read PAYLOAD_TABLE_UPDATE_STATUS expect PAYLOAD_TABLE_UPDATED=1", name);
    end else if (w0 == "wait" && w1 == "ACT_HANDLED=1") begin
      byte unsigned value;
      longint deadline = cycle + 9000;
      do aux_read_byte(20'h002C0, value); while (!value[1] && cycle < deadline);
      check(value[1], {name, ": ACT handled"});
    end else if (w0 == "link" && w1 == "act") begin
      repeat (100) @(posedge clk);
      link_act();
    end else if (w0 == "core" && w1 == "up") begin
      // the buffer is loaded at the start of the case; an interrupt-driven
      // source needs HPD high again to see a new pulse
      if (source_interrupt) while (cycle < pulse_end && irq_pulses != replay_pulses_start) @(posedge clk);
      replay_pulses_start = irq_pulses;
      core_up_post();
    end else if (w0 == "corrupt" && w2 == "output") corrupt_next_output = 1;
    else if (w0 == "corrupt" && w2 == "aux") corrupt_next_reply = 1;
    else if (w0 == "wait" && w1 == "DOWN_REP_MSG_RDY=1" && w2 == "") begin
      longint deadline = cycle + 90000;
      while (!u_engine.down_rep_ready && cycle < deadline) @(posedge clk);
      check(u_engine.down_rep_ready, {name, ": ", line});
    end else if (w0 == "wait" && w1 == "DOWN_REP_MSG_RDY=1") begin
      bit seen;
      int limit = (w2 == "within") ? 90 * word_at(line, 3).atoi() : 90000;
      if (source_interrupt) replay_wait_pulse(limit);
      else begin
        longint start = cycle;
        wait_flag(4, limit, seen);
        check(seen && cycle - start <= limit + 2000, {name, ": ", line});
      end
    end else if (w0 == "wait" && w1 == "irq_count") begin
      longint deadline = cycle + 90000;
      replay_pulses_start = irq_pulses;
      while (u_sideband.irq_count == latched[3:2] && cycle < deadline) @(posedge clk);
      check(u_sideband.irq_count != latched[3:2], {name, ": irq_count ahead of the front end"});
    end else if (w0 == "wait" && w1 == "IRQ_HPD") begin
      replay_wait_pulse(90 * word_at(line, 4).atoi());
    end else if (w0 == "wait") begin
      int amount = w1.atoi();
      repeat ((w2 == "ms") ? 90000 * amount : 90 * amount) @(posedge clk);
    end else if (w0 == "expect" || w0 == "case" || w0 == "from" || w0 == "model") begin
    end else check(0, {name, ": line not understood: ", line});
  endtask

  task automatic replay_case(input string name);
    /*verilator no_inline_task*/
    int file;
    string line;
    string path = {case_directory, "/messages-", name, ".txt"};
    int pulses_before;
    $display("test murphi %s", name);
    reset_core(64);
    repeat (200) @(posedge clk);
    load_topology();
    reg_write32(16'h0210, 32'd1);
    aux_write_byte(20'h00111, 8'h03);
    core_up_load(0);
    pulse_end = 0;
    corrupt_next_output = 0;
    corrupt_next_reply = 0;
    replay_pulses_start = irq_pulses;
    outstanding.delete();
    expected_chunk = 0;
    source_interrupt = 0;
    alloc_latency = (name == "stale-updated") ? 1500 : 2;
    for (int v = 0; v < 64; v++) model_pbn_valid[v] = 0;
    pulses_before = irq_pulses;
    irq_step_largest = 0;
    last_irq_seen = -1;
    file = $fopen(path, "r");
    check(file != 0, {"case file ", path});
    if (file == 0) return;
    while ($fgets(line, file)) begin
      int hash;
      hash = -1;
      for (int i = 0; i < line.len(); i++) if (line[i] == "#") begin
        hash = i;
        break;
      end
      if (hash >= 0) line = (hash == 0) ? "" : line.substr(0, hash - 1);
      if (word_at(line, 0) == "") continue;
      replay_line(line, name);
    end
    $fclose(file);
    // outcomes named in the case files
    begin
      byte unsigned value;
      aux_read_byte(20'h02003, value);
      if (name inside {"ack-after-copy", "repeated-clear", "repeated-request", "second-reply-held", "three-requests"}) begin
        check(outstanding.size() == 0, {name, ": every reply read"});
        check(!value[4], {name, ": DOWN_REP_MSG_RDY=0 at the end"});
      end
      if (name == "two-announcements") begin
        check(irq_step_largest == 2, $sformatf("%s: irq_count advanced by %0d between two frames", name, irq_step_largest));
        check(irq_pulses - pulses_before == 1, $sformatf("%s: %0d IRQ_HPD pulses", name, irq_pulses - pulses_before));
      end
      if (name == "stale-updated") check(active_table[1] == 2, {name, ": vc 2 in slot 1 after the switch"});
      if (name == "repeated-request") check(u_engine.down_requests == 1, {name, ": the request executed once"});
    end
    alloc_latency = 2;
  endtask

  string case_directory;

  task automatic run_message_tests();
    /*verilator no_inline_task*/
    string names [8] = '{"ack-after-copy", "lost-irq-frame", "repeated-clear", "repeated-request",
                         "second-reply-held", "stale-updated", "three-requests", "two-announcements"};
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases/murphi";
    if (only == "" || only == "crc") test_crc();
    load_topology();
    aux_write_byte(20'h00111, 8'h01);
    if (only == "" || only == "enumerate") test_enumerate();
    if (only == "" || only == "requests") test_requests();
    if (only == "" || only == "naks") test_naks();
    if (only == "" || only == "chunk_errors") test_chunk_errors();
    if (only == "" || only == "room") test_room();
    if (only == "" || only == "up") test_up();
    if (only == "" || only == "up_dropped") test_up_dropped();
    if (only == "" || only == "dropped_chunks") test_dropped_chunks();
    if (only == "" || only == "meeting_errors") test_meeting_errors();
    if (only == "" || only == "deep_routes") test_deep_routes();
    foreach (names[i]) if (only == "" || only == "murphi" || only == names[i]) replay_case(names[i]);
    if (only == "" || only == "up_status") test_up_status();
    $display("worst chunk readable %0d cycles after the last request frame over %0d chunks", post_latency_worst, post_count);
    check(post_count > 0, "chunk timing measured");
  endtask
