module stream_unit #(
  parameter int UNIT = 0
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

  input  logic [6:0]   payload_id,
  input  logic [5:0]   slot_count,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  input  logic         stat_snapshot,
  input  logic         stat_clear,

  output logic         cap_valid,
  output logic [4:0]   cap_count,
  output logic [143:0] cap_symbols,
  output logic         frame_start,

  output logic         ev_crc,
  output logic         ev_framing,
  output logic         ev_frame_time,
  output logic         ev_line_time,
  output logic         ev_line_count,
  output logic         ev_line_length,
  output logic         ev_void,
  output logic         ev_void_cause
);

  localparam logic [8:0] FILL = 9'h1FE;
  localparam logic [4:0] OWNER = 5'(UNIT + 1);
  localparam logic [9:0] PAGE = 10'(64 + UNIT);

  // own symbols in stream order, slot by slot, lanes 0 to 3
  logic [3:0] owned;
  logic       held;

  always_comb begin
    held = tp_hold[UNIT] && !tp_switch;
    for (int j = 0; j < 4; j++) owned[j] = tp_owner[5*j +: 5] == OWNER && !(tp_word == 4'd0 && j == 0);
  end

  logic         in_valid, in_down, in_lock, in_restart, locked_before;
  logic [2:0]   in_slots;
  logic [143:0] in_word;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      in_valid      <= 1'b0;
      in_down       <= 1'b0;
      in_lock       <= 1'b0;
      in_restart    <= 1'b0;
      in_slots      <= '0;
      locked_before <= 1'b0;
    end else begin
      in_valid      <= tp_valid;
      in_down       <= tp_down;
      in_lock       <= tp_locked && !locked_before;
      in_restart    <= tp_valid && tp_switch && tp_restart[UNIT];
      in_slots      <= tp_valid ? 3'($countones(owned)) : 3'd0;
      locked_before <= tp_locked;
    end
  end

  // other slots become FILL through the register's own set and reset
  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 4; j++)
      for (int lane = 0; lane < 4; lane++)
        if (owned[j] && !held) in_word[9*(4*j + lane) +: 9] <= tp_symbols[9*(4*lane + j) +: 9];
        else                   in_word[9*(4*j + lane) +: 9] <= FILL;
  end

  // word buffer, with the link events queued by the position they precede
  localparam int EVENTS = 4;

  (* ram_style = "block" *) logic [143:0] buffer [512];
  logic [9:0]  write_pointer, read_pointer;
  logic [9:0]  event_position [EVENTS];
  logic [2:0]  event_flags [EVENTS];
  logic [2:0]  event_write, event_read;
  logic        gap, overflow;
  logic        want_event, event_taken, blocked, buffer_full, word_written;

  always_comb begin
    want_event   = in_down || in_lock || in_restart || gap;
    event_taken  = want_event && (event_write - event_read) != 3'(EVENTS);
    blocked      = want_event && !event_taken;
    buffer_full  = write_pointer == {~read_pointer[9], read_pointer[8:0]};
    word_written = in_valid && !buffer_full && !blocked;
  end

  always_ff @(posedge clk_core) begin
    if (word_written) buffer[write_pointer[8:0]] <= in_word;
    if (event_taken) begin
      event_position[event_write[1:0]] <= write_pointer;
      event_flags[event_write[1:0]]    <= {in_down, in_restart, in_lock || in_restart || gap};
    end
  end

  // a word that finds no room is dropped, and the gap then waits for FS like a restart
  logic clear_overflow;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      write_pointer <= '0;
      event_write   <= '0;
      gap           <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      if (word_written) write_pointer <= write_pointer + 10'd1;
      if (event_taken)  event_write   <= event_write + 3'd1;
      gap <= (gap && !event_taken) || blocked || (in_valid && !word_written);
      if (blocked || (in_valid && !word_written)) overflow <= 1'b1;
      else if (clear_overflow)                    overflow <= 1'b0;
    end
  end

  // tokens to the parser, one register after the block RAM for its slow output
  logic         advance, event_due, word_due;
  logic         read_valid, read_event, token_valid, token_event;
  logic [2:0]   read_flags, token_flags;
  logic [143:0] read_word, token_symbols;

  always_comb begin
    event_due = event_write != event_read && event_position[event_read[1:0]] == read_pointer;
    word_due  = read_pointer != write_pointer;
  end

  always_ff @(posedge clk_core) begin
    if (advance && !event_due && word_due) read_word <= buffer[read_pointer[8:0]];
    if (advance) token_symbols <= read_word;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      read_pointer <= '0;
      event_read   <= '0;
      read_valid   <= 1'b0;
      read_event   <= 1'b0;
      read_flags   <= '0;
      token_valid  <= 1'b0;
      token_event  <= 1'b0;
      token_flags  <= '0;
    end else if (advance) begin
      read_valid  <= event_due || word_due;
      read_event  <= event_due;
      read_flags  <= event_flags[event_read[1:0]];
      token_valid <= read_valid;
      token_event <= read_event;
      token_flags <= read_flags;
      if (event_due)     event_read   <= event_read + 3'd1;
      else if (word_due) read_pointer <= read_pointer + 10'd1;
    end
  end

  // configuration
  logic [3:0]  config_bits;
  logic [31:0] size, frame_time_min, frame_time_max, line_time_min, line_time_max;
  logic [17:0] line_bytes;
  logic [15:0] width;
  logic [13:0] quarter;

  assign width   = size[15:0];
  assign quarter = width[15:2];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      line_bytes <= '0;
    end else begin
      case (config_bits[3:1])
        3'd0:    line_bytes <= 18'(width) + 18'({width, 1'b0});
        3'd1:    line_bytes <= width[0] ? 18'd0 : 18'({width, 1'b0});
        3'd2:    line_bytes <= width[1:0] != 2'd0 ? 18'd0 : 18'({quarter, 4'd0}) - 18'(quarter);
        3'd3:    line_bytes <= width[1:0] != 2'd0 ? 18'd0 : 18'({quarter, 3'd0}) + 18'(quarter);
        3'd4:    line_bytes <= 18'(width);
        default: line_bytes <= 18'd0;
      endcase
    end
  end

  // parser
  logic       in_frame, inc_frames, inc_crc_errors, inc_voided, void_cause;
  logic       inc_line_count, inc_frame_time, inc_line_time;
  logic [1:0] inc_line_length, inc_framing;

  stream_parser parser (
    .clk             (clk_core),
    .rst             (rst_core),
    .checks          (config_bits[0]),
    .line_bytes      (line_bytes),
    .line_count      (size[31:16]),
    .frame_time_min  (frame_time_min),
    .frame_time_max  (frame_time_max),
    .line_time_min   (line_time_min),
    .line_time_max   (line_time_max),
    .token_valid     (token_valid),
    .token_event     (token_event),
    .token_flags     (token_flags),
    .token_symbols   (token_symbols),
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

  assign ev_crc         = inc_crc_errors;
  assign ev_framing     = inc_framing != 2'd0;
  assign ev_frame_time  = inc_frame_time;
  assign ev_line_time   = inc_line_time;
  assign ev_line_count  = inc_line_count;
  assign ev_line_length = inc_line_length != 2'd0;
  assign ev_void        = inc_voided;
  assign ev_void_cause  = void_cause;

  // counters, in register order from FRAMES
  localparam int COUNTERS = 9;

  logic [2:0]  increment [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic [31:0] snapshot [COUNTERS];

  always_comb begin
    increment[0] = 3'(inc_frames);
    increment[1] = 3'(inc_crc_errors);
    increment[2] = 3'(inc_voided);
    increment[3] = 3'(inc_line_length);
    increment[4] = 3'(inc_line_count);
    increment[5] = 3'(inc_framing);
    increment[6] = 3'(inc_frame_time);
    increment[7] = 3'(inc_line_time);
    increment[8] = in_slots;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      counter  <= '{default: '0};
      snapshot <= '{default: '0};
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= stat_clear ? 32'(increment[i]) : counter[i] + 32'(increment[i]);
        if (stat_snapshot) snapshot[i] <= counter[i];
      end
    end
  end

  assign clear_overflow = stat_clear;

  // register page
  logic        access, access_write;
  logic [3:0]  access_offset;
  logic        access_aligned;
  logic [31:0] access_data;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      access         <= 1'b0;
      access_write   <= 1'b0;
      access_offset  <= '0;
      access_aligned <= 1'b0;
      access_data    <= '0;
      reg_ack        <= 1'b0;
      reg_err        <= 1'b0;
      config_bits    <= '0;
      size           <= '0;
      frame_time_min <= '0;
      frame_time_max <= '0;
      line_time_min  <= '0;
      line_time_max  <= '0;
    end else begin
      access         <= reg_req && reg_addr[15:6] == PAGE;
      access_write   <= reg_write;
      access_offset  <= reg_addr[5:2];
      access_aligned <= reg_addr[1:0] == 2'd0;
      access_data    <= reg_wdata;
      reg_ack        <= access;
      reg_err        <= access && !access_aligned;
      if (access && access_aligned && access_write) begin
        case (access_offset)
          4'd0: config_bits    <= access_data[3:0];
          4'd1: size           <= access_data;
          4'd2: frame_time_min <= access_data;
          4'd3: frame_time_max <= access_data;
          4'd4: line_time_min  <= access_data;
          4'd5: line_time_max  <= access_data;
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk_core) begin
    case (access_offset)
      4'd0:    reg_rdata <= 32'(config_bits);
      4'd1:    reg_rdata <= size;
      4'd2:    reg_rdata <= frame_time_min;
      4'd3:    reg_rdata <= frame_time_max;
      4'd4:    reg_rdata <= line_time_min;
      4'd5:    reg_rdata <= line_time_max;
      4'd6:    reg_rdata <= {10'd0, slot_count, 1'b0, payload_id, 6'd0, overflow, in_frame};
      default: reg_rdata <= snapshot[32'(access_offset) - 7];
    endcase
  end

endmodule
