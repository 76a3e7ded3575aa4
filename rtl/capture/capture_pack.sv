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
  localparam int CREDITS = 8;
  localparam logic [8:0] FILL = 9'h1FE;

  // the clear comes from the control across the unit, so it is registered
  // here first; the control holds it for as long as rows may still land
  logic clear;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) clear <= 1'b0;
    else          clear <= clear_in;
  end

  // arbiter
  // rows land four cycles after their pop and their information a cycle
  // later, and the credits keep the landing queue from overflowing
  logic [15:0] above_mask, pop_q;
  logic [3:0]  outstanding;
  logic        issue, land_take, credit_ok;
  logic [3:0]  flight_valid;
  logic [3:0]  flight_unit [1:3];

  // round robin in one-hot form, the units above the last grant first and
  // then those below it. A port popped in this cycle still shows its ready
  // flag for that row, so it competes only as the last choice and only with a
  // second row. The masks of the next round are the prefixes that already
  // find the lowest request. Pairs, octets and prefixes are kept nets, because
  // synthesis otherwise folds the prefixes into longer chains.
  logic [15:0] low_mask, above, low, again, grant, next_mask, next_low_mask;
  (* keep *) logic [7:0]  pair_above, pair_low;
  (* keep *) logic [1:0]  octet_above, octet_low;
  (* keep *) logic [16:0] below_above, below_low;
  (* keep *) logic        any_again;

  assign above = port_ready & above_mask;
  assign low   = port_ready & low_mask;
  assign again = pop_q & port_ready & port_ready_two;

  function automatic logic [16:0] prefixes(input logic [15:0] bits, input logic [7:0] pairs,
                                           input logic [1:0] octets);
    logic [7:0] pair_mask;
    logic [9:0] terms;
    prefixes = '0;
    for (int u = 1; u < 16; u++) begin
      pair_mask = '0;
      for (int j = 0; j < 8; j++) pair_mask[j] = 2 * j + 1 < u && !(u > 8 && j < 4);
      terms       = {pairs & pair_mask, u > 8 && octets[0], u % 2 == 1 && bits[u - 1]};
      prefixes[u] = |terms;
    end
    prefixes[16] = |octets;
  endfunction

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pair_above[j] = above[2*j] | above[2*j+1];
      pair_low[j]   = low[2*j] | low[2*j+1];
    end
    for (int k = 0; k < 2; k++) begin
      octet_above[k] = pair_above[4*k +: 4] != '0;
      octet_low[k]   = pair_low[4*k +: 4] != '0;
    end
    below_above = prefixes(above, pair_above, octet_above);
    below_low   = prefixes(low, pair_low, octet_low);
  end

  // below_* bit u covers the requests under unit u, and bit 16 all of them
  assign any_again     = again != '0;
  assign grant         = below_above[16] ? above & ~below_above[15:0]
                                         : (below_low[16] ? low & ~below_low[15:0] : again);
  assign next_mask     = below_above[16] ? below_above[15:0] : (below_low[16] ? below_low[15:0] : above_mask);
  assign next_low_mask = below_above[16] ? ~below_above[16:1] : (below_low[16] ? ~below_low[16:1] : low_mask);
  assign issue         = (below_above[16] || below_low[16] || any_again) && credit_ok;

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    encode = '0;
    for (int u = 0; u < 16; u++) encode = encode | (one_hot[u] ? 4'(u) : 4'd0);
  endfunction

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      pop_q        <= '0;
      above_mask   <= '0;
      low_mask     <= '1;
      flight_valid <= '0;
      for (int i = 1; i < 4; i++) flight_unit[i] <= '0;
    end else begin
      pop_q <= credit_ok ? grant : '0;
      if (issue) begin
        above_mask <= next_mask;
        low_mask   <= next_low_mask;
      end else begin
        low_mask   <= ~above_mask;
      end
      flight_valid   <= {flight_valid[2:0], issue};
      flight_unit[1] <= encode(pop_q);
      flight_unit[2] <= flight_unit[1];
      flight_unit[3] <= flight_unit[2];
    end
  end

  assign port_pop = pop_q;

  // only the popped port drives its row, so the four are ored on their way
  // into the register that brings them across the die
  logic [143:0] row_or;
  logic [4:0]   row_count;

  always_ff @(posedge clk_core) begin
    row_or <= port_row[143:0] | port_row[287:144] | port_row[431:288] | port_row[575:432];
  end

  // the symbol count of a row is the position of its first FILL, and a row
  // that starts with FILL is a marker; the FILL flags are registered with the
  // row's unit and lost count, and the search then runs over four groups of
  // four symbols side by side, so a row's information lands a cycle after
  // its chunks
  logic [15:0] is_fill;
  logic [3:0]  group_fill;
  logic [1:0]  group_first [4];
  logic [1:0]  group;
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_fill[g]  = is_fill[4*g +: 4] != '0;
      group_first[g] = is_fill[4*g] ? 2'd0 : is_fill[4*g+1] ? 2'd1 : is_fill[4*g+2] ? 2'd2 : 2'd3;
    end
    group     = group_fill[0] ? 2'd0 : group_fill[1] ? 2'd1 : group_fill[2] ? 2'd2 : 2'd3;
    row_count = group_fill == '0 ? 5'd16 : {1'b0, group, group_first[group]};
  end

  // landing queue in distributed ram
  // the row is kept in four chunk memories that the chunk stage reads in
  // place; unit, count and a marker's lost count go to the row stage
  logic [3:0]  land_write, land_read, land_slot;
  logic [4:0]  land_level;
  logic        land_valid, land_fill;
  logic [32:0] land_info [16];
  logic [32:0] land_head;
  logic [3:0]  lay_slot;
  logic [1:0]  lay_chunk;
  logic [35:0] chunk_out [4];

  // row information, a cycle behind its chunks
  logic        info_valid;
  logic [3:0]  info_slot, info_unit;
  logic [23:0] info_lost;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      info_valid <= 1'b0;
      info_slot  <= '0;
      info_unit  <= '0;
      info_lost  <= '0;
      is_fill    <= '0;
    end else begin
      info_valid <= flight_valid[3];
      info_slot  <= land_write;
      info_unit  <= flight_unit[3];
      info_lost  <= row_or[32:9];
      for (int i = 0; i < 16; i++) is_fill[i] <= row_or[9*i +: 9] == FILL;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_chunk
    logic [35:0] chunks [16];

    always_ff @(posedge clk_core) begin
      if (flight_valid[3]) chunks[land_write] <= row_or[36*c +: 36];
    end

    assign chunk_out[c] = chunks[lay_slot];
  end

  always_ff @(posedge clk_core) begin
    if (info_valid) land_info[info_slot] <= {info_unit, row_count, info_lost};
  end

  // the head of the queue waits in a register, so the context read starts
  // from a register rather than from the queue memory
  // the queue level and the rows in flight take the fill and the take of a
  // cycle one cycle late, and the true counts subtract them again, so no
  // adder follows the take
  logic       fill_q, take_q, land_ready;
  logic [4:0] land_true;
  logic [3:0] outstanding_true;

  assign land_true        = land_level - 5'(fill_q);
  assign land_ready       = land_level[4:1] != '0 || (land_level[0] && !fill_q);
  assign land_fill        = land_ready && (!land_valid || land_take);
  assign outstanding_true = outstanding + 4'(flight_valid[0]) - 4'(take_q);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      land_write  <= '0;
      land_read   <= '0;
      land_level  <= '0;
      land_valid  <= 1'b0;
      land_head   <= '0;
      land_slot   <= '0;
      fill_q      <= 1'b0;
      take_q      <= 1'b0;
      outstanding <= '0;
      credit_ok   <= 1'b1;
    end else begin
      land_write  <= land_write + 4'(flight_valid[3]);
      land_read   <= land_read + 4'(land_fill);
      land_level  <= land_level + 5'(info_valid) - 5'(fill_q);
      fill_q      <= land_fill;
      land_valid  <= land_fill || (land_valid && !land_take);
      if (land_fill) begin
        land_head <= land_info[land_read];
        land_slot <= land_read;
      end
      take_q      <= land_take;
      outstanding <= outstanding_true;
      if (issue && !land_take)      credit_ok <= outstanding_true < 4'(CREDITS - 1);
      else if (land_take && !issue) credit_ok <= outstanding_true < 4'(CREDITS + 1);
      else                          credit_ok <= outstanding_true < 4'(CREDITS);
    end
  end

  // head of the row stage
  logic        head_valid, head_marker, head_take;
  logic [3:0]  head_unit, head_slot, land_unit;
  logic [4:0]  head_count;
  logic [23:0] head_lost;

  assign land_unit = land_head[32:29];

  // context of each unit
  // p symbols in the open record, whose buffer is valid with has_buffer;
  // p is 0 exactly when neither has_buffer nor dropping is set
  typedef struct packed {
    logic [7:0]  p;
    logic [4:0]  buffer;
    logic        has_buffer;
    logic        dropping;
    logic [15:0] number;
  } context_t;

  // flush walk over the sixteen units, which uses the head unit as its index
  typedef enum logic [1:0] {F_IDLE, F_LOAD, F_WORK, F_DONE} flush_state_t;
  flush_state_t flush_state;
  context_t     flush_context;
  logic         flush_record, flush_go;

  // the state of a row's unit is read when the row enters the head, and
  // written back a cycle after its step from the register that holds it
  // meanwhile, so no adder drives the memory
  // after a clear the memory is wiped over 16 cycles, during which no row
  // enters the head
  context_t   contexts [16];
  context_t   last_state, source, next_state, stored;
  logic       live, wipe;
  logic [3:0] last_unit, wipe_unit, read_unit, write_unit;
  logic [7:0] p;

  assign read_unit  = flush_state == F_IDLE ? land_unit : head_unit;
  assign write_unit = wipe ? wipe_unit : last_unit;

  always_ff @(posedge clk_core) begin
    if (wipe || (live && !clear)) contexts[write_unit] <= wipe ? '0 : last_state;
  end

  assign stored = (live && last_unit == read_unit) ? last_state : contexts[read_unit];
  assign p      = source.p;

  // pool
  // the first free buffer is registered, so a row that may take a buffer
  // waits a cycle after each allocation
  logic [BUFFERS-1:0] pool_free;
  logic [4:0]         pool_first;
  logic               pool_any, allocated;

  // the search runs over seven quads side by side
  logic [6:0]      quad_free, quad_first;
  logic [1:0]      quad_index [7];
  logic [4:0]      first_index;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      quad_free[k]  = pool_free[4*k +: 4] != '0;
      quad_index[k] = pool_free[4*k] ? 2'd0 : pool_free[4*k+1] ? 2'd1 : pool_free[4*k+2] ? 2'd2 : 2'd3;
    end
    quad_first = quad_free & (~quad_free + 7'd1);
    first_index = '0;
    for (int k = 0; k < 7; k++) first_index = first_index | (quad_first[k] ? {3'(k), quad_index[k]} : 5'd0);
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      pool_first <= '0;
      pool_any   <= 1'b0;
    end else begin
      pool_first <= first_index;
      pool_any   <= quad_free != '0;
    end
  end

  // chunk stage
  logic        lay_valid, lay_last, lay_push, lay_full, lay_write_a, lay_write_b;
  logic [4:0]  lay_left;
  logic [1:0]  lay_turn;
  logic [6:0]  lay_entry;
  logic [4:0]  lay_buffer_a, lay_buffer_b;
  logic [32:0] lay_record;
  logic        push_pending;
  logic [1:0]  hold;

  assign lay_last = lay_left <= 5'd4;

  // row stage
  // a row whose unit may end a record waits while a finished record is on
  // its way out or the room flag is not yet settled
  logic        marker_ready, stall, near, fresh;
  logic [24:0] marker_sum;
  logic [15:0] number_up, number_marker;
  logic [8:0]  sum;
  logic        ends, b_start, got_buffer, lost_buffer;
  logic        a_drop, a_write, b_write;
  logic [4:0]  a_buffer, a_count, b_count;
  logic [24:0] drop_sum;
  logic        drop_start;
  logic [15:0] sequence_now;

  assign near      = source.p[7:4] == 4'hF;
  assign fresh     = !source.has_buffer && !source.dropping;
  assign stall     = (lay_valid && !lay_last) || (head_marker && !marker_ready) || (allocated && (fresh || near))
                     || (near && (push_pending || hold != '0 || (room && queue_full)));
  assign head_take = head_valid && !clear && flush_state == F_IDLE && !stall;
  assign land_take = land_valid && (clear || (!wipe && (!head_valid || head_take)));

  assign sum         = {1'b0, p} + {4'd0, head_count};
  assign ends        = sum[8];
  assign b_start     = ends && sum[3:0] != '0;
  assign got_buffer  = (fresh || b_start) && pool_any;
  assign lost_buffer = (fresh || b_start) && !pool_any;
  assign a_drop      = source.dropping || (fresh && !pool_any);
  assign a_write     = !a_drop;
  assign b_write     = b_start && pool_any;
  assign a_buffer    = fresh ? pool_first : source.buffer;
  assign b_count     = sum[4:0];
  assign a_count     = ends ? head_count - b_count : head_count;
  assign number_up   = source.number + 16'd1;
  assign number_marker = source.number + 16'(marker_sum[24:8]);

  always_comb begin
    next_state   = source;
    drop_sum     = '0;
    drop_start   = 1'b0;
    sequence_now = source.number;
    if (head_marker) begin
      // lost symbols drop the open record and every record they reach
      next_state.p          = marker_sum[7:0];
      next_state.number     = number_marker;
      next_state.has_buffer = 1'b0;
      next_state.dropping   = marker_sum[7:0] != '0;
      drop_start            = !source.dropping;
      drop_sum              = source.dropping ? {1'b0, head_lost} : marker_sum;
    end else begin
      // a record's first symbol takes a buffer, or drops the record when
      // none is free
      next_state.p          = sum[7:0];
      next_state.number     = ends ? number_up : source.number;
      next_state.buffer     = got_buffer ? pool_first : source.buffer;
      next_state.has_buffer = got_buffer || (source.has_buffer && !ends);
      next_state.dropping   = lost_buffer || (source.dropping && !ends);
      drop_start            = lost_buffer;
      drop_sum              = 25'(a_drop ? a_count : 5'd0) + 25'(b_start && !pool_any ? b_count : 5'd0);
      if (b_start) sequence_now = number_up;
    end
  end

  // a marker gives back the open record's buffer, and so does a record that
  // finds no room in a one-shot ring; a row ends a record only when it is
  // not fresh, so both use the buffer of the context
  logic       release_buffer;
  logic [4:0] release_index;

  assign release_buffer = (head_take && source.has_buffer && (head_marker || (ends && !room)))
                          || (flush_go && flush_record && !room);
  assign release_index  = flush_state == F_WORK ? flush_context.buffer : source.buffer;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      head_valid    <= 1'b0;
      head_marker   <= 1'b0;
      head_unit     <= '0;
      head_slot     <= '0;
      head_count    <= '0;
      head_lost     <= '0;
      source        <= '0;
      marker_ready  <= 1'b0;
      marker_sum    <= '0;
      live          <= 1'b0;
      last_unit     <= '0;
      last_state    <= '0;
      wipe          <= 1'b0;
      wipe_unit     <= '0;
      allocated     <= 1'b0;
      pool_free     <= '1;
      flush_state   <= F_IDLE;
      flush_context <= '0;
      push_pending  <= 1'b0;
      lay_valid     <= 1'b0;
      lay_slot      <= '0;
      lay_chunk     <= '0;
      lay_left      <= '0;
      lay_turn      <= '0;
      lay_entry     <= '0;
      lay_buffer_a  <= '0;
      lay_buffer_b  <= '0;
      lay_write_a   <= 1'b0;
      lay_write_b   <= 1'b0;
      lay_push      <= 1'b0;
      lay_full      <= 1'b0;
      lay_record    <= '0;
    end else begin
      // head, with its unit's state taken from this cycle's step when the
      // unit is the same
      if (land_take) begin
        head_unit   <= land_unit;
        head_count  <= land_head[28:24];
        head_marker <= land_head[28:24] == '0;
        head_lost   <= land_head[23:0];
        head_slot   <= land_slot;
        source      <= (head_take && head_unit == land_unit) ? next_state : stored;
      end
      if (land_take && !clear) head_valid <= 1'b1;
      else if (head_take || clear) head_valid <= 1'b0;

      // a marker's sum is formed in its first cycle and used in a later one
      marker_ready <= head_valid && head_marker && !head_take && !clear && flush_state == F_IDLE;
      marker_sum   <= {1'b0, head_lost} + 25'(p);

      // row step
      allocated <= head_take && got_buffer;
      if (head_take) begin
        live       <= 1'b1;
        last_unit  <= head_unit;
        last_state <= next_state;
      end

      if (head_take && !head_marker && ends && a_write) push_pending <= 1'b1;
      else if (lay_valid && lay_last) push_pending <= 1'b0;

      if (wipe_unit == 4'd15) wipe <= 1'b0;
      wipe_unit <= wipe_unit + 4'd1;

      // chunk stage, loaded in the cycle of its last chunk at the latest
      if (head_take && !head_marker) begin
        lay_valid    <= a_write || b_write;
        lay_slot     <= head_slot;
        lay_chunk    <= '0;
        lay_left     <= head_count;
        lay_turn     <= p[1:0];
        lay_entry    <= {1'b0, p[7:2]};
        lay_buffer_a <= a_buffer;
        lay_buffer_b <= pool_first;
        lay_write_a  <= a_write;
        lay_write_b  <= b_write;
        lay_push     <= ends && a_write && room;
        lay_full     <= ends && a_write && !room;
        lay_record   <= {a_buffer, head_unit, 8'd255, source.number};
      end else if (lay_valid && !lay_last) begin
        lay_chunk <= lay_chunk + 2'd1;
        lay_left  <= lay_left - 5'd4;
        lay_entry <= lay_entry + 7'd1;
      end else begin
        lay_valid <= 1'b0;
      end

      for (int i = 0; i < BUFFERS; i++) begin
        if (head_take && got_buffer && pool_first == 5'(i)) pool_free[i] <= 1'b0;
        if ((release_buffer && release_index == 5'(i)) || (free_valid && free_buffer == 5'(i)))
          pool_free[i] <= 1'b1;
      end

      // flush
      case (flush_state)
        F_IDLE:
          if (flush && empty && !wipe) begin
            flush_state <= F_LOAD;
            head_unit   <= '0;
          end
        F_LOAD: begin
          flush_context <= stored;
          flush_state   <= F_WORK;
        end
        F_WORK:
          if (flush_go) begin
            if (head_unit == 4'd15) flush_state <= F_DONE;
            else begin
              head_unit   <= head_unit + 4'd1;
              flush_state <= F_LOAD;
            end
          end
        default: ;
      endcase

      if (clear) begin
        head_valid   <= 1'b0;
        marker_ready <= 1'b0;
        live         <= 1'b0;
        wipe         <= 1'b1;
        wipe_unit    <= '0;
        allocated    <= 1'b0;
        pool_free    <= '1;
        flush_state  <= F_IDLE;
        push_pending <= 1'b0;
        lay_valid    <= 1'b0;
      end
    end
  end

  // a partial record goes out at the end with its count, and the writer
  // fills its missing symbols with zeros
  assign flush_record = flush_state == F_WORK && flush_context.p != '0 && flush_context.has_buffer
                        && !flush_context.dropping;
  assign flush_go     = flush_state == F_WORK && hold == '0 && (!flush_record || !room || !queue_full);

  assign empty   = outstanding_true == '0 && land_true == '0 && !head_valid && !lay_valid;
  assign flushed = flush_state == F_DONE;

  // chunk stage output
  // the chunk is turned so that symbol k lands in lane (p + k) mod 4; lanes
  // from p mod 4 up go to this entry, the rest to the next, and an odd
  // entry's successor is the next even one
  logic [35:0] chunk, rotated;
  logic [3:0]  lanes_now, lanes_next, lanes_even, lanes_odd;
  logic [5:0]  pair_even, pair_odd;
  logic        even_ok, odd_ok;

  assign chunk = chunk_out[lay_chunk];

  always_comb begin
    case (lay_turn)
      2'd1:    rotated = {chunk[26:0], chunk[35:27]};
      2'd2:    rotated = {chunk[17:0], chunk[35:18]};
      2'd3:    rotated = {chunk[8:0], chunk[35:9]};
      default: rotated = chunk;
    endcase
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] symbol;
      logic       present;
      symbol  = 2'(lane) - lay_turn;
      present = lay_left > 5'(symbol);
      lanes_now[lane]  = present && 2'(lane) >= lay_turn;
      lanes_next[lane] = present && 2'(lane) < lay_turn;
    end
  end

  assign pair_even  = lay_entry[6:1] + 6'(lay_entry[0]);
  assign pair_odd   = lay_entry[6:1];
  assign lanes_even = lay_entry[0] ? lanes_next : lanes_now;
  assign lanes_odd  = lay_entry[0] ? lanes_now : lanes_next;
  assign even_ok    = lay_valid && !clear && (pair_even[5] ? lay_write_b : lay_write_a);
  assign odd_ok     = lay_valid && !clear && (pair_odd[5] ? lay_write_b : lay_write_a);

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
      full              <= 1'b0;
      dropped_add       <= '0;
      drop_event        <= 1'b0;
      drop_unit         <= '0;
      drop_sequence     <= '0;
      hold              <= '0;
    end else begin
      stage_even_enable <= even_ok ? lanes_even : 4'b0000;
      stage_odd_enable  <= odd_ok ? lanes_odd : 4'b0000;
      stage_even_addr   <= {pair_even[5] ? lay_buffer_b : lay_buffer_a, pair_even[4:0]};
      stage_odd_addr    <= {pair_odd[5] ? lay_buffer_b : lay_buffer_a, pair_odd[4:0]};
      stage_data        <= rotated;

      // a record leaves with the staging write of its last chunk
      if (flush_state == F_WORK) begin
        queue_push     <= flush_go && flush_record && room;
        record_written <= flush_go && flush_record && room;
        full           <= flush_go && flush_record && !room;
        queue_record   <= {flush_context.buffer, head_unit, flush_context.p - 8'd1, flush_context.number};
      end else begin
        queue_push     <= !clear && lay_valid && lay_last && lay_push;
        record_written <= !clear && lay_valid && lay_last && lay_push;
        full           <= !clear && lay_valid && lay_last && lay_full;
        queue_record   <= lay_record;
      end

      dropped_add   <= (head_take && !clear) ? drop_sum : '0;
      drop_event    <= head_take && !clear && drop_start;
      drop_unit     <= head_unit;
      drop_sequence <= sequence_now;

      // the room flag follows a finished record two cycles late, so the
      // next record waits that long
      if ((lay_valid && lay_last && (lay_push || lay_full)) || (flush_go && flush_record)) hold <= 2'd2;
      else if (hold != '0) hold <= hold - 2'd1;
    end
  end

endmodule
