module capture_pack (
  input  logic          clk_core,
  input  logic          rst_core,

  input  logic          clear_in,
  input  logic          flush,
  output logic          flushed,
  output logic          empty,

  // ports
  input  logic [15:0]   port_ready,
  input  logic [15:0]   port_ready_two,
  output logic [15:0]   port_pop,
  input  logic [575:0]  port_row,

  // staging, 28 buffers of 64 entries of four symbols, even entries in
  // one bank and odd ones in the other, with an enable for each symbol
  output logic [3:0]    stage_even_enable,
  output logic [9:0]    stage_even_addr,
  output logic [3:0]    stage_odd_enable,
  output logic [9:0]    stage_odd_addr,
  output logic [35:0]   stage_data,

  // finished records and returned buffers
  input  logic          room,
  input  logic          queue_full,
  output logic          queue_push,
  output logic [32:0]   queue_record,
  input  logic          free_valid,
  input  logic [4:0]    free_buffer,

  output logic          record_written,
  output logic          full,
  output logic [24:0]   dropped_add,
  output logic          drop_event,
  output logic [3:0]    drop_unit,
  output logic [15:0]   drop_sequence
);

  localparam int BUFFERS = 28;

  // the clear comes from the control across the unit, so it is registered
  // here first; the control holds it for as long as rows may still land
  logic clear;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) clear <= 1'b0;
    else          clear <= clear_in;
  end
  localparam int CREDITS = 8;
  localparam logic [8:0] FILL = 9'h1FE;

  // arbiter
  // rows land four cycles after their pop, and the credits keep the
  // landing queue from overflowing
  logic [15:0] eligible, above, pop_q;
  logic [3:0]  grant_unit, first_above, first_any;
  logic [3:0]  outstanding;
  logic        issue, land_take, credit_ok;
  logic [3:0]  flight_valid;
  logic [3:0]  flight_unit [4];

  logic [15:0] above_mask;

  assign eligible = port_ready & ~(pop_q & ~port_ready_two);
  assign above    = eligible & above_mask;

  // two priority encoders side by side, the units above the last grant
  // first; no carry chain sits in this loop
  always_comb begin
    first_above = '0;
    first_any   = '0;
    for (int u = 15; u >= 0; u--) begin
      if (above[u]) first_above = 4'(u);
      if (eligible[u]) first_any = 4'(u);
    end
    grant_unit = (above != '0) ? first_above : first_any;
  end

  assign issue = eligible != '0 && credit_ok;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      pop_q        <= '0;
      above_mask   <= '0;
      flight_valid <= '0;
      for (int i = 0; i < 4; i++) flight_unit[i] <= '0;
    end else begin
      pop_q <= issue ? 16'd1 << grant_unit : '0;
      if (issue) begin
        above_mask <= 16'hFFFE << grant_unit;
      end
      flight_valid   <= {flight_valid[2:0], issue};
      flight_unit[0] <= grant_unit;
      flight_unit[1] <= flight_unit[0];
      flight_unit[2] <= flight_unit[1];
      flight_unit[3] <= flight_unit[2];
    end
  end

  assign port_pop = pop_q;

  // only the popped port drives its row, and the rows pass two registered
  // levels because the ports lie beside their engines across the die
  logic [143:0] port_row_q [4];
  logic [143:0] row_or;

  always_ff @(posedge clk_core) begin
    for (int g = 0; g < 4; g++) port_row_q[g] <= port_row[144*g +: 144];
  end

  assign row_or = port_row_q[0] | port_row_q[1] | port_row_q[2] | port_row_q[3];

  // landing queue in distributed ram
  logic [147:0] landing [16];
  logic [3:0]   land_write, land_read;
  logic [4:0]   land_level;
  logic [147:0] land_head;
  logic         land_valid;

  always_ff @(posedge clk_core) begin
    if (flight_valid[3]) landing[land_write] <= {flight_unit[3], row_or};
  end

  assign land_head  = landing[land_read];
  assign land_valid = land_level != '0;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      land_write  <= '0;
      land_read   <= '0;
      land_level  <= '0;
      outstanding <= '0;
      credit_ok   <= 1'b1;
    end else begin
      land_write  <= land_write + 4'(flight_valid[3]);
      land_read   <= land_read + 4'(land_take);
      land_level  <= land_level + 5'(flight_valid[3]) - 5'(land_take);
      outstanding <= outstanding + 4'(issue) - 4'(land_take);
      credit_ok   <= outstanding + 4'(issue) - 4'(land_take) < 4'(CREDITS);
    end
  end

  // head register
  // the symbol count of a row is the position of its first FILL, and a row
  // that starts with FILL is a marker
  logic [143:0] head_row;
  logic [3:0]   head_unit;
  logic [4:0]   head_count;
  logic         head_valid, head_take;
  logic [4:0]   land_count;

  always_comb begin
    land_count = 5'd16;
    for (int i = 15; i >= 0; i--) if (land_head[9*i +: 9] == FILL) land_count = 5'(i);
  end

  assign land_take = land_valid && (clear || !head_valid || head_take);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      head_valid <= 1'b0;
      head_row   <= '0;
      head_unit  <= '0;
      head_count <= '0;
    end else if (clear) begin
      head_valid <= 1'b0;
    end else begin
      if (land_take) begin
        head_valid <= 1'b1;
        head_row   <= land_head[143:0];
        head_unit  <= land_head[147:144];
        head_count <= land_count;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  // context of each unit
  // p symbols in the open record; the staging holds everything else
  typedef struct packed {
    logic [8:0]  p;
    logic [4:0]  buffer;
    logic        has_buffer;
    logic        dropping;
    logic [15:0] number;
  } context_t;

  context_t    contexts [16];
  logic [15:0] context_valid;
  context_t    loaded, stored;

  // tail is what the open record still takes, capped at one chunk, and
  // space the same uncapped
  logic [8:0]  p, p_next, space, space_next;
  logic [2:0]  tail, tail_next;
  logic [4:0]  buffer, buffer_next;
  logic        has_buffer, has_buffer_next;
  logic        dropping, dropping_next;
  logic [15:0] number, number_next;
  logic [3:0]  unit;
  logic        live;

  // row being packed, shifted down a chunk of four symbols at a time
  logic [143:0] row;
  logic [4:0]   left, left_next;
  logic [1:0]   sub, sub_next;
  logic         row_valid, row_marker, row_done, chunk_done;
  logic         marker_ready;
  logic [24:0]  marker_sum;

  // pool
  logic [BUFFERS-1:0] pool_free;
  logic [4:0]         pool_first;
  logic               pool_any, allocate, release_buffer;

  always_comb begin
    pool_first = '0;
    pool_any   = 1'b0;
    for (int i = BUFFERS - 1; i >= 0; i--) begin
      if (pool_free[i]) begin
        pool_first = 5'(i);
        pool_any   = 1'b1;
      end
    end
  end

  function automatic logic [2:0] tail_of(input logic [8:0] count);
    return (!count[8] && count[7:2] == 6'h3F) ? 3'd4 - 3'(count[1:0]) : 3'd4;
  endfunction

  // flush walk over the sixteen units
  typedef enum logic [1:0] {F_IDLE, F_LOAD, F_WORK, F_DONE} flush_state_t;
  flush_state_t flush_state;
  logic [3:0]   flush_unit;

  // packer step
  logic [2:0]  take, chunk_left;
  logic [1:0]  lane, turn;
  logic [35:0] rotated;
  logic [3:0]  lanes_now, lanes_next;
  logic [5:0]  entry;
  logic [4:0]  active_buffer;
  logic        ends_record, writing, starting, whole_row_ends;
  logic [1:0]  hold;
  logic [8:0]  whole_row_end;
  logic [24:0] drop_sum;
  logic        drop_start, queue_push_c, record_written_c, full_c;
  logic [32:0] record_c;
  logic [4:0]  release_index;

  assign chunk_left   = (left < 5'(3'd4 - 3'(sub))) ? 3'(left) : 3'd4 - 3'(sub);
  assign take         = (tail < chunk_left) ? tail : chunk_left;
  assign ends_record  = p[8:2] == 7'd63 && 5'(tail) <= left && tail <= 3'd4 - 3'(sub);
  assign lane         = p[1:0];
  assign turn         = lane - sub;
  assign entry        = p[7:2];
  assign starting     = p == '0 && !has_buffer && !dropping;
  assign whole_row_end  = p + 9'(left);
  assign whole_row_ends = space[8:5] == '0 && space[4:0] <= left;

  // the tail after a chunk is picked by the chunk size from five values
  // formed from the space alone, so the record position adder stays off
  // the path into the tail register
  logic [2:0] tail_taken;
  logic [2:0] tail_after [5];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      if (space[8:3] != '0 || 4'(space[2:0]) >= 4'(4 + k)) tail_after[k] = 3'd4;
      else tail_after[k] = space[2:0] - 3'(k);
    end
    tail_taken = tail_after[take];
  end

  // the chunk turned so that symbol k lands in lane (p + k) mod 4; lanes
  // from p mod 4 up go to this entry, the rest to the next
  always_comb begin
    case (turn)
      2'd1:    rotated = {row[26:0], row[35:27]};
      2'd2:    rotated = {row[17:0], row[35:18]};
      2'd3:    rotated = {row[8:0], row[35:9]};
      default: rotated = row[35:0];
    endcase
    lanes_now  = 4'b0000;
    lanes_next = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < take) begin
        if (3'(lane) + 3'(k) < 3'd4) lanes_now[2'(lane + 2'(k))] = 1'b1;
        else lanes_next[2'(lane + 2'(k))] = 1'b1;
      end
    end
  end

  always_comb begin
    p_next           = p;
    space_next       = space;
    tail_next        = tail;
    buffer_next      = buffer;
    has_buffer_next  = has_buffer;
    dropping_next    = dropping;
    number_next      = number;
    left_next        = left;
    sub_next         = sub;
    row_done         = 1'b0;
    chunk_done       = 1'b0;
    writing          = 1'b0;
    allocate         = 1'b0;
    release_buffer   = 1'b0;
    release_index    = buffer;
    drop_sum         = '0;
    drop_start       = 1'b0;
    queue_push_c     = 1'b0;
    record_written_c = 1'b0;
    full_c           = 1'b0;
    record_c         = {buffer, unit, 8'd255, number};
    active_buffer    = buffer;

    if (!live || !row_valid || flush_state != F_IDLE) begin
      row_done = 1'b0;
    end else if (row_marker && !marker_ready) begin
      row_done = 1'b0;
    end else if (row_marker) begin
      // lost symbols drop the open record and every record they reach
      row_done = 1'b1;
      if (!dropping) begin
        drop_start = 1'b1;
        drop_sum   = 25'(p);
      end
      drop_sum        = drop_sum + {1'b0, row[32:9]};
      release_buffer  = has_buffer;
      has_buffer_next = 1'b0;
      number_next     = number + 16'(marker_sum[24:8]);
      p_next          = {1'b0, marker_sum[7:0]};
      space_next      = 9'd256 - {1'b0, marker_sum[7:0]};
      tail_next       = tail_of({1'b0, marker_sum[7:0]});
      dropping_next   = marker_sum[7:0] != '0;
    end else if (!(ends_record && !dropping && has_buffer && (hold != '0 || (room && queue_full)))) begin
      // a record's first symbol takes a buffer, or drops the record when
      // none is free
      if (starting) begin
        if (pool_any) begin
          allocate        = 1'b1;
          has_buffer_next = 1'b1;
          buffer_next     = pool_first;
          active_buffer   = pool_first;
        end else begin
          dropping_next = 1'b1;
          drop_start    = 1'b1;
        end
      end
      writing = !(dropping || (starting && !pool_any));
      if (!writing) drop_sum = 25'(take);

      p_next     = p + 9'(take);
      space_next = space - 9'(take);
      tail_next  = tail_taken;
      left_next  = left - 5'(take);
      sub_next  = sub + 2'(take);
      chunk_done = 2'(sub) + 2'(take) == 2'd0 || left == 5'(take);
      row_done   = left <= 5'(3'd4 - 3'(sub)) && left <= 5'(tail);

      // a dropped record is skipped a row per cycle up to its last row, so
      // that the packer outruns an overloaded port
      if (!writing && !whole_row_ends) begin
        p_next     = whole_row_end;
        space_next = space - 9'(left);
        tail_next  = tail_of(whole_row_end);
        drop_sum = 25'(left);
        row_done = 1'b1;
      end

      // the last symbol of a record queues it; a record that finds no room
      // in a one-shot ring ends the capture and is not counted
      if (ends_record) begin
        p_next          = '0;
        space_next      = 9'd256;
        tail_next       = 3'd4;
        has_buffer_next = 1'b0;
        dropping_next   = 1'b0;
        number_next     = number + 16'd1;
        if (writing && room) begin
          queue_push_c     = 1'b1;
          record_written_c = 1'b1;
        end else if (writing) begin
          release_buffer = 1'b1;
          full_c         = 1'b1;
        end
      end
    end
  end

  // row loading and unit switching
  logic     same_unit, switch_now, flush_switch, flush_record;
  logic [3:0] load_unit;

  assign same_unit  = live && head_unit == unit;
  assign head_take  = head_valid && flush_state == F_IDLE && !clear && (!row_valid || row_done);
  assign flush_switch = flush_state == F_LOAD;
  assign switch_now = !clear && ((head_take && !same_unit) || flush_switch);
  assign load_unit  = flush_switch ? flush_unit : head_unit;

  always_comb begin
    stored.p          = p_next;
    stored.buffer     = buffer_next;
    stored.has_buffer = has_buffer_next;
    stored.dropping   = dropping_next;
    stored.number     = number_next;
    if (context_valid[load_unit]) loaded = contexts[load_unit];
    else loaded = '0;
  end

  // the flush parks the live unit before it walks the contexts, so a load
  // never needs the context being written
  logic park;

  assign park = flush_state == F_IDLE && flush && empty && live;

  always_ff @(posedge clk_core) begin
    if ((switch_now || park) && live) contexts[unit] <= stored;
  end

  // a partial record goes out at the end with its count, and the writer
  // fills its missing symbols with zeros
  assign flush_record = flush_state == F_WORK && live && p != '0 && has_buffer && !dropping && hold == '0;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      p             <= '0;
      tail          <= 3'd4;
      space         <= 9'd256;
      buffer        <= '0;
      has_buffer    <= 1'b0;
      dropping      <= 1'b0;
      number        <= '0;
      unit          <= '0;
      live          <= 1'b0;
      row           <= '0;
      left          <= '0;
      sub           <= '0;
      row_valid     <= 1'b0;
      row_marker    <= 1'b0;
      marker_ready  <= 1'b0;
      marker_sum    <= '0;
      context_valid <= '0;
      pool_free     <= '1;
      flush_state   <= F_IDLE;
      flush_unit    <= '0;
    end else if (clear) begin
      p             <= '0;
      tail          <= 3'd4;
      space         <= 9'd256;
      live          <= 1'b0;
      row_valid     <= 1'b0;
      context_valid <= '0;
      pool_free     <= '1;
      flush_state   <= F_IDLE;
      flush_unit    <= '0;
    end else begin
      if (switch_now) begin
        if (live) context_valid[unit] <= 1'b1;
        unit       <= load_unit;
        live       <= 1'b1;
        p          <= loaded.p;
        tail       <= tail_of(loaded.p);
        space      <= 9'd256 - loaded.p;
        buffer     <= loaded.buffer;
        has_buffer <= loaded.has_buffer;
        dropping   <= loaded.dropping;
        number     <= loaded.number;
      end else if (flush_record && (!room || !queue_full)) begin
        p          <= '0;
        tail       <= 3'd4;
        space      <= 9'd256;
        has_buffer <= 1'b0;
        number     <= number + 16'd1;
      end else begin
        p          <= p_next;
        tail       <= tail_next;
        space      <= space_next;
        buffer     <= buffer_next;
        has_buffer <= has_buffer_next;
        dropping   <= dropping_next;
        number     <= number_next;
      end

      // a marker's sum is formed in its first cycle and used in its second
      marker_ready <= row_valid && row_marker && !marker_ready && !head_take;
      marker_sum   <= {1'b0, row[32:9]} + 25'(p);

      if (head_take) begin
        row        <= head_row;
        left       <= head_count;
        sub        <= '0;
        row_valid  <= 1'b1;
        row_marker <= head_count == '0;
      end else begin
        if (row_done) row_valid <= 1'b0;
        if (chunk_done) row <= {36'd0, row[143:36]};
        left <= left_next;
        sub  <= chunk_done ? 2'd0 : sub_next;
      end

      for (int i = 0; i < BUFFERS; i++) begin
        if (allocate && pool_first == 5'(i)) pool_free[i] <= 1'b0;
        if ((release_buffer && release_index == 5'(i)) || (flush_record && !room && buffer == 5'(i))
            || (free_valid && free_buffer == 5'(i)))
          pool_free[i] <= 1'b1;
      end

      case (flush_state)
        F_IDLE:
          if (park) begin
            context_valid[unit] <= 1'b1;
            live                <= 1'b0;
          end else if (flush && empty) begin
            flush_state <= F_LOAD;
            flush_unit  <= '0;
          end
        F_LOAD:
          flush_state <= F_WORK;
        F_WORK:
          if ((!flush_record && hold == '0) || (flush_record && (!room || !queue_full))) begin
            if (flush_unit == 4'd15) flush_state <= F_DONE;
            else begin
              flush_unit  <= flush_unit + 4'd1;
              flush_state <= F_LOAD;
            end
          end
        default: ;
      endcase
    end
  end

  assign empty   = outstanding == '0 && land_level == '0 && !head_valid && !row_valid;
  assign flushed = flush_state == F_DONE;

  // staging and queue writes go out registered
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      stage_even_enable <= '0;
      stage_odd_enable  <= '0;
      stage_even_addr   <= '0;
      stage_odd_addr    <= '0;
      stage_data        <= '0;
      queue_push        <= 1'b0;
      queue_record      <= '0;
      record_written    <= 1'b0;
      dropped_add       <= '0;
      drop_event        <= 1'b0;
      drop_unit         <= '0;
      drop_sequence     <= '0;
      full              <= 1'b0;
      hold              <= '0;
    end else begin
      // an odd entry's successor is the next even one
      stage_even_enable <= (writing && !clear) ? (entry[0] ? lanes_next : lanes_now) : 4'b0000;
      stage_odd_enable  <= (writing && !clear) ? (entry[0] ? lanes_now : lanes_next) : 4'b0000;
      stage_even_addr   <= {active_buffer, entry[5:1] + 5'(entry[0])};
      stage_odd_addr    <= {active_buffer, entry[5:1]};
      stage_data        <= rotated;
      queue_push        <= !clear && (queue_push_c || (flush_record && room && !queue_full));
      queue_record      <= flush_record ? {buffer, unit, 8'(p - 9'd1), number} : record_c;
      record_written    <= !clear && (record_written_c || (flush_record && room && !queue_full));
      dropped_add       <= clear ? '0 : drop_sum;
      drop_event        <= !clear && drop_start;
      full              <= !clear && (full_c || (flush_record && !room));
      drop_unit         <= unit;
      drop_sequence     <= number;

      // the room flag follows a finished record two cycles late, so the
      // next record waits that long
      if (queue_push_c || full_c || flush_record) hold <= 2'd2;
      else if (hold != '0) hold <= hold - 2'd1;
    end
  end

endmodule
