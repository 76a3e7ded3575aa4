module msg_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        header_valid,
  input  logic [3:0]  lct,
  input  logic [55:0] rad,
  input  logic        broadcast,
  input  logic        path,
  input  logic        somt,
  input  logic        eomt,
  input  logic        seqno,
  input  logic [5:0]  body_length,
  input  logic        body_valid,
  input  logic [5:0]  body_index,
  input  logic [7:0]  body_data,
  input  logic        chunk_end,
  input  logic        chunk_good,
  input  logic [31:0] stamp,

  output logic        order_error,
  output logic        room_error,
  output logic        accepted,

  input  logic [9:0]  request_address,
  output logic [7:0]  request_data,

  output logic        execute_valid,
  output logic [2:0]  execute_slot,
  output logic        execute_reply_slot,
  output logic [3:0]  execute_lct,
  output logic [55:0] execute_rad,
  output logic        execute_broadcast,
  output logic        execute_crc_bad,
  output logic        execute_too_long,
  output logic [7:0]  execute_length,
  input  logic        execute_done,
  input  logic [8:0]  execute_reply_length,
  input  logic [6:0]  execute_id,
  input  logic        execute_nak,

  output logic        head_valid,
  output logic        head_reply_slot,
  output logic [3:0]  head_lct,
  output logic [55:0] head_rad,
  output logic        head_path,
  output logic        head_seqno,
  output logic [8:0]  head_reply_length,
  output logic [6:0]  head_id,
  output logic        head_nak,
  output logic [31:0] head_stamp,
  input  logic        pop,

  output logic        held
);

  // message assembly, one per sequence number
  logic [1:0]  active, crc_bad;
  logic [2:0]  slot [2];
  logic [7:0]  length [2];
  logic [7:0]  slot_busy;
  logic [2:0]  free_slot;
  logic [8:0]  write_index, total;

  // chunk in progress. Its slot and start offset are fixed at the header, and
  // the assembly takes the chunk only when its last byte arrives, because a
  // chunk can still be dropped or restarted after its header.
  logic        chunk_taken, chunk_seqno, chunk_somt, chunk_eomt;
  logic [2:0]  chunk_slot;
  logic [7:0]  chunk_base;

  always_comb begin
    free_slot = '0;
    for (int i = 7; i >= 0; i--) if (!slot_busy[i]) free_slot = 3'(i);
  end

  assign write_index = 9'(chunk_base) + 9'(body_index);
  assign total       = 9'(chunk_base) + 9'(body_length) - 9'd1;

  msg_ram #(.DEPTH(1024), .WIDTH(8)) u_requests (
    .clk,
    .write(body_valid && chunk_taken && write_index < 9'd128),
    .write_address({chunk_slot, write_index[6:0]}),
    .write_data(body_data),
    .read_address(request_address),
    .read_data(request_data)
  );

  // queue of at most three requests: the one in DOWN_REP, a held reply and
  // one waiting for its answer
  logic [1:0]  head, tail, execute_index;
  logic [1:0]  count, answered;
  logic        push, push_crc_bad, push_too_long;
  logic [7:0]  push_length;
  logic [2:0]  head_slot;

  assign execute_index = head + answered;
  assign execute_valid = (count > answered) && (answered < 2'd2);
  assign head_valid    = (answered != 2'd0);
  assign held          = (answered == 2'd2);

  assign push          = chunk_end && chunk_taken && chunk_eomt && (count != 2'd3);
  assign push_crc_bad  = (crc_bad[chunk_seqno] && !chunk_somt) || !chunk_good;
  assign push_too_long = total > 9'd128;
  assign push_length   = (total > 9'd128) ? 8'd128 : total[7:0];

  // a request keeps its slot, and so its route, until its last reply chunk
  // is freed, so at most five of the eight slots are ever busy. The route is
  // written at the header into the slot that the chunk will take, which stays
  // free until then.
  logic [61:0] route [8];

  always_ff @(posedge clk) begin
    if (header_valid && somt) route[free_slot] <= {lct, rad, broadcast, path};
  end

  assign {execute_lct, execute_rad, execute_broadcast} = route[execute_slot][61:1];
  assign {head_lct, head_rad}                          = route[head_slot][61:2];
  assign head_path                                     = route[head_slot][0];

  // entry fields in distributed RAM, one table per reader
  logic [12:0] entry_request [4];
  logic [35:0] entry_post [4];
  logic [16:0] entry_reply [4];

  always_ff @(posedge clk) begin
    if (push) begin
      entry_request[tail] <= {chunk_slot, push_crc_bad, push_too_long, push_length};
      entry_post[tail]    <= {chunk_slot, chunk_seqno, stamp};
    end
    if (execute_done) entry_reply[execute_index] <= {execute_reply_length, execute_id, execute_nak};
  end

  assign {execute_slot, execute_crc_bad, execute_too_long, execute_length} = entry_request[execute_index];
  assign {head_slot, head_seqno, head_stamp}                               = entry_post[head];
  assign {head_reply_length, head_id, head_nak}                            = entry_reply[head];

  assign execute_reply_slot = execute_index[0];
  assign head_reply_slot    = head[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active      <= '0;
      crc_bad     <= '0;
      for (int i = 0; i < 2; i++) begin
        slot[i]   <= '0;
        length[i] <= '0;
      end
      slot_busy   <= '0;
      chunk_taken <= 1'b0;
      chunk_seqno <= 1'b0;
      chunk_somt  <= 1'b0;
      chunk_eomt  <= 1'b0;
      chunk_slot  <= '0;
      chunk_base  <= '0;
      order_error <= 1'b0;
      room_error  <= 1'b0;
      accepted    <= 1'b0;
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      answered    <= '0;
    end else begin
      order_error <= 1'b0;
      room_error  <= 1'b0;
      accepted    <= 1'b0;

      // a chunk without SOMT and no message of its seqno is dropped here
      if (header_valid) begin
        chunk_seqno <= seqno;
        chunk_somt  <= somt;
        chunk_eomt  <= eomt;
        chunk_taken <= somt || active[seqno];
        chunk_slot  <= somt ? free_slot : slot[seqno];
        chunk_base  <= somt ? 8'd0 : length[seqno];
        order_error <= !somt && !active[seqno];
      end

      // a whole SOMT chunk starts its message and replaces one of the same
      // seqno, which counts as an error
      if (chunk_end && chunk_taken) begin
        chunk_taken <= 1'b0;
        if (chunk_somt) begin
          order_error <= active[chunk_seqno];
          if (active[chunk_seqno]) slot_busy[slot[chunk_seqno]] <= 1'b0;
          slot_busy[chunk_slot] <= 1'b1;
          slot[chunk_seqno]     <= chunk_slot;
        end
        active[chunk_seqno]  <= !chunk_eomt;
        length[chunk_seqno]  <= (total > 9'd255) ? 8'd255 : total[7:0];
        crc_bad[chunk_seqno] <= push_crc_bad;
        if (chunk_eomt) begin
          if (count == 2'd3) begin
            room_error <= 1'b1;
            slot_busy[chunk_slot] <= 1'b0;
          end else begin
            accepted <= 1'b1;
          end
        end
      end

      if (pop) slot_busy[head_slot] <= 1'b0;

      tail     <= tail + 2'(push);
      head     <= head + 2'(pop);
      count    <= count + 2'(push) - 2'(pop);
      answered <= answered + 2'(execute_done) - 2'(pop);
    end
  end

endmodule
