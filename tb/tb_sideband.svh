  // message chunks composed here from the interface manual, independent of
  // the source model, whose RAD field holds eight hops at most
  function automatic byte unsigned message_crc8(input byte unsigned data[$]);
    byte unsigned state = 0;
    foreach (data[i])
      for (int b = 7; b >= 0; b--) begin
        bit feedback = state[7] ^ data[i][b];
        state = state << 1;
        if (feedback) state = state ^ 8'hD5;
      end
    return state;
  endfunction

  // over every header nibble but the CRC nibble itself
  function automatic logic [3:0] message_crc4(input byte unsigned header[$]);
    logic [3:0] state = 0;
    for (int i = 0; i < 2 * header.size() - 1; i++) begin
      logic [3:0] nibble = i[0] ? header[i / 2][3:0] : header[i / 2][7:4];
      for (int b = 3; b >= 0; b--) begin
        bit feedback = state[3] ^ nibble[b];
        state = state << 1;
        if (feedback) state = state ^ 4'h3;
      end
    end
    return state;
  endfunction

  // RAD bytes of the first lct - 1 hops, an unused nibble 0
  function automatic void rad_bytes(ref byte unsigned rad[$], input int lct, input int hops[$]);
    rad.delete();
    for (int i = 0; i < lct / 2; i++) rad.push_back(8'h00);
    for (int h = 0; h < lct - 1; h++) rad[h / 2] |= (h % 2 == 0) ? 8'(hops[h] << 4) : 8'(hops[h] & 15);
  endfunction

  // header, body and body CRC-8
  function automatic void message_chunk(ref byte unsigned chunk[$], input int lct, input int lcr, input byte unsigned rad[$],
                                        input bit path, input bit somt, input bit eomt, input bit seqno,
                                        input byte unsigned body[$]);
    chunk = '{8'((lct << 4) | lcr)};
    foreach (rad[i]) chunk.push_back(rad[i]);
    chunk.push_back(8'((path ? 8'h40 : 8'h00) | (body.size() + 1)));
    chunk.push_back(8'((somt ? 8'h80 : 8'h00) | (eomt ? 8'h40 : 8'h00) | (seqno ? 8'h10 : 8'h00)));
    chunk[chunk.size() - 1] = chunk[chunk.size() - 1] | 8'(message_crc4(chunk));
    foreach (body[i]) chunk.push_back(body[i]);
    chunk.push_back(message_crc8(body));
  endfunction

  function automatic bit same_bytes(input byte unsigned a[$], input byte unsigned b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic string hex_bytes(input byte unsigned data[$], input int count);
    string text = "";
    for (int i = 0; i < data.size() && i < count; i++) text = {text, i == 0 ? "" : " ", $sformatf("%02h", data[i])};
    return text;
  endfunction

  // a chain of fifteen branches, node k + 1 on port chain_port(k) of node k,
  // so node 14 is 14 links below node 0 and takes LCT 15
  localparam int CHAIN_NODES = 15;
  localparam int CHAIN_PORTS = 15;

  function automatic int chain_port(input int k);
    return (k * 5) % 14 + 1;
  endfunction

  function automatic int chain_pbn(input int k);
    return 2560 - 150 * k;
  endfunction

  // node 0's GUID is 10 to 1F
  function automatic byte unsigned chain_guid(input int k, input int i);
    return 8'(((k + 1) << 4) | i);
  endfunction

  function automatic int chain_child(input int k, input int port);
    return (k < CHAIN_NODES - 1 && port == chain_port(k)) ? k + 1 : -1;
  endfunction

  // node record as LOAD_TOPOLOGY fills it
  function automatic void chain_record(ref byte unsigned record[$], input int k);
    record.delete();
    for (int i = 0; i < 64; i++) record.push_back(8'h00);
    if (k >= CHAIN_NODES) return;
    record[0] = 2;
    record[1] = CHAIN_PORTS;
    record[2] = 8'h12;
    record[3] = 8'hFF;
    for (int i = 0; i < 16; i++) record[4 + i] = chain_guid(k, i);
    record[20] = 8'(chain_pbn(k) >> 8);
    record[21] = 8'(chain_pbn(k));
    for (int p = 0; p < CHAIN_PORTS; p++) begin
      if (p == 0) record[32] = 8'h80 | 8'h40 | 8'((k == 0 ? 1 : 2) << 3) | 8'h04 | 8'h02;
      else record[32 + 2 * p] = chain_child(k, p) >= 0 ? 8'h80 | 8'(2 << 3) | 8'h04 | 8'h02 : 8'h80;
      record[33 + 2 * p] = chain_child(k, p) >= 0 ? 8'(chain_child(k, p)) : 8'hFF;
    end
  endfunction

  // the description that the host leaves for LOAD_TOPOLOGY
  function automatic void chain_description(ref byte unsigned text[$]);
    int length = 16 + 96 * CHAIN_NODES;
    text.delete();
    for (int i = 0; i < length; i++) text.push_back(8'h00);
    text[0] = "T";
    text[1] = "O";
    text[2] = "P";
    text[3] = "O";
    text[4] = 1;
    text[5] = CHAIN_NODES;
    for (int i = 0; i < 4; i++) text[8 + i] = 8'(length >> (8 * i));
    for (int k = 0; k < CHAIN_NODES; k++) begin
      int entry = 16 + 32 * k;
      text[entry] = 2;
      text[entry + 1] = CHAIN_PORTS;
      text[entry + 2] = 8'h12;
      text[entry + 3] = 8'hFF;
      for (int i = 0; i < 16; i++) text[entry + 4 + i] = chain_guid(k, i);
      text[entry + 20] = 8'(chain_pbn(k));
      text[entry + 21] = 8'(chain_pbn(k) >> 8);
      text[entry + 23] = k == 0 ? 8'hFF : 8'(k - 1);
      text[entry + 24] = k == 0 ? 8'h00 : 8'(chain_port(k - 1));
      text[entry + 25] = 1;
      text[16 + 32 * CHAIN_NODES + 64 * k] = 8'h12;
    end
  endfunction

  // the chain through the control core's mailbox, or its node records
  // straight into the topology memory, then MST_EN
  task automatic chain_topology(output bit ok);
    /*verilator no_inline_task*/
    access_t list[$];
    byte unsigned text[$], record[$];
    int unsigned data[$], value;
    int status, result, bad = 0;
    real waited;
    string path;
    ok = 0;
    if (!$value$plusargs("topology_path=%s", path)) path = "register";
    reg_read(MSG_STATUS, value, status);
    if (status != 0) begin
      error($sformatf("MSG_STATUS read status %0d: the message engine is not in the image", status));
      return;
    end
    if (path == "mailbox") begin
      wait_register(CPU_FIRMWARE, 32'h100, 32'h100, 2000.0, waited);
      chain_description(text);
      list.push_back(wr(CPU_MEMORY_ADDRESS, 32'h14000));
      for (int i = 0; i < text.size(); i += 4)
        list.push_back(wr(CPU_MEMORY_DATA, {text[i + 3], text[i + 2], text[i + 1], text[i]}));
      batch_writes(list);
      mailbox_command(1, 0, 6000.0, result);
      if (result != 0) begin
        error($sformatf("LOAD_TOPOLOGY of a chain of %0d branches answered %0d", CHAIN_NODES, result));
        return;
      end
    end else begin
      list.push_back(wr(TOPOLOGY_ADDRESS, 0));
      for (int k = 0; k < 32; k++) begin
        chain_record(record, k);
        for (int i = 0; i < 64; i += 4) list.push_back(wr(TOPOLOGY_DATA, {record[i + 3], record[i + 2], record[i + 1], record[i]}));
      end
      batch_writes(list);
    end

    // every record as the manual's rules give it
    list = '{wr(TOPOLOGY_ADDRESS, 0)};
    for (int i = 0; i < 16 * CHAIN_NODES; i++) list.push_back(rd(TOPOLOGY_DATA));
    batch(list, data);
    if (data.size() != list.size()) return;
    for (int k = 0; k < CHAIN_NODES; k++) begin
      chain_record(record, k);
      for (int i = 0; i < 16; i++)
        if (data[1 + 16 * k + i] != {record[4 * i + 3], record[4 * i + 2], record[4 * i + 1], record[4 * i]}) begin
          bad++;
          if (bad <= 4)
            error($sformatf("topology record of node %0d, byte %0d: %08h, expected %08h", k, 4 * i, data[1 + 16 * k + i],
                            {record[4 * i + 3], record[4 * i + 2], record[4 * i + 1], record[4 * i]}));
        end
    end
    if (bad) return;
    batch_writes('{wr(DPCD_ADDRESS, DPCD_MSTM_CTRL), wr(DPCD_DATA, 32'h07)});
    read_reg(MSG_STATUS, value);
    if (!value[0]) begin
      error($sformatf("MSG_STATUS %02h: MST_EN not set after MSTM_CTRL was written", value));
      return;
    end
    $display("topology: chain of %0d branches loaded %0s at %0.1f us", CHAIN_NODES,
             path == "mailbox" ? "through the control core's mailbox" : "through TOPOLOGY_DATA", now_us());
    ok = 1;
  endtask

  // DOWN_REQ and DOWN_REP through DPCD_ADDRESS and DPCD_DATA, each access the
  // effect of a one-byte AUX access
  task automatic dpcd_write_bytes(input int address, input byte unsigned bytes[$]);
    /*verilator no_inline_task*/
    access_t list[$] = '{wr(DPCD_ADDRESS, address)};
    foreach (bytes[i]) list.push_back(wr(DPCD_DATA, bytes[i]));
    batch_writes(list);
  endtask

  task automatic dpcd_read_bytes(input int address, input int count, output byte unsigned bytes[$]);
    /*verilator no_inline_task*/
    int unsigned words[$];
    dpcd_read(address, count, words);
    bytes.delete();
    foreach (words[i]) bytes.push_back(8'(words[i]));
  endtask

  // the whole DOWN_REP box once DOWN_REP_MSG_RDY is set, then the flag cleared
  task automatic take_down_reply(input real limit_us, output byte unsigned box[$], output bit ok);
    /*verilator no_inline_task*/
    int unsigned value;
    byte unsigned clear[$] = '{8'h10};
    real start = now_us();
    box.delete();
    ok = 0;
    do begin
      read_reg(MSG_STATUS, value);
      if (value[1]) break;
      #(2000000);
    end while (now_us() - start < limit_us);
    if (!value[1]) return;
    dpcd_read_bytes(DPCD_DOWN_REP, 48, box);
    dpcd_write_bytes(DPCD_ESI0, clear);
    ok = box.size() == 48;
  endtask

  // the reply box against the expected chunk, and zeros after it
  task automatic check_reply_box(input string what, input byte unsigned box[$], input byte unsigned want[$]);
    /*verilator no_inline_task*/
    int first = -1;
    byte unsigned padded[$] = want;
    while (padded.size() < 48) padded.push_back(8'h00);
    if (inject == "flip_expected" && what.substr(0, 5) == "LCT 11") padded[10] = padded[10] ^ 8'h01;
    foreach (padded[i]) if (first < 0 && (i >= box.size() || box[i] != padded[i])) first = i;
    if (first >= 0)
      error($sformatf("%0s: reply %0s differs from the expected %0s at byte %0d", what, hex_bytes(box, want.size() + 2),
                      hex_bytes(padded, want.size() + 2), first));
  endtask

  // reply headers for every LCT: ENUM_PATH_RESOURCES along the chain (a
  // real answer) and along a RAD whose first hop is an empty port of node 0
  // (a NAK from node 0)
  task automatic test_sideband_reply_header_lct();
    /*verilator no_inline_task*/
    int dead_end_hops[$] = '{7, 3, 12, 9, 15, 8, 2, 3, 5, 9, 0, 4, 11, 6};
    byte unsigned dead_end_reply[$] = '{8'hC0, 8'h73, 8'hC9, 8'hF8, 8'h23, 8'h59, 8'h00, 8'h14, 8'hC4, 8'h90,
                                       8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19,
                                       8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F, 8'h04, 8'h00, 8'hF8};
    access_t counters[$] = '{rd(MSG_DOWN_REQUESTS), rd(MSG_DOWN_REPLIES), rd(MSG_NAKS), rd(MSG_HEADER_ERRORS),
                             rd(MSG_BODY_ERRORS), rd(MSG_PROTOCOL_ERRORS)};
    string names[6] = '{"MSG_DOWN_REQUESTS", "MSG_DOWN_REPLIES", "MSG_NAKS", "MSG_HEADER_ERRORS", "MSG_BODY_ERRORS",
                        "MSG_PROTOCOL_ERRORS"};
    int unsigned earlier[$], later[$];
    int steps[6] = '{0, 0, 0, 0, 0, 0};
    int lct_first = 1, lct_last = 15, replies = 0, errors_before;
    bit ok;
    void'($value$plusargs("lct_first=%d", lct_first));
    void'($value$plusargs("lct_last=%d", lct_last));
    if (lct_first < 1 || lct_last > 15 || lct_first > lct_last) begin
      error($sformatf("LCT range %0d to %0d is not inside 1 to 15", lct_first, lct_last));
      return;
    end
    bring_up();
    chain_topology(ok);
    if (!ok) return;
    batch(counters, earlier);

    for (int lct = lct_first; lct <= lct_last; lct++)
      for (int kind = 0; kind < 2; kind++) begin
        int hops[$], target = lct - 1, port;
        byte unsigned rad[$], request[$], reply[$], body[$], box[$];
        string what;
        bit path = 0, seqno = 0;
        if (kind == 1 && lct == 1) continue;
        errors_before = errors;
        if (kind == 0) begin
          for (int h = 0; h < lct - 1; h++) hops.push_back(chain_port(h));
          port = target < CHAIN_NODES - 1 ? chain_port(target) : 1;
          path = 1;
          seqno = lct[0];
          body = '{8'(ENUM_PATH_RESOURCES), 8'(port << 4), 8'(chain_pbn(target + 1) >> 8), 8'(chain_pbn(target + 1)),
                   8'(chain_pbn(target + 1) >> 8), 8'(chain_pbn(target + 1))};
          if (chain_child(target, port) < 0) body = '{8'(ENUM_PATH_RESOURCES), 8'(port << 4), 8'h00, 8'h00, 8'h00, 8'h00};
          what = $sformatf("LCT %0d request to node %0d", lct, target);
        end else begin
          hops = dead_end_hops;
          port = 1;
          body = '{8'(ENUM_PATH_RESOURCES | 8'h80)};
          for (int i = 0; i < 16; i++) body.push_back(chain_guid(0, i));
          body = {body, 8'h04, 8'h00};
          what = $sformatf("LCT %0d request to an empty port of node 0", lct);
          steps[2]++;
        end
        rad_bytes(rad, lct, hops);
        message_chunk(request, lct, lct - 1, rad, path, 1, 1, seqno, '{8'(ENUM_PATH_RESOURCES), 8'(port << 4)});
        message_chunk(reply, lct, 0, rad, path, 1, 1, seqno, body);
        if (kind == 1 && lct == 12 && !same_bytes(reply, dead_end_reply))
          error($sformatf("testbench: the expected LCT 12 NAK %0s is not %0s as written out by hand", hex_bytes(reply, 48),
                          hex_bytes(dead_end_reply, 48)));

        dpcd_write_bytes(DPCD_DOWN_REQ, request);
        take_down_reply(200.0, box, ok);
        if (!ok) begin
          error($sformatf("%0s (%0s): DOWN_REP_MSG_RDY not set within 200 us", what, hex_bytes(request, 48)));
          continue;
        end
        replies++;
        steps[0]++;
        steps[1]++;
        check_reply_box(what, box, reply);
        if (errors == errors_before)
          $display("sideband_reply_header_lct: %0s, %0d-byte header: %0s", what, 3 + lct / 2, hex_bytes(box, 3 + lct / 2 + 2));
      end

    batch(counters, later);
    if (earlier.size() == 6 && later.size() == 6)
      foreach (names[i])
        if (later[i] - earlier[i] != steps[i])
          error($sformatf("%0s advanced by %0d, expected %0d", names[i], later[i] - earlier[i], steps[i]));
    $display("sideband_reply_header_lct: LCT %0d to %0d, %0d replies read from DOWN_REP", lct_first, lct_last, replies);
  endtask

  // event log entries of code 0x22 since the last drain
  task automatic sideband_events(output int kinds[$]);
    /*verilator no_inline_task*/
    int unsigned data[$];
    access_t list[$];
    kinds.delete();
    batch('{rd(EVENT_COUNT)}, data);
    if (data.size() != 1) return;
    for (int remaining = data[0]; remaining > 0; remaining -= 12) begin
      list.delete();
      for (int i = 0; i < remaining && i < 12; i++) list = {list, rd(EVENT_HEAD0), wr(EVENT_POP, 1)};
      batch(list, data);
      for (int i = 0; i < data.size(); i += 2)
        if (data[i][31:24] == 8'h22) kinds.push_back(data[i] & 15);
    end
  endtask

  function automatic string kind_list(input int kinds[$]);
    string text = "";
    foreach (kinds[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%0d", kinds[i])};
    return kinds.size() == 0 ? "none" : text;
  endfunction

  // bytes first to last of a chunk in one AUX native write each of at most 16
  task automatic write_chunk_bytes(input byte unsigned chunk[$], input int first, input int last);
    /*verilator no_inline_task*/
    for (int offset = first; offset <= last; offset += 16) begin
      byte unsigned part[$];
      int id;
      bit ok;
      for (int i = offset; i <= last && i < offset + 16; i++) part.push_back(chunk[i]);
      aux_start(AUX_WRITE, DPCD_DOWN_REQ + offset, part.size(), part, 0, 0, id);
      aux_wait(id, 400.0, ok);
    end
  endtask

  // a reply that should not be there is read and freed, so later cases start clean
  task automatic free_down_rep(input string what);
    /*verilator no_inline_task*/
    byte unsigned box[$];
    bit ok;
    for (int i = 0; i < 4; i++) begin
      take_down_reply(0.0, box, ok);
      if (!ok) return;
      error($sformatf("%0s: DOWN_REP holds %0s, but no request was complete", what, hex_bytes(box, 24)));
      #(60000000);
    end
  endtask

  // one case: events of code 0x22, MSG_PROTOCOL_ERRORS, requests accepted
  // and the reply, if one is due
  typedef struct {
    string        name;
    int           kinds[$];
    byte unsigned reply[$];
  } chunk_case_t;

  task automatic chunk_case_end(input chunk_case_t c, input int unsigned protocol_before, input int unsigned requests_before);
    /*verilator no_inline_task*/
    int kinds[$], expected_kinds[$];
    int unsigned protocol, requests, value;
    byte unsigned box[$];
    bit ok;
    expected_kinds = c.kinds;
    if (inject == "flip_expected" && c.name == "A") expected_kinds = '{3};
    if (c.reply.size() > 0) begin
      take_down_reply(200.0, box, ok);
      if (!ok) error($sformatf("case %0s: DOWN_REP_MSG_RDY not set within 200 us of the complete request", c.name));
      else check_reply_box($sformatf("case %0s", c.name), box, c.reply);
    end else begin
      // the engine would have posted a reply within 3,000 core cycles
      #(60000000);
      read_reg(MSG_STATUS, value);
      if (value[1]) free_down_rep($sformatf("case %0s", c.name));
    end
    #(2000000);
    sideband_events(kinds);
    read_reg(MSG_PROTOCOL_ERRORS, protocol);
    read_reg(MSG_DOWN_REQUESTS, requests);
    if (kinds.size() != expected_kinds.size() || kind_list(kinds) != kind_list(expected_kinds))
      error($sformatf("case %0s: events 0x22 of kinds %0s, expected %0s", c.name, kind_list(kinds), kind_list(expected_kinds)));
    if (protocol - protocol_before != c.kinds.size())
      error($sformatf("case %0s: MSG_PROTOCOL_ERRORS advanced by %0d, expected %0d", c.name, protocol - protocol_before,
                      c.kinds.size()));
    if (requests - requests_before != (c.reply.size() > 0 ? 1 : 0))
      error($sformatf("case %0s: MSG_DOWN_REQUESTS advanced by %0d, expected %0d", c.name, requests - requests_before,
                      c.reply.size() > 0 ? 1 : 0));
    $display("msg_chunk_dropped: case %0s: events 0x22 of kinds %0s, protocol error count +%0d, %0s", c.name, kind_list(kinds),
             protocol - protocol_before, c.reply.size() > 0 ? "answered" : "nothing answered");
  endtask

  // chunks dropped after their header was accepted start and replace
  // nothing: a skip in a whole chunk (A), in the first of two (B), a first
  // chunk left unfinished (C), a first chunk too long for the box (D) and a
  // dropped SOMT chunk inside a message in assembly (E)
  task automatic test_msg_chunk_dropped();
    /*verilator no_inline_task*/
    byte unsigned rad[$], body[$], whole[$], first[$], last[$], oversized[$], request[$], answer[$], two_first[$];
    int unsigned protocol_before, requests_before;
    int kinds[$];
    chunk_case_t c;
    bit ok;
    bring_up();
    source_start();
    chain_topology(ok);
    if (!ok) return;

    // the chunks of the cases, seqno 0 and LCT 1
    body = '{8'h01};
    repeat (29) body.push_back(8'h00);
    message_chunk(whole, 1, 0, rad, 0, 1, 1, 0, body);
    body = '{8'h01};
    repeat (43) body.push_back(8'h00);
    message_chunk(first, 1, 0, rad, 0, 1, 0, 0, body);
    body.delete();
    repeat (16) body.push_back(8'h00);
    message_chunk(last, 1, 0, rad, 0, 0, 1, 0, body);
    message_chunk(request, 1, 0, rad, 0, 1, 1, 0, '{8'(ENUM_PATH_RESOURCES), 8'h10});
    message_chunk(answer, 1, 0, rad, 0, 1, 1, 0, '{8'(ENUM_PATH_RESOURCES), 8'h10, 8'(chain_pbn(1) >> 8), 8'(chain_pbn(1)),
                                                   8'(chain_pbn(1) >> 8), 8'(chain_pbn(1))});
    body = '{8'(ENUM_PATH_RESOURCES), 8'h10};
    repeat (42) body.push_back(8'h00);
    message_chunk(two_first, 1, 0, rad, 0, 1, 0, 0, body);
    oversized = '{8'h10, 8'd50, 8'h80};
    oversized[2] |= 8'(message_crc4(oversized));
    repeat (13) oversized.push_back(8'h00);
    if (whole.size() != 34 || first.size() != 48 || last.size() != 20) error("testbench: case chunks of the wrong size");

    sideband_events(kinds);
    for (int n = 0; n < 5; n++) begin
      read_reg(MSG_PROTOCOL_ERRORS, protocol_before);
      read_reg(MSG_DOWN_REQUESTS, requests_before);
      c.kinds.delete();
      c.reply.delete();
      case (n)
        0: begin
          c.name = "A";
          write_chunk_bytes(whole, 0, 15);
          write_chunk_bytes(whole, 20, 33);
          write_chunk_bytes(request, 0, request.size() - 1);
          c.kinds = '{4};
          c.reply = answer;
        end
        1: begin
          c.name = "B";
          write_chunk_bytes(first, 0, 15);
          write_chunk_bytes(first, 20, 47);
          write_chunk_bytes(last, 0, 19);
          c.kinds = '{4, 2};
        end
        2: begin
          c.name = "C";
          write_chunk_bytes(first, 0, 15);
          write_chunk_bytes(last, 0, 19);
          c.kinds = '{2};
        end
        3: begin
          c.name = "D";
          write_chunk_bytes(oversized, 0, 15);
          write_chunk_bytes(last, 0, 19);
          c.kinds = '{4, 2};
        end
        default: begin
          c.name = "E";
          write_chunk_bytes(two_first, 0, 47);
          write_chunk_bytes(whole, 0, 15);
          write_chunk_bytes(whole, 20, 33);
          write_chunk_bytes(last, 0, 19);
          c.kinds = '{4};
          c.reply = answer;
        end
      endcase
      chunk_case_end(c, protocol_before, requests_before);
    end
  endtask

  // the status interval when an AUX request ends just before it: a native
  // read of 16 bytes whose check byte ends 50 to 610 ns before the end of
  // the idle interval after an output frame
  longint input_last_edge = -1;

  always @(source_level) if (source_on) input_last_edge = $time;

  localparam int IDLE_INTERVAL_CYCLES = 1799;
  localparam int FRAME_GAP_CYCLES = 16;
  localparam int REPLY_START_CYCLES = 180;
  localparam real REPLY_END_US = 31.47;
  localparam real FRONT_END_INTERVAL_US = 19.993;

  task automatic test_sideband_status_interval_reply();
    /*verilator no_inline_task*/
    byte unsigned expected[$], none[$];
    int trials, done = 0, attempts = 0, id, fields, late = 0, voided = 0;
    real cycle_ps, fe_half_ps, tolerance_ps, worst_start = -1.0e9, worst_reply = 0.0;
    longint max_gap, frames, bad_frames, gaps_over, violations;
    bit ok;
    bring_up();
    source_start();
    #(40000000);
    aux_read('h00000, 16, 0, expected, ok, id);
    if (!ok) return;
    cycle_ps = image_half_ps() / 4.0;
    fe_half_ps = sb_half_ps / (1.0 + fe_ppm * 1.0e-6);
    tolerance_ps = cycle_ps / 2.0;
    trials = long_run ? 16 : 8;
    #(30000000);
    tb_sb_reset_stats();

    while (done < trials && attempts < 6 * trials) begin
      longint start_ps, end_ps, frame_end, interval_end, start_at, check_start, check_end;
      longint next_start = -1, reply_start = -1, reply_end = -1, before_end = -1, before_start = -1;
      longint seen, frame_index;
      real offset_ns = 100.0 + 490.0 * done / (trials - 1), achieved_ns, limit_ps;
      int next_header = -1;
      attempts++;

      // an output frame ends on an otherwise idle output
      seen = tb_src_outputs();
      while (tb_src_outputs() == seen && now_us() < timeout_us) #(100000);
      frame_index = tb_src_outputs() - 1;
      tb_src_output(frame_index, start_ps, end_ps, fields);
      if (((fields >> 4) & 7) != 0 || tb_src_busy()) continue;
      frame_end = output_pin_end(start_ps, fields);
      interval_end = frame_end + longint'(IDLE_INTERVAL_CYCLES * cycle_ps);
      start_at = interval_end - longint'(offset_ns * 1000.0) - longint'(144.0 * fe_half_ps);
      if (frame_end < 0 || real'(start_at) <= $realtime) continue;

      // the request goes out at once only on an idle input pair
      wait_until(real'(start_at));
      if (input_last_edge > start_at - longint'(6.0 * fe_half_ps)) begin
        voided++;
        continue;
      end
      aux_start(AUX_READ, 'h00000, 16, none, 0, 0, id);
      aux_wait(id, 400.0, ok);
      if (!ok) continue;
      #(5000000);
      check_start = tb_src_aux_time(id, 2);
      check_end = tb_src_aux_time(id, 3);
      achieved_ns = (interval_end - check_end) / 1000.0;
      if (check_start > start_at + longint'(fe_half_ps) + 1000 || (tb_src_aux_reply(id) >> 24) != 1 ||
          achieved_ns < 50.0 || achieved_ns > 610.0) begin
        voided++;
        continue;
      end

      // the frames after the one that ended the output's activity
      for (longint i = frame_index + 1; i < tb_src_outputs(); i++) begin
        longint s, e;
        tb_src_output(i, start_ps, end_ps, fields);
        s = output_pin_start(start_ps);
        e = output_pin_end(start_ps, fields);
        if (next_start < 0) begin
          next_start = s;
          next_header = fields & 255;
        end
        if (((fields >> 4) & 7) == 1 && reply_start < 0) begin
          reply_start = s;
          reply_end = e;
          break;
        end
        before_start = s;
        before_end = e;
      end
      done++;
      if (next_start < 0 || reply_start < 0) begin
        error($sformatf("status interval: trial %0d, no output frame or no AUX reply after the request", done));
        continue;
      end
      if ((next_start - interval_end) / 1000.0 > worst_start) worst_start = (next_start - interval_end) / 1000.0;
      if (inject == "flip_expected" && done == 1) next_start = interval_end + longint'(4.0 * cycle_ps);
      $display("sideband_status_interval_reply: check byte %0.0f ns before the interval end, next frame %0s %0.1f core cycles after the last, reply %0.2f us after the check byte",
               achieved_ns, ((next_header >> 4) & 7) == 1 ? "(AUX reply)" : "(status)", (next_start - frame_end) / cycle_ps,
               (reply_start - check_end) / 1.0e6);
      if (next_start > interval_end + longint'(tolerance_ps)) begin
        late++;
        error($sformatf("status interval: request check byte %0.0f ns before the end of the idle interval: the next output frame %0s started %0.1f core cycles after the last one ended, over %0d",
                        achieved_ns, ((next_header >> 4) & 7) == 1 ? "(AUX reply)" : "(status)",
                        (next_start - frame_end) / cycle_ps, IDLE_INTERVAL_CYCLES));
      end

      // the reply starts within 180 core cycles of the check byte, or as
      // soon as a frame that started by then and its gap have ended; the
      // framer takes one core cycle beyond the two idle bit cells to start it
      limit_ps = check_end + REPLY_START_CYCLES * cycle_ps;
      if (before_start >= 0 && before_start <= check_end + longint'(REPLY_START_CYCLES * cycle_ps) &&
          before_end + (FRAME_GAP_CYCLES + 1) * cycle_ps > limit_ps)
        limit_ps = before_end + (FRAME_GAP_CYCLES + 1) * cycle_ps;
      if (reply_start > limit_ps + tolerance_ps)
        error($sformatf("status interval: AUX reply started %0.3f us after the check byte, %0.1f core cycles after it was due",
                        (reply_start - check_end) / 1.0e6, (reply_start - limit_ps) / cycle_ps));
      if ((reply_end - check_end) / 1.0e6 > worst_reply) worst_reply = (reply_end - check_end) / 1.0e6;
      if ((reply_end - check_end) / 1.0e6 > REPLY_END_US * (1.0 + osc_tolerance_ppm * 1.0e-6))
        error($sformatf("status interval: AUX reply ended %0.3f us after the check byte, over %0.2f us",
                        (reply_end - check_end) / 1.0e6, REPLY_END_US));
      if ((tb_src_aux_reply(id) & 32'h33) != 0 || ((tb_src_aux_reply(id) >> 8) & 255) != 16)
        error($sformatf("status interval: AUX reply %08h, not ACK with 16 bytes", tb_src_aux_reply(id)));
      else
        for (int i = 0; i < 16; i++)
          if (tb_src_reply_byte(id, i) != expected[i])
            error($sformatf("status interval: AUX read byte %0d is %02h, expected %02h", i, tb_src_reply_byte(id, i), expected[i]));
    end

    // the front end's own check of the interval
    tb_sb_stats(max_gap, frames, bad_frames, gaps_over, violations);
    $display("sideband_status_interval_reply: %0d requests at the interval end, %0d late frames, worst next start %0.1f ns after the interval, worst reply end %0.2f us after the check byte; %0d attempts voided by the input pair",
             done, late, worst_start, worst_reply, voided);
    $display("sideband_status_interval_reply: front end saw the longest idle output %0.3f us, %0d over its check", max_gap / 1.0e6,
             gaps_over);
    if (done < trials) error($sformatf("status interval: %0d of %0d requests placed at the interval end in %0d attempts", done,
                                       trials, attempts));
    if (gaps_over != 0) error($sformatf("status interval: the front end's check saw %0d idle outputs over %0.3f us", gaps_over,
                                        FRONT_END_INTERVAL_US));
  endtask

  task automatic run_sideband_test(input string name);
    /*verilator no_inline_task*/
    case (name)
      "sideband_reply_header_lct": test_sideband_reply_header_lct();
      "msg_chunk_dropped": test_msg_chunk_dropped();
      "sideband_status_interval_reply": test_sideband_status_interval_reply();
      default: error($sformatf("unknown sideband test %s", name));
    endcase
  endtask
