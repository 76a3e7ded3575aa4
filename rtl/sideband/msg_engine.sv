module msg_engine (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        aux_request_valid,
  input  logic [7:0]  aux_request_data,
  input  logic        aux_request_end,
  input  logic        aux_request_good,
  input  logic        aux_request_toggle,

  output logic        aux_reply_valid,
  input  logic        aux_reply_ready,
  output logic [7:0]  aux_reply_data,
  output logic        aux_reply_last,

  input  logic [3:0]  front_end_lanes,
  output logic        announce,

  output logic        alloc_valid,
  output logic [7:0]  alloc_id,
  output logic [7:0]  alloc_start,
  output logic [7:0]  alloc_count,
  input  logic        alloc_done,
  input  logic        alloc_rejected,
  input  logic        act_switch,
  output logic [5:0]  pending_id_slot,
  input  logic [5:0]  pending_id,

  output logic        event_reply_valid,
  output logic [7:0]  event_reply_code,
  output logic [23:0] event_reply_data,
  output logic        event_up_valid,
  output logic [7:0]  event_up_code,
  output logic [23:0] event_up_data,
  output logic        event_error_valid,
  output logic [7:0]  event_error_code,
  output logic [23:0] event_error_data,

  output logic [3:0]  audit_unit,
  output logic        audit_reach,
  input  logic [5:0]  audit_payload_id,
  input  logic [5:0]  audit_slot_count,
  input  logic        audit_held,
  input  logic        hold_changed,
  output logic        verdict_valid,
  output logic [3:0]  verdict_unit,
  output logic [2:0]  verdict_code,
  output logic [5:0]  verdict_allocated,
  output logic [6:0]  verdict_required,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata
);

  logic clk, rst;

  assign clk = clk_core;
  assign rst = rst_core;

  // cycle count, stamped at the check byte of every good request frame.
  // now_next runs one count ahead as a register of its own, so the reply
  // time below has a single subtractor.
  logic [31:0] now, now_next, request_stamp;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      now           <= '0;
      now_next      <= 32'd1;
      request_stamp <= '0;
    end else begin
      now      <= now_next;
      now_next <= now_next + 32'd1;
      if (aux_request_end && aux_request_good) request_stamp <= now;
    end
  end

  // AUX requests
  logic        aux_access_request, aux_access_write;
  logic [19:0] aux_access_address;
  logic [7:0]  aux_access_wdata;
  logic [7:0]  access_rdata;
  logic        aux_alloc_apply;
  logic        box_busy;
  logic        reply_sent;

  aux_engine u_aux (
    .clk, .rst,
    .aux_request_valid, .aux_request_data, .aux_request_end, .aux_request_good, .aux_request_toggle,
    .aux_reply_valid, .aux_reply_ready, .aux_reply_data, .aux_reply_last,
    .access_request(aux_access_request), .access_write(aux_access_write),
    .access_address(aux_access_address), .access_wdata(aux_access_wdata),
    .access_rdata, .alloc_apply(aux_alloc_apply),
    .box_busy, .reply_sent
  );

  // DPCD access, the AUX request first
  logic        register_access_request, register_access_write;
  logic [19:0] register_access_address;
  logic [7:0]  register_access_wdata;
  logic        register_alloc_apply;
  logic        register_access_grant;
  logic        access_valid, access_write;
  logic [19:0] access_address;
  logic [7:0]  access_wdata;
  logic        alloc_apply;

  // a register write of 0x001C2 waits until every earlier allocation is
  // reported, because the demux replaces a second waiting allocation
  logic alloc_busy;

  assign register_access_grant = register_access_request && !aux_access_request &&
                                 !(register_alloc_apply && (alloc_busy || alloc_apply || aux_alloc_apply));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
      alloc_apply    <= 1'b0;
    end else begin
      access_valid <= aux_access_request || register_access_grant;
      alloc_apply  <= aux_alloc_apply || (register_access_grant && register_alloc_apply);
      if (aux_access_request) begin
        access_write   <= aux_access_write;
        access_address <= aux_access_address;
        access_wdata   <= aux_access_wdata;
      end else begin
        access_write   <= register_access_write;
        access_address <= register_access_address;
        access_wdata   <= register_access_wdata;
      end
    end
  end

  // DPCD
  logic        dpcd_topology_valid, dpcd_topology_write;
  logic [10:0] dpcd_topology_word;
  logic [3:0]  dpcd_topology_byte_enable;
  logic [31:0] dpcd_topology_wdata;
  logic [31:0] topology_a_rdata;
  logic [5:0]  sink_count;
  logic [3:0]  output_ports;
  logic        box_write, box_up;
  logic [5:0]  box_offset, box_read_offset;
  logic [7:0]  box_data;
  logic [7:0]  down_rep_rdata, up_req_rdata;
  logic        down_rep_set, up_req_set;
  logic        down_rep_ready, up_req_ready, down_rep_cleared, up_req_cleared;
  logic        mst_enable, up_request_enable;

  dpcd_space u_dpcd (
    .clk, .rst,
    .access_valid, .access_write, .access_address, .access_wdata, .access_rdata,
    .alloc_apply,
    .topology_valid(dpcd_topology_valid), .topology_write(dpcd_topology_write),
    .topology_word(dpcd_topology_word), .topology_byte_enable(dpcd_topology_byte_enable),
    .topology_wdata(dpcd_topology_wdata), .topology_rdata(topology_a_rdata),
    .front_end_lanes, .sink_count, .output_ports,
    .box_write, .box_up, .box_offset, .box_data, .box_read_offset,
    .down_rep_rdata, .up_req_rdata,
    .down_rep_set, .up_req_set, .down_rep_ready, .up_req_ready,
    .down_rep_cleared, .up_req_cleared, .announce,
    .mst_enable, .up_request_enable,
    .alloc_valid, .alloc_id, .alloc_start, .alloc_count, .alloc_done, .alloc_busy, .act_switch,
    .pending_id_slot, .pending_id
  );

  // topology memory, port A shared by the DPCD and TOPOLOGY_DATA
  logic        register_topology_request, register_topology_write;
  logic [10:0] topology_address;
  logic        topology_a_valid, topology_a_write;
  logic [10:0] topology_a_word;
  logic [3:0]  topology_a_byte_enable;
  logic [31:0] topology_a_wdata;
  logic [10:0] topology_b_word;
  logic [31:0] topology_b_rdata;

  // the register slice asks only in a cycle without a DPCD access
  always_comb begin
    if (dpcd_topology_valid) begin
      topology_a_valid       = 1'b1;
      topology_a_write       = dpcd_topology_write;
      topology_a_word        = dpcd_topology_word;
      topology_a_byte_enable = dpcd_topology_byte_enable;
      topology_a_wdata       = dpcd_topology_wdata;
    end else begin
      topology_a_valid       = register_topology_request;
      topology_a_write       = register_topology_write;
      topology_a_word        = topology_address;
      topology_a_byte_enable = 4'hF;
      topology_a_wdata       = reg_wdata;
    end
  end

  msg_topology u_topology (
    .clk,
    .a_valid(topology_a_valid), .a_write(topology_a_write), .a_word(topology_a_word),
    .a_byte_enable(topology_a_byte_enable), .a_wdata(topology_a_wdata), .a_rdata(topology_a_rdata),
    .b_word(topology_b_word), .b_rdata(topology_b_rdata)
  );

  // sink count and node 0's output ports follow TOPOLOGY_DATA writes
  logic [31:0] sink_nodes;
  logic [14:0] output_port_map;
  logic [3:0]  node0_ports;
  logic [3:0]  pair;
  logic        sink_new, sink_old;

  assign pair     = topology_address[3:0] - 4'd8;
  assign sink_new = (reg_wdata[7:0] == 8'd3);
  assign sink_old = sink_nodes[topology_address[8:4]];

  // the count follows each kind write, so no adder tree over every node
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sink_nodes      <= '0;
      sink_count      <= '0;
      output_port_map <= '0;
      node0_ports     <= '0;
    end else if (register_topology_request && register_topology_write && topology_address[10:9] == 2'd0) begin
      if (topology_address[3:0] == 4'd0) begin
        sink_nodes[topology_address[8:4]] <= sink_new;
        sink_count <= sink_count + 6'(sink_new) - 6'(sink_old);
      end
      if (topology_address[8:0] == 9'd0) node0_ports <= reg_wdata[11:8];
      if (topology_address[8:3] == 6'd1) begin
        output_port_map[{pair[2:0], 1'b0}] <= reg_wdata[7] && !reg_wdata[6];
        if (pair != 4'd7) output_port_map[{pair[2:0], 1'b1}] <= reg_wdata[23] && !reg_wdata[22];
      end
    end
  end

  always_comb begin
    output_ports = '0;
    for (int p = 0; p < 15; p++) output_ports = output_ports + 4'(output_port_map[p] && (4'(p) < node0_ports));
  end

  // register request as held by the slice
  logic        write_q, error_q;
  logic [31:0] wdata_q;

  // DOWN_REQ and UP_REP chunks
  logic        down_header, down_somt, down_eomt, down_seqno, down_broadcast, down_path;
  logic [3:0]  down_lct;
  logic [55:0] down_rad;
  logic [5:0]  down_body_length, down_body_index;
  logic        down_body_valid, down_chunk_end, down_chunk_good, down_header_error, down_write_error;
  logic [7:0]  down_body_data;

  msg_chunk u_down_chunk (
    .clk, .rst,
    .write_valid(box_write && !box_up), .write_offset(box_offset), .write_data(box_data),
    .header_valid(down_header), .lct(down_lct), .rad(down_rad), .broadcast(down_broadcast),
    .path(down_path), .body_length(down_body_length), .somt(down_somt), .eomt(down_eomt),
    .seqno(down_seqno),
    .body_valid(down_body_valid), .body_index(down_body_index), .body_data(down_body_data),
    .chunk_end(down_chunk_end), .chunk_good(down_chunk_good),
    .header_error(down_header_error), .write_error(down_write_error)
  );

  logic        up_header, up_somt, up_eomt, up_seqno, up_broadcast, up_path;
  logic [3:0]  up_lct;
  logic [55:0] up_rad;
  logic [5:0]  up_body_length, up_body_index;
  logic        up_body_valid, up_chunk_end, up_chunk_good, up_header_error, up_write_error;
  logic [7:0]  up_body_data;

  msg_chunk u_up_chunk (
    .clk, .rst,
    .write_valid(box_write && box_up), .write_offset(box_offset), .write_data(box_data),
    .header_valid(up_header), .lct(up_lct), .rad(up_rad), .broadcast(up_broadcast),
    .path(up_path), .body_length(up_body_length), .somt(up_somt), .eomt(up_eomt),
    .seqno(up_seqno),
    .body_valid(up_body_valid), .body_index(up_body_index), .body_data(up_body_data),
    .chunk_end(up_chunk_end), .chunk_good(up_chunk_good),
    .header_error(up_header_error), .write_error(up_write_error)
  );

  // the parser runs one cycle behind the box write and the queue one behind it
  logic box_write_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) box_write_q <= 1'b0;
    else     box_write_q <= box_write;
  end

  assign box_busy = box_write || box_write_q || down_chunk_end;

  // down requests
  logic        order_error, room_error, accepted;
  logic [9:0]  request_address;
  logic [7:0]  request_data;
  logic        execute_valid, execute_reply_slot, execute_broadcast, execute_crc_bad, execute_too_long;
  logic [2:0]  execute_slot;
  logic [3:0]  execute_lct;
  logic [55:0] execute_rad;
  logic [7:0]  execute_length;
  logic        execute_done, execute_nak, body_error;
  logic [8:0]  execute_reply_length;
  logic [6:0]  execute_id;
  logic        head_valid, head_reply_slot, head_path, head_seqno, head_nak, pop, reply_held;
  logic [3:0]  head_lct;
  logic [55:0] head_rad;
  logic [8:0]  head_reply_length;
  logic [6:0]  head_id;
  logic [31:0] head_stamp;

  msg_queue u_queue (
    .clk, .rst,
    .header_valid(down_header), .lct(down_lct), .rad(down_rad), .broadcast(down_broadcast),
    .path(down_path), .somt(down_somt), .eomt(down_eomt), .seqno(down_seqno),
    .body_length(down_body_length),
    .body_valid(down_body_valid), .body_index(down_body_index), .body_data(down_body_data),
    .chunk_end(down_chunk_end), .chunk_good(down_chunk_good), .stamp(request_stamp),
    .order_error, .room_error, .accepted,
    .request_address, .request_data,
    .execute_valid, .execute_slot, .execute_reply_slot, .execute_lct, .execute_rad,
    .execute_broadcast, .execute_crc_bad, .execute_too_long, .execute_length,
    .execute_done, .execute_reply_length, .execute_id, .execute_nak,
    .head_valid, .head_reply_slot, .head_lct, .head_rad, .head_path, .head_seqno,
    .head_reply_length, .head_id, .head_nak, .head_stamp, .pop,
    .held(reply_held)
  );

  logic [9:0] reply_read_address;
  logic [7:0] reply_read_data;
  logic        pbn_write, pbn_clear;
  logic [5:0]  pbn_write_id;
  logic [15:0] pbn_write_value;

  msg_execute u_execute (
    .clk, .rst,
    .execute_valid, .execute_slot, .execute_reply_slot, .execute_lct, .execute_rad,
    .execute_broadcast, .execute_crc_bad, .execute_too_long, .execute_length,
    .execute_done, .execute_reply_length, .execute_id, .execute_nak, .body_error,
    .request_address, .request_data,
    .topology_word(topology_b_word), .topology_rdata(topology_b_rdata),
    .reply_read_address, .reply_read_data,
    .pbn_change(pbn_write), .pbn_write_id, .pbn_write_value, .pbn_clear
  );

  // slot-count audit
  logic        settle_write;
  logic [11:0] audit_settle;

  msg_audit u_audit (
    .clk, .rst,
    .pbn_write, .pbn_write_id, .pbn_write_value, .pbn_clear, .act_switch,
    .settle_write, .settle_data(wdata_q[11:0]), .settle(audit_settle),
    .audit_unit, .audit_reach, .audit_payload_id, .audit_slot_count, .audit_held, .hold_changed,
    .verdict_valid, .verdict_unit, .verdict_code, .verdict_allocated, .verdict_required
  );

  logic reply_started;

  msg_post u_post (
    .clk, .rst,
    .head_valid, .head_reply_slot, .head_lct, .head_rad, .head_path, .head_seqno,
    .head_reply_length, .pop,
    .reply_read_address, .reply_read_data,
    .down_rep_ready, .down_rep_cleared, .down_rep_set, .started(reply_started),
    .box_read_offset, .box_read_data(down_rep_rdata)
  );

  // up requests
  logic        up_data_write, up_data_read, up_data_done, up_post, up_posted, up_rep_received;
  logic [31:0] up_data_rdata;
  logic [5:0]  up_address;
  logic [6:0]  up_posted_id;
  logic [3:0]  up_status;

  msg_up u_up (
    .clk, .rst,
    .data_write(up_data_write), .data_read(up_data_read), .data_address(up_address),
    .data_wdata(wdata_q), .data_done(up_data_done), .data_rdata(up_data_rdata),
    .post(up_post), .post_length(reg_wdata[13:8]), .up_request_enable,
    .box_write(box_write && box_up), .box_offset, .box_data,
    .body_valid(up_body_valid), .body_index(up_body_index), .body_nak(up_body_data[7]),
    .chunk_end(up_chunk_end), .chunk_good(up_chunk_good),
    .box_read_offset, .box_read_data(up_req_rdata),
    .up_req_ready, .up_req_set, .posted(up_posted), .posted_id(up_posted_id),
    .status(up_status)
  );

  assign up_rep_received = up_status[1];

  // protocol errors, one event per cycle
  // the chunk checkers' kinds (0, 1 and 4) go first, because a DPCD_DATA
  // write between two AUX accesses gives box writes in consecutive cycles and
  // a second one of a kind still waiting would merge with it. The queue's
  // kinds (2 and 3) wait at most 3 cycles and come at least 6 apart.
  logic [4:0] error_pending, error_new, error_chunk, error_pick;

  assign error_new   = error_pending |
                       {down_write_error || up_write_error, room_error, order_error,
                        (down_chunk_end && !down_chunk_good) || (up_chunk_end && !up_chunk_good),
                        down_header_error || up_header_error};
  assign error_chunk = error_new & 5'b10011;
  assign error_pick  = (error_chunk != '0) ? (error_chunk & -error_chunk) : (error_new & -error_new);

  // counters and events
  logic [31:0] down_requests, down_replies, naks, header_errors, body_errors, protocol_errors;
  logic [31:0] reply_time, reply_time_max, reply_elapsed;
  logic        reply_time_clear;

  // the reply time is taken a cycle ahead from the next count, so its
  // comparison with REPLY_TIME_MAX starts from a register
  always_ff @(posedge clk or posedge rst) begin
    if (rst) reply_elapsed <= '0;
    else     reply_elapsed <= now_next - head_stamp;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      error_pending     <= '0;
      down_requests     <= '0;
      down_replies      <= '0;
      naks              <= '0;
      header_errors     <= '0;
      body_errors       <= '0;
      protocol_errors   <= '0;
      reply_time        <= '0;
      reply_time_max    <= '0;
      event_reply_valid <= 1'b0;
      event_reply_data  <= '0;
      event_up_valid    <= 1'b0;
      event_up_data     <= '0;
      event_error_valid <= 1'b0;
      event_error_data  <= '0;
    end else begin
      error_pending     <= error_new & ~error_pick;
      event_error_valid <= (error_new != 5'd0);
      event_error_data  <= {21'd0, error_pick[4] ? 3'd4 : error_pick[3] ? 3'd3 : error_pick[2] ? 3'd2 :
                                   error_pick[1] ? 3'd1 : 3'd0};
      if (error_pick[0]) header_errors <= header_errors + 32'd1;
      if (error_pick[4:1] != 4'd0) protocol_errors <= protocol_errors + 32'd1;

      if (accepted) down_requests <= down_requests + 32'd1;
      if (execute_done && execute_nak) naks <= naks + 32'd1;
      if (body_error) body_errors <= body_errors + 32'd1;

      event_reply_valid <= reply_started;
      if (reply_started) begin
        event_reply_data <= {(reply_elapsed[31:16] != 16'd0) ? 16'hFFFF : reply_elapsed[15:0], head_nak, head_id};
        down_replies     <= down_replies + 32'd1;
        reply_time       <= reply_elapsed;
      end
      if (reply_time_clear) reply_time_max <= '0;
      else if (reply_started && reply_elapsed > reply_time_max) reply_time_max <= reply_elapsed;

      event_up_valid <= up_posted;
      if (up_posted) event_up_data <= {17'd0, up_posted_id};
    end
  end

  assign event_reply_code = 8'h20;
  assign event_up_code    = 8'h21;
  assign event_error_code = 8'h22;

  // register slice, page 0x06
  typedef enum logic [2:0] {
    REG_IDLE, REG_DPCD, REG_DPCD_WAIT, REG_TOPOLOGY, REG_TOPOLOGY_WAIT, REG_UP, REG_DONE
  } reg_state_t;

  reg_state_t  reg_state;
  logic        page_hit;
  logic [19:0] dpcd_address;
  logic [31:0] aux_requests;
  logic [1:0]  wait_count;
  logic        unused;

  assign page_hit = (reg_addr[15:8] == 8'h06);
  assign unused   = alloc_rejected ^ up_req_cleared ^ up_somt ^ up_eomt ^ up_seqno ^ up_broadcast ^
                    up_path ^ up_header ^ ^up_lct ^ ^up_rad ^ ^up_body_length ^ ^up_body_data[6:0];

  assign register_access_request = (reg_state == REG_DPCD);
  assign register_access_write   = write_q;
  assign register_access_address = dpcd_address;
  assign register_access_wdata   = wdata_q[7:0];
  assign register_alloc_apply    = write_q && (dpcd_address == 20'h001C2);

  assign register_topology_request = (reg_state == REG_TOPOLOGY) && !access_valid;
  assign register_topology_write   = write_q;
  assign reply_time_clear          = (reg_state == REG_IDLE) && reg_req && page_hit && reg_write &&
                                     (reg_addr[7:0] == 8'h20);
  assign up_post                   = (reg_state == REG_IDLE) && reg_req && page_hit && reg_write &&
                                     (reg_addr[7:0] == 8'h24) && reg_wdata[0];
  assign up_data_write             = (reg_state == REG_IDLE) && reg_req && page_hit && reg_write &&
                                     (reg_addr[7:0] == 8'h30);
  assign up_data_read              = (reg_state == REG_IDLE) && reg_req && page_hit && !reg_write &&
                                     (reg_addr[7:0] == 8'h30);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_state        <= REG_IDLE;
      reg_ack          <= 1'b0;
      reg_err          <= 1'b0;
      reg_rdata        <= '0;
      write_q          <= 1'b0;
      error_q          <= 1'b0;
      wdata_q          <= '0;
      dpcd_address     <= '0;
      topology_address <= '0;
      up_address       <= '0;
      aux_requests     <= '0;
      wait_count       <= '0;
      settle_write     <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      settle_write <= 1'b0;
      if (reply_sent) aux_requests <= aux_requests + 32'd1;

      case (reg_state)
        REG_IDLE: begin
          if (reg_req && page_hit) begin
            write_q   <= reg_write;
            wdata_q   <= reg_wdata;
            reg_rdata <= '0;
            error_q   <= 1'b0;
            reg_state <= REG_DONE;
            case (reg_addr[7:0])
              8'h00: reg_rdata <= {27'd0, up_rep_received, reply_held, up_req_ready, down_rep_ready, mst_enable};
              8'h04: reg_rdata <= down_requests;
              8'h08: reg_rdata <= down_replies;
              8'h0C: reg_rdata <= naks;
              8'h10: reg_rdata <= header_errors;
              8'h14: reg_rdata <= body_errors;
              8'h18: reg_rdata <= protocol_errors;
              8'h1C: reg_rdata <= reply_time;
              8'h20: reg_rdata <= reply_time_max;
              8'h24: ;
              8'h30: reg_state <= REG_UP;
              8'h28: reg_rdata <= {28'd0, up_status};
              8'h2C: begin
                reg_rdata <= {26'd0, up_address};
                if (reg_write) up_address <= reg_wdata[5:0];
              end
              8'h34: begin
                reg_rdata <= {19'd0, topology_address, 2'd0};
                if (reg_write) topology_address <= reg_wdata[12:2];
              end
              8'h38: reg_state <= REG_TOPOLOGY;
              8'h3C: begin
                reg_rdata <= {12'd0, dpcd_address};
                if (reg_write) dpcd_address <= reg_wdata[19:0];
              end
              8'h40: reg_state <= REG_DPCD;
              8'h44: reg_rdata <= aux_requests;
              8'h48: begin
                reg_rdata    <= {20'd0, audit_settle};
                settle_write <= reg_write;
              end
              default: error_q <= 1'b1;
            endcase
          end
        end

        REG_DPCD: begin
          if (register_access_grant) begin
            wait_count <= '0;
            reg_state  <= REG_DPCD_WAIT;
          end
        end

        REG_DPCD_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            reg_rdata    <= {24'd0, write_q ? 8'd0 : access_rdata};
            dpcd_address <= dpcd_address + 20'd1;
            reg_ack      <= 1'b1;
            reg_state    <= REG_IDLE;
          end
        end

        REG_UP: begin
          if (up_data_done) begin
            reg_rdata  <= write_q ? 32'd0 : up_data_rdata;
            up_address <= up_address + 6'd4;
            reg_ack    <= 1'b1;
            reg_state  <= REG_IDLE;
          end
        end

        REG_TOPOLOGY: begin
          if (register_topology_request) reg_state <= REG_TOPOLOGY_WAIT;
        end

        REG_TOPOLOGY_WAIT: begin
          reg_rdata        <= write_q ? 32'd0 : topology_a_rdata;
          topology_address <= topology_address + 11'd1;
          reg_ack          <= 1'b1;
          reg_state        <= REG_IDLE;
        end

        default: begin
          reg_ack   <= 1'b1;
          reg_err   <= error_q;
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

endmodule
