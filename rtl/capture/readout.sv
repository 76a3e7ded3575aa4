module readout (
  input  logic        clk_sdram,
  input  logic        rst_sdram,

  // dump requests from the host bridge
  input  logic        dump_valid,
  output logic        dump_ready,
  input  logic [23:0] dump_addr,
  input  logic [23:0] dump_count,
  input  logic [7:0]  dump_tag,

  // stream to the host bridge: 31:0 data, 32 first (header), 33 last
  output logic        out_valid,
  input  logic        out_ready,
  output logic [33:0] out_data,
  output logic [7:0]  out_tag,

  // logger state for the dump rule
  input  logic        log_busy,
  input  logic        log_ring,
  input  logic [23:0] log_start,
  input  logic [23:0] log_words,

  // capture state for the same rule
  input  logic        cap_busy,
  input  logic        cap_ring,
  input  logic [23:0] cap_start,
  input  logic [23:0] cap_words,

  // sdram read port
  output logic        rd_req_valid,
  input  logic        rd_req_ready,
  output logic [23:0] rd_req_addr,
  output logic [6:0]  rd_req_count,
  input  logic        rd_data_valid,
  input  logic [31:0] rd_data
);

  localparam int BUFFER_LOG2 = 9;
  localparam int CHUNK       = 64;

  localparam logic [7:0] STATUS_DONE    = 8'd0;
  localparam logic [7:0] STATUS_REFUSED = 8'd3;

  typedef enum logic [2:0] {R_IDLE, R_OFFSET, R_END, R_RULE, R_HEADER, R_STREAM} state_t;
  state_t state;

  // request and snapshots of the logger and the capture
  logic [23:0] count, start, words, offset;
  logic [24:0] room, cap_room;
  logic        over, cap_over;
  logic signed [25:0] margin, cap_margin;
  logic        busy, ring, refused, live, sdram_ready;
  logic [23:0] cap_start_q, cap_words_q, cap_offset;
  logic        cap_busy_q, cap_ring_q;

  // reading
  logic [23:0] req_addr, req_left, out_left;
  logic [9:0]  reserved_request, reserved_idle;
  logic [6:0]  chunk;
  logic [9:0]  reserved, occupancy;
  logic        out_last_word, request;

  logic [31:0]          buffer_data;
  logic                 buffer_empty, buffer_pop;
  logic [BUFFER_LOG2:0] buffer_level;

  readout_buffer #(.WIDTH(32), .DEPTH_LOG2(BUFFER_LOG2)) u_buffer (
    .clk(clk_sdram), .rst(rst_sdram),
    .wr_en(rd_data_valid), .wr_data(rd_data),
    .rd_en(buffer_pop), .rd_data(buffer_data), .rd_empty(buffer_empty),
    .level(buffer_level)
  );

  // output queue of two entries, so that its ready is a register and the
  // buffer is popped from registers alone. The entries are written in turn
  // and read through a select, so the host's ready moves only the pointers
  // and counts, never a wide enable.
  logic [1:0]  queue_count, queue_count_next;
  logic        queue_ready, push, pop, write_slot, read_slot, count_zero;
  logic [33:0] push_data, slot_even, slot_odd;

  assign push_data = (state == R_HEADER)
                     ? {refused || count_zero, 1'b1, refused ? STATUS_REFUSED : STATUS_DONE, refused ? 24'd0 : count}
                     : {out_last_word, 1'b0, buffer_data};
  assign buffer_pop = state == R_STREAM && queue_ready && !buffer_empty;
  assign push       = buffer_pop || (state == R_HEADER && queue_ready);
  assign pop        = out_valid && out_ready;
  assign out_data   = read_slot ? slot_odd : slot_even;

  always_comb begin
    queue_count_next = queue_count;
    if (push && !pop) queue_count_next = queue_count + 2'd1;
    else if (pop && !push) queue_count_next = queue_count - 2'd1;
  end

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      queue_count <= '0;
      queue_ready <= 1'b0;
      out_valid   <= 1'b0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_ready <= queue_count_next != 2'd2;
      out_valid   <= queue_count_next != 2'd0;
      if (push) write_slot <= !write_slot;
      if (pop) read_slot <= !read_slot;
    end
  end

  always_ff @(posedge clk_sdram) begin
    if (push && !write_slot) slot_even <= push_data;
    if (push && write_slot) slot_odd <= push_data;
  end

  // the range passes the pointer when the room less the offset is negative
  assign margin     = {room[24], room} - {2'b00, offset};
  assign cap_margin = {cap_room[24], cap_room} - {2'b00, cap_offset};

  // both outcomes of the reservation are summed ahead of the request
  assign reserved_request = reserved + 10'(chunk) - 10'(rd_data_valid);
  assign reserved_idle    = reserved - 10'(rd_data_valid);

  assign dump_ready  = live && state == R_IDLE;
  assign request     = state == R_STREAM && !rd_req_valid && req_left != '0
                       && occupancy <= 10'((1 << BUFFER_LOG2) - CHUNK);

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      state         <= R_IDLE;
      live          <= 1'b0;
      count         <= '0;
      start         <= '0;
      words         <= '0;
      offset        <= '0;
      room          <= '0;
      over          <= 1'b0;
      busy          <= 1'b0;
      ring          <= 1'b0;
      cap_start_q   <= '0;
      cap_words_q   <= '0;
      cap_offset    <= '0;
      cap_room      <= '0;
      cap_over      <= 1'b0;
      cap_busy_q    <= 1'b0;
      cap_ring_q    <= 1'b0;
      sdram_ready   <= 1'b0;
      refused       <= 1'b0;
      count_zero    <= 1'b0;
      req_addr      <= '0;
      req_left      <= '0;
      out_left      <= '0;
      out_last_word <= 1'b0;
      reserved      <= '0;
      occupancy     <= '0;
      rd_req_valid  <= 1'b0;
      rd_req_addr   <= '0;
      rd_req_count  <= '0;
      chunk         <= '0;
      out_tag       <= '0;
    end else begin
      live <= 1'b1;

      case (state)
        // the logger and capture states are taken in the cycle the dump is
        // accepted, and
        // with no read outstanding the read port is ready exactly when SDRAM
        // is initialized
        R_IDLE:
          if (dump_valid && live) begin
            req_addr    <= dump_addr;
            count       <= dump_count;
            out_tag     <= dump_tag;
            busy        <= log_busy;
            ring        <= log_ring;
            start       <= log_start;
            words       <= log_words;
            cap_busy_q  <= cap_busy;
            cap_ring_q  <= cap_ring;
            cap_start_q <= cap_start;
            cap_words_q <= cap_words;
            sdram_ready <= rd_req_ready;
            state       <= R_OFFSET;
          end

        // a one-shot capture may be read below its committed pointer, taken
        // as an offset from its start so that a range may wrap. The words
        // less the count form a signed room, so each step is one subtraction.
        R_OFFSET: begin
          offset     <= req_addr - start;
          cap_offset <= req_addr - cap_start_q;
          room       <= {1'b0, words} - {1'b0, count};
          cap_room   <= {1'b0, cap_words_q} - {1'b0, count};
          count_zero <= count == '0;
          state      <= R_END;
        end

        R_END: begin
          over     <= margin < 0;
          cap_over <= cap_margin < 0;
          state    <= R_RULE;
        end

        R_RULE: begin
          refused <= !sdram_ready || (busy && (ring || (!count_zero && over)))
                     || (cap_busy_q && (cap_ring_q || (!count_zero && cap_over)));
          state   <= R_HEADER;
        end

        R_HEADER:
          if (queue_ready) begin
            req_left      <= refused ? 24'd0 : count;
            out_left      <= count;
            out_last_word <= count == 24'd1;
            if (refused || count_zero) state <= R_IDLE;
            else state <= R_STREAM;
          end

        R_STREAM:
          if (buffer_pop) begin
            out_left      <= out_left - 24'd1;
            out_last_word <= out_left == 24'd2;
            if (out_last_word) state <= R_IDLE;
          end

        default: state <= R_IDLE;
      endcase

      // read requests, each reserving its space in the buffer
      // the occupancy register lags a cycle, which only makes it larger
      if (rd_req_valid && rd_req_ready) rd_req_valid <= 1'b0;
      if (request) begin
        rd_req_valid <= 1'b1;
        rd_req_addr  <= req_addr;
        rd_req_count <= chunk;
        req_addr     <= req_addr + 24'(chunk);
        req_left     <= req_left - 24'(chunk);
      end
      reserved  <= request ? reserved_request : reserved_idle;

      // the chunk lags its count by a cycle, never seen by a request because
      // rd_req_valid stays high for at least that cycle
      if (state == R_HEADER) chunk <= (count >= 24'(CHUNK)) ? 7'(CHUNK) : count[6:0];
      else chunk <= (req_left >= 24'(CHUNK)) ? 7'(CHUNK) : req_left[6:0];
      occupancy <= reserved + 10'(buffer_level);
    end
  end

endmodule
