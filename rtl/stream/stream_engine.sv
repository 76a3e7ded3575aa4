module stream_engine #(
  parameter int ENGINE = 0
) (
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         tp_valid,
  input  logic [3:0]   tp_word,
  input  logic [143:0] tp_symbols,
  input  logic [19:0]  tp_owner,
  input  logic [3:0]   tp_epoch,
  input  logic         tp_switch,
  input  logic [15:0]  tp_restart,
  input  logic         tp_locked,
  input  logic         tp_down,
  input  logic [15:0]  tp_hold,

  input  logic [27:0]  payload_id,
  input  logic [23:0]  slot_count,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  input  logic         stat_snapshot,
  input  logic         stat_clear,

  output logic [3:0]   cap_valid,
  output logic [4:0]   cap_count,
  output logic [143:0] cap_symbols,
  output logic [3:0]   frame_start,

  output logic [3:0]   ev_crc,
  output logic [3:0]   ev_framing,
  output logic [3:0]   ev_frame_time,
  output logic [3:0]   ev_line_time,
  output logic [3:0]   ev_line_count,
  output logic [3:0]   ev_line_length,
  output logic [3:0]   ev_void,
  output logic [3:0]   ev_void_cause
);

  localparam logic [8:0] FILL = 9'h1FE;

  // stream i of the engine is unit ENGINE + 4i, owner tag ENGINE + 4i + 1
  logic [3:0] held;
  logic [3:0] mine;
  logic [1:0] local_index [4];

  always_comb begin
    for (int i = 0; i < 4; i++) held[i] = tp_hold[ENGINE + 4*i] && !tp_switch;
    for (int j = 0; j < 4; j++) begin
      logic [3:0] unit;
      unit           = 4'(tp_owner[5*j +: 5] - 5'd1);
      mine[j]        = tp_owner[5*j +: 5] != 5'd0 && unit[1:0] == 2'(ENGINE) && !(tp_word == 4'd0 && j == 0);
      local_index[j] = unit[3:2];
    end
  end

  // slots per stream for SLOTS, also while held
  logic [2:0] in_slots [4];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      in_slots <= '{default: '0};
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic [2:0] count;
        count = 3'd0;
        for (int j = 0; j < 4; j++) count = count + 3'(tp_valid && mine[j] && local_index[j] == 2'(i));
        in_slots[i] <= count;
      end
    end
  end

  // the word in stream order (slot by slot, lanes 0 to 3) and the owner of
  // each slot among the four streams, with held slots left out
  logic         in_valid, in_down, in_lock, locked_before;
  logic [3:0]   in_restart;
  logic [143:0] in_word;
  logic [3:0]   in_own;
  logic [7:0]   in_local;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      in_valid      <= 1'b0;
      in_down       <= 1'b0;
      in_lock       <= 1'b0;
      in_restart    <= '0;
      locked_before <= 1'b0;
    end else begin
      in_valid      <= tp_valid;
      in_down       <= tp_down;
      in_lock       <= tp_locked && !locked_before;
      for (int i = 0; i < 4; i++) in_restart[i] <= tp_valid && tp_switch && tp_restart[ENGINE + 4*i];
      locked_before <= tp_locked;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 4; j++) begin
      in_own[j]          <= mine[j] && !held[local_index[j]];
      in_local[2*j +: 2] <= local_index[j];
      for (int lane = 0; lane < 4; lane++) in_word[9*(4*j + lane) +: 9] <= tp_symbols[9*(4*lane + j) +: 9];
    end
  end

  // word buffer, with the link events queued by the position they precede
  localparam int EVENTS = 4;

  // each entry also carries the symbols that are not FILL and the streams
  // present, so that nothing but registers follows the slow block RAM output
  logic [15:0] in_data;
  logic [3:0]  in_present;

  always_comb begin
    in_present = '0;
    for (int j = 0; j < 4; j++) if (in_own[j]) in_present[in_local[2*j +: 2]] = 1'b1;
    for (int p = 0; p < 16; p++) in_data[p] = in_word[9*p +: 9] != FILL;
  end

  // The fill state is kept in flags worked out a cycle ahead, and each queued
  // event keeps a flag for its position being the read pointer, so no pointer
  // compare is left in front of the enables. A read never meets a write of
  // its own entry, because a full buffer takes no word, so the collision
  // logic is left out.
  (* ram_style = "block", no_rw_check *) logic [175:0] buffer [512];
  logic [9:0]  write_pointer, write_after, read_pointer, read_after;
  logic [9:0]  event_position [EVENTS];
  logic [5:0]  event_flags [EVENTS];
  logic [EVENTS-1:0] event_here;
  logic [2:0]  event_write, event_read;
  logic        gap, overflow, buffer_full, word_due;
  logic        want_event, event_taken, blocked, word_written;
  logic        advance, pull, event_due, read_step;

  always_comb begin
    want_event   = in_down || in_lock || in_restart != 4'd0 || gap;
    event_taken  = want_event && (event_write - event_read) != 3'(EVENTS);
    blocked      = want_event && !event_taken;
    word_written = in_valid && !buffer_full && !blocked;
    event_due    = event_write != event_read && event_here[event_read[1:0]];
    read_step    = pull && !event_due && word_due;
  end

  always_ff @(posedge clk_core) begin
    if (word_written) buffer[write_pointer[8:0]] <= {in_present, in_data, in_local, in_own, in_word};
    if (event_taken) event_flags[event_write[1:0]] <= {in_down, in_lock || gap, in_restart};
  end

  // a word that finds no room is dropped, and the gap then waits for FS like a restart
  logic clear_overflow;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      write_pointer <= '0;
      write_after   <= 10'd1;
      event_write   <= '0;
      gap           <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      if (word_written) begin
        write_pointer <= write_after;
        write_after   <= write_after + 10'd1;
      end
      if (event_taken) event_write <= event_write + 3'd1;
      gap <= (gap && !event_taken) || blocked || (in_valid && !word_written);
      if (blocked || (in_valid && !word_written)) overflow <= 1'b1;
      else if (clear_overflow)                    overflow <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      buffer_full    <= 1'b0;
      word_due       <= 1'b0;
      event_position <= '{default: '0};
      event_here     <= '1;
    end else begin
      if (word_written && !read_step) begin
        buffer_full <= write_after == {~read_pointer[9], read_pointer[8:0]};
        word_due    <= 1'b1;
      end else if (!word_written && read_step) begin
        buffer_full <= 1'b0;
        word_due    <= read_after != write_pointer;
      end
      for (int k = 0; k < EVENTS; k++) begin
        if (event_taken && event_write[1:0] == 2'(k)) begin
          event_position[k] <= write_pointer;
          event_here[k]     <= read_step ? write_pointer == read_after : !word_due;
        end else if (read_step) begin
          event_here[k]     <= event_position[k] == read_after;
        end
      end
    end
  end

  // buffer read, one register after the block RAM for its slow output
  logic         read_valid, read_event;
  logic [5:0]   read_flags;
  logic [175:0] read_word;

  always_ff @(posedge clk_core) begin
    if (read_step) read_word <= buffer[read_pointer[8:0]];
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      read_pointer <= '0;
      read_after   <= 10'd1;
      event_read   <= '0;
      read_valid   <= 1'b0;
      read_event   <= 1'b0;
      read_flags   <= '0;
    end else begin
      if (pull) begin
        read_valid <= event_due || word_due;
        read_event <= event_due;
        read_flags <= event_flags[event_read[1:0]];
        if (event_due) event_read <= event_read + 3'd1;
      end
      if (read_step) begin
        read_pointer <= read_after;
        read_after   <= read_after + 10'd1;
      end
    end
  end

  // a word is handed to the parser once for each of its streams in turn, or
  // once with no symbols when it holds none, so that every word is timed
  logic         word_valid, word_event, word_first;
  logic [5:0]   word_flags;
  logic [143:0] word_symbols;
  logic [15:0]  word_data;
  logic [3:0]   word_own;
  logic [7:0]   word_local;
  logic [3:0]   word_left;
  logic [3:0]   present;
  logic [1:0]   token_stream;
  logic [15:0]  token_keep;
  logic         more_streams;

  always_comb begin
    present = read_word[175:172];
    token_stream = word_left[0] ? 2'd0 : word_left[1] ? 2'd1 : word_left[2] ? 2'd2 : 2'd3;
    more_streams = (word_left & (word_left - 4'd1)) != 4'd0;
    for (int p = 0; p < 16; p++)
      token_keep[p] = word_data[p] && word_own[p/4] && word_local[2*(p/4) +: 2] == token_stream;
    pull = advance && !(word_valid && !word_event && more_streams);
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      word_valid <= 1'b0;
      word_event <= 1'b0;
      word_first <= 1'b0;
      word_flags <= '0;
      word_left  <= '0;
    end else if (pull) begin
      word_valid <= read_valid;
      word_event <= read_event;
      word_first <= 1'b1;
      word_flags <= read_flags;
      word_left  <= present;
    end else if (advance) begin
      word_first <= 1'b0;
      word_left  <= word_left & (word_left - 4'd1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (pull) begin
      word_symbols <= read_word[143:0];
      word_own     <= read_word[147:144];
      word_local   <= read_word[155:148];
      word_data    <= read_word[171:156];
    end
  end

  // configuration per stream. The parser keeps its own copies of the line
  // shape and the windows, and the line length of a format and width is
  // worked out once per write.
  logic        access, access_write, access_aligned;
  logic [1:0]  access_stream;
  logic [3:0]  access_offset;
  logic [31:0] access_data;
  logic [3:0]  config_bits [4];
  logic [3:0]  checks;
  logic        shape_write;
  logic [1:0]  shape_stream;
  logic [2:0]  shape_format;
  logic [31:0] shape_size;
  logic [17:0] line_bytes;
  logic        line_checked;
  logic        window_write;

  always_comb begin
    logic [15:0] width;
    logic [13:0] quarter;
    width   = shape_size[15:0];
    quarter = width[15:2];
    case (shape_format)
      3'd0:    line_bytes = 18'(width) + 18'({width, 1'b0});
      3'd1:    line_bytes = width[0] ? 18'd0 : 18'({width, 1'b0});
      3'd2:    line_bytes = width[1:0] != 2'd0 ? 18'd0 : 18'({quarter, 4'd0}) - 18'(quarter);
      3'd3:    line_bytes = width[1:0] != 2'd0 ? 18'd0 : 18'({quarter, 3'd0}) + 18'(quarter);
      3'd4:    line_bytes = 18'(width);
      default: line_bytes = 18'd0;
    endcase

    // none of the products above overflows, so the length is zero exactly
    // when the width is zero or does not suit the format
    case (shape_format)
      3'd0, 3'd4: line_checked = width != 16'd0;
      3'd1:       line_checked = width != 16'd0 && !width[0];
      3'd2, 3'd3: line_checked = width != 16'd0 && width[1:0] == 2'd0;
      default:    line_checked = 1'b0;
    endcase
    for (int i = 0; i < 4; i++) checks[i] = config_bits[i][0];
  end

  // parser
  logic [3:0] in_frame, inc_frames, inc_crc_errors, inc_voided, void_cause;
  logic [3:0] inc_line_count, inc_frame_time, inc_line_time;
  logic [7:0] inc_line_length, inc_framing;

  stream_engine_parser parser (
    .clk             (clk_core),
    .rst             (rst_core),
    .checks           (checks),
    .shape_write      (shape_write),
    .shape_stream     (shape_stream),
    .shape_line_bytes (line_bytes),
    .shape_checked    (line_checked),
    .shape_line_count (shape_size[31:16]),
    .window_write     (window_write),
    .window_index     ({access_offset[2], access_stream}),
    .window_bound     (access_offset[0]),
    .window_value     (access_data),
    .token_valid     (word_valid),
    .token_event     (word_event),
    .token_flags     (word_flags),
    .token_stream    (token_stream),
    .token_tick      (word_first),
    .token_keep      (token_keep),
    .token_symbols   (word_symbols),
    .advance         (advance),
    .cap_valid       (cap_valid),
    .cap_count       (cap_count),
    .cap_symbols     (cap_symbols),
    .frame_start     (frame_start),
    .in_frame        (in_frame),
    .inc_frames      (inc_frames),
    .inc_crc_errors  (inc_crc_errors),
    .inc_voided      (inc_voided),
    .void_cause      (void_cause),
    .inc_line_length (inc_line_length),
    .inc_line_count  (inc_line_count),
    .inc_framing     (inc_framing),
    .inc_frame_time  (inc_frame_time),
    .inc_line_time   (inc_line_time)
  );

  // the pulses leave through a register of their own, so that the end of the
  // deep check paths stays next to the counters and not next to the consumer
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      ev_crc         <= '0;
      ev_framing     <= '0;
      ev_frame_time  <= '0;
      ev_line_time   <= '0;
      ev_line_count  <= '0;
      ev_line_length <= '0;
      ev_void        <= '0;
      ev_void_cause  <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ev_crc[i]         <= inc_crc_errors[i];
        ev_framing[i]     <= inc_framing[2*i +: 2] != 2'd0;
        ev_frame_time[i]  <= inc_frame_time[i];
        ev_line_time[i]   <= inc_line_time[i];
        ev_line_count[i]  <= inc_line_count[i];
        ev_line_length[i] <= inc_line_length[2*i +: 2] != 2'd0;
        ev_void[i]        <= inc_voided[i];
        ev_void_cause[i]  <= void_cause[i];
      end
    end
  end

  // statistics strobes, one cycle late in every use. Each engine keeps its own
  // copy, which synthesis would otherwise share between the engines.
  logic [1:0] strobe;
  logic       snapshot, clear;

  (* keep *)
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) strobe <= '0;
    else          strobe <= {stat_clear, stat_snapshot};
  end

  assign snapshot = strobe[0];
  assign clear    = strobe[1];

  // event counters of the four streams, in register order from FRAMES
  logic [63:0] increment;
  logic        counter_read;
  logic [4:0]  counter_index;
  logic [31:0] counter_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      increment[16*i +: 2]      = 2'(inc_frames[i]);
      increment[16*i + 2 +: 2]  = 2'(inc_crc_errors[i]);
      increment[16*i + 4 +: 2]  = 2'(inc_voided[i]);
      increment[16*i + 6 +: 2]  = inc_line_length[2*i +: 2];
      increment[16*i + 8 +: 2]  = 2'(inc_line_count[i]);
      increment[16*i + 10 +: 2] = inc_framing[2*i +: 2];
      increment[16*i + 12 +: 2] = 2'(inc_frame_time[i]);
      increment[16*i + 14 +: 2] = 2'(inc_line_time[i]);
    end
  end

  stream_counters counters (
    .clk           (clk_core),
    .rst           (rst_core),
    .increment     (increment),
    .stat_snapshot (snapshot),
    .stat_clear    (clear),
    .read          (counter_read),
    .read_index    (counter_index),
    .read_data     (counter_data)
  );

  // SLOTS advances with almost every word, so it keeps its own registers.
  // Their reset is synchronous, so that the clear of bits 31:3 and the reset
  // share the flip-flops' own reset input.
  logic [31:0] slots [4];
  logic [31:0] slots_copy [4];

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      logic [31:0] sum;
      sum = slots[i] + 32'(in_slots[i]);
      if (rst_core || clear) slots[i][31:3] <= '0;
      else                   slots[i][31:3] <= sum[31:3];
      if (rst_core)          slots[i][2:0]  <= '0;
      else if (clear)        slots[i][2:0]  <= in_slots[i];
      else                   slots[i][2:0]  <= sum[2:0];
      if (rst_core)          slots_copy[i]  <= '0;
      else if (snapshot)     slots_copy[i]  <= slots[i];
    end
  end

  assign clear_overflow = clear;

  // register pages of the four units, answered four cycles after the request
  logic        answer, answer_err, answer_counter;
  logic        settled, settled_err, settled_counter;
  logic [31:0] answer_data, settled_data;
  logic        page_hit;
  logic [3:0]  request_offset;

  assign page_hit       = reg_req && reg_addr[15:10] == 6'b000100 && reg_addr[7:6] == 2'(ENGINE);
  assign request_offset = reg_addr[5:2];

  // every engine keeps its own copy of the request, which synthesis would
  // otherwise share between the engines and stretch across the die
  (* keep *)
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      access         <= 1'b0;
      access_write   <= 1'b0;
      access_stream  <= '0;
      access_offset  <= '0;
      access_aligned <= 1'b0;
      access_data    <= '0;
    end else begin
      access         <= page_hit;
      access_write   <= reg_write;
      access_stream  <= reg_addr[9:8];
      access_offset  <= reg_addr[5:2];
      access_aligned <= reg_addr[1:0] == 2'd0;
      access_data    <= reg_wdata;
    end
  end

  // writable registers (offsets 0 to 5) of the four streams in block RAM,
  // at offset x 4 + stream. A write reads the stream's STREAM_SIZE in the
  // same cycle for the line shape, which reaches the parser two cycles later.
  (* ram_style = "block", no_rw_check *) logic [31:0] image [32];
  logic [31:0] image_written;
  logic [4:0]  image_index;
  logic        image_hit, image_write;
  logic [31:0] image_word;

  always_comb begin
    image_index  = {access_offset[2:1], access_offset[0] || access_write, access_stream};
    image_hit    = access_offset <= 4'd5;
    image_write  = access && access_aligned && access_write && image_hit;
    window_write = image_write && access_offset >= 4'd2;
  end

  always_ff @(posedge clk_core) begin
    image_word <= image[image_index];
    if (image_write) image[{access_offset[2:0], access_stream}] <= access_data;
  end

  logic shape_load;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      answer          <= 1'b0;
      answer_err      <= 1'b0;
      answer_counter  <= 1'b0;
      settled         <= 1'b0;
      settled_err     <= 1'b0;
      settled_counter <= 1'b0;
      counter_read    <= 1'b0;
      counter_index   <= '0;
      reg_ack         <= 1'b0;
      reg_err         <= 1'b0;
      config_bits     <= '{default: '0};
      image_written   <= '0;
      shape_load      <= 1'b0;
      shape_write     <= 1'b0;
    end else begin
      counter_read    <= page_hit && reg_addr[1:0] == 2'd0 && !reg_write && request_offset >= 4'd7
                         && request_offset != 4'd15;
      counter_index   <= {reg_addr[9:8], 3'(request_offset - 4'd7)};
      answer          <= access;
      answer_err      <= access && !access_aligned;
      answer_counter  <= counter_read;
      settled         <= answer;
      settled_err     <= answer_err;
      settled_counter <= answer_counter;
      reg_ack         <= settled;
      reg_err         <= settled_err;
      shape_load      <= image_write && access_offset <= 4'd1;
      shape_write     <= shape_load;
      if (image_write) begin
        image_written[{access_offset[2:0], access_stream}] <= 1'b1;
        if (access_offset == 4'd0) config_bits[access_stream] <= access_data[3:0];
      end
    end
  end

  // The selects of the block RAM word are decoded together with its read,
  // so that a single gate follows the slow output of the block RAM.

  // line shape from the written word and the stored other one
  logic [1:0]  load_stream;
  logic [2:0]  load_format;
  logic        load_written, load_stored;
  logic [31:0] load_data;

  always_ff @(posedge clk_core) begin
    load_stream  <= access_stream;
    load_format  <= access_offset == 4'd0 ? access_data[3:1] : config_bits[access_stream][3:1];
    load_written <= access_offset == 4'd1;
    load_stored  <= access_offset != 4'd1 && image_written[image_index];
    load_data    <= access_data;
    shape_stream <= load_stream;
    shape_format <= load_format;
    shape_size   <= (load_written ? load_data : 32'd0) | (load_stored ? image_word : 32'd0);
  end

  // answer, with STREAM_CONFIG bits 31:4 and unwritten registers read as 0
  logic       answer_other;
  logic [1:0] answer_stored;

  always_ff @(posedge clk_core) begin
    answer_other     <= !image_hit;
    answer_stored[0] <= image_hit && image_written[image_index];
    answer_stored[1] <= image_hit && image_written[image_index] && access_offset != 4'd0;
    if (access_offset == 4'd6)
      answer_data <= {10'd0, slot_count[6*access_stream +: 6], 1'b0, payload_id[7*access_stream +: 7], 6'd0,
                      overflow, in_frame[access_stream]};
    else
      answer_data <= slots_copy[access_stream];
    for (int b = 0; b < 32; b++)
      settled_data[b] <= (answer_other && answer_data[b]) || ((b < 4 ? answer_stored[0] : answer_stored[1]) && image_word[b]);
    reg_rdata <= settled_counter ? counter_data : settled_data;
  end

endmodule
