module stats_queue #(
  parameter int EVENT_PORTS = 10,
  parameter int EARLY_PORTS = 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,
  input  logic [39:0]               time_now,

  input  logic [15:0]               ev_crc,
  input  logic [15:0]               ev_void,
  input  logic [15:0]               ev_void_cause,
  input  logic [15:0]               ev_framing,
  input  logic [15:0]               ev_frame_time,
  input  logic [15:0]               ev_line_time,
  input  logic [15:0]               ev_line_count,
  input  logic [15:0]               ev_line_length,
  input  logic [EVENT_PORTS-1:0]    event_valid,
  input  logic [8*EVENT_PORTS-1:0]  event_code,
  input  logic [24*EVENT_PORTS-1:0] event_data,

  output logic                      entry_valid,
  output logic [71:0]               entry,
  output logic                      dropped,
  output logic [7:0]                dropped_count
);

  localparam int LATE_PORTS   = EVENT_PORTS - EARLY_PORTS;
  localparam int FLAGS        = EVENT_PORTS + 112;
  localparam int PAYLOAD      = 32 * EVENT_PORTS + 56;
  localparam int GROUPS       = 9;
  localparam int SLOTS        = 16;

  // flag order inside one cycle, by group of 16:
  // 0 early ports, 1 crc, 2 void, 3 framing, 4-5 timing, 6-7 length, 8 late ports.
  // timing and length interleave two flags per unit, data bit 4 clear first
  function automatic logic [GROUPS*16-1:0] grouped(input logic [FLAGS-1:0] flags);
    grouped = '0;
    grouped[EARLY_PORTS-1:0]  = flags[EARLY_PORTS-1:0];
    grouped[127:16]           = flags[EARLY_PORTS+111:EARLY_PORTS];
    grouped[128+LATE_PORTS-1:128] = flags[FLAGS-1:EARLY_PORTS+112];
  endfunction

  function automatic logic [FLAGS-1:0] ungrouped(input logic [GROUPS*16-1:0] groups);
    logic unused_padding;
    unused_padding = ^{groups[GROUPS*16-1:128+LATE_PORTS], groups[15:EARLY_PORTS]};
    ungrouped = {groups[128+LATE_PORTS-1:128], groups[127:16], groups[EARLY_PORTS-1:0]};
  endfunction

  function automatic logic [4:0] ones(input logic [15:0] bits);
    ones = '0;
    for (int i = 0; i < 16; i++) ones = ones + 5'(bits[i]);
  endfunction

  // input stage
  logic [31:0]        timing_pairs, length_pairs;
  logic [FLAGS-1:0]   arrival_flags;
  logic [PAYLOAD-1:0] arrival_payload;

  always_comb begin
    for (int u = 0; u < 16; u++) begin
      timing_pairs[2*u]   = ev_frame_time[u];
      timing_pairs[2*u+1] = ev_line_time[u];
      length_pairs[2*u]   = ev_line_length[u];
      length_pairs[2*u+1] = ev_line_count[u];
    end
  end

  assign arrival_flags   = {event_valid[EVENT_PORTS-1:EARLY_PORTS], length_pairs, timing_pairs,
                            ev_framing, ev_void, ev_crc, event_valid[EARLY_PORTS-1:0]};
  assign arrival_payload = {event_data, event_code, ev_void_cause, time_now};

  logic [FLAGS-1:0]   staged_flags;
  logic [PAYLOAD-1:0] staged_payload;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) staged_flags <= '0;
    else     staged_flags <= arrival_flags;
  end

  always_ff @(posedge clk) staged_payload <= arrival_payload;

  // slot pointers
  // a slot is taken when its cycle is written and given back when the emit
  // stage has read the payload of its last event
  logic [4:0] write_pointer, visible_pointer, read_pointer, release_pointer;
  logic       staged_any, queue_full, slot_write, slot_drop;

  assign staged_any = |staged_flags;
  assign queue_full = (write_pointer - release_pointer) == 5'(SLOTS);
  assign slot_write = staged_any && !queue_full && !flush;
  assign slot_drop  = staged_any && queue_full && !flush;

  (* ram_style = "distributed" *) logic [FLAGS-1:0]   flag_memory    [SLOTS];
  (* ram_style = "distributed" *) logic [PAYLOAD-1:0] payload_memory [SLOTS];
  (* ram_style = "distributed" *) logic [7:0]         count_memory   [SLOTS];

  // event count of the cycle, in two steps
  logic [GROUPS*16-1:0] staged_groups;
  logic [4:0]           group_ones [GROUPS];
  logic                 counted_write, counted_drop;
  logic [3:0]           counted_slot;
  logic [7:0]           counted_total;
  logic [FLAGS-1:0]     counted_flags;
  logic [PAYLOAD-1:0]   counted_payload;

  assign staged_groups = grouped(staged_flags);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int g = 0; g < GROUPS; g++) group_ones[g] <= '0;
      counted_write <= 1'b0;
      counted_drop  <= 1'b0;
      counted_slot  <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) group_ones[g] <= ones(staged_groups[16*g +: 16]);
      counted_write <= slot_write;
      counted_drop  <= slot_drop;
      counted_slot  <= write_pointer[3:0];
    end
  end

  always_comb begin
    counted_total = '0;
    for (int g = 0; g < GROUPS; g++) counted_total = counted_total + 8'(group_ones[g]);
  end

  always_ff @(posedge clk) begin
    counted_flags   <= staged_flags;
    counted_payload <= staged_payload;
  end

  // the memories are written in the counted step from registers, because
  // their write enable reaches every slice and is too slow behind the queue
  // decision. The slot becomes visible in the same step.
  always_ff @(posedge clk) begin
    if (counted_write) begin
      flag_memory[counted_slot]    <= counted_flags;
      payload_memory[counted_slot] <= counted_payload;
      count_memory[counted_slot]   <= counted_total;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer   <= '0;
      visible_pointer <= '0;
      dropped         <= 1'b0;
      dropped_count   <= '0;
    end else begin
      dropped       <= counted_drop && !flush;
      dropped_count <= counted_total;
      if (flush) begin
        write_pointer   <= '0;
        visible_pointer <= '0;
      end else begin
        if (slot_write)    write_pointer   <= write_pointer + 5'd1;
        if (counted_write) visible_pointer <= visible_pointer + 5'd1;
      end
    end
  end

  // pick one event per cycle, lowest group first, lowest bit within it
  logic                 current_valid;
  logic [FLAGS-1:0]     remaining;
  logic [7:0]           remaining_count;
  logic [3:0]           current_slot;
  logic                 last_pick, load;

  logic [GROUPS*16-1:0] remaining_groups, taken_groups;
  logic [GROUPS-1:0]    occupied, chosen;
  logic [15:0]          lowest [GROUPS];
  logic [3:0]           lowest_index [GROUPS];
  logic [3:0]           pick_group, pick_position;

  assign last_pick        = current_valid && remaining_count == 8'd1;
  assign load             = (!current_valid || last_pick) && read_pointer != visible_pointer;
  assign remaining_groups = grouped(remaining);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] bits;
      logic        seen;
      bits            = remaining_groups[16*g +: 16];
      occupied[g]     = |bits;
      lowest[g]       = '0;
      lowest_index[g] = '0;
      seen            = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (bits[i] && !seen) begin
          lowest[g][i]    = 1'b1;
          lowest_index[g] = 4'(i);
        end
        seen = seen | bits[i];
      end
    end

    chosen = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (occupied[g]) begin
        chosen    = '0;
        chosen[g] = 1'b1;
      end
    end

    taken_groups  = '0;
    pick_group    = '0;
    pick_position = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (chosen[g]) begin
        taken_groups[16*g +: 16] = lowest[g];
        pick_group               = 4'(g);
        pick_position            = lowest_index[g];
      end
    end
  end

  logic       emit_valid, emit_last;
  logic [3:0] emit_group, emit_position, emit_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      current_valid   <= 1'b0;
      remaining       <= '0;
      remaining_count <= '0;
      current_slot    <= '0;
      read_pointer    <= '0;
      emit_valid      <= 1'b0;
      emit_last       <= 1'b0;
      emit_group      <= '0;
      emit_position   <= '0;
      emit_slot       <= '0;
      release_pointer <= '0;
    end else begin
      emit_valid    <= current_valid && !flush;
      emit_last     <= last_pick;
      emit_group    <= pick_group;
      emit_position <= pick_position;
      emit_slot     <= current_slot;

      if (flush) begin
        current_valid   <= 1'b0;
        read_pointer    <= '0;
        release_pointer <= '0;
      end else begin
        if (load) begin
          current_valid   <= 1'b1;
          remaining       <= flag_memory[read_pointer[3:0]];
          remaining_count <= count_memory[read_pointer[3:0]];
          current_slot    <= read_pointer[3:0];
          read_pointer    <= read_pointer + 5'd1;
        end else if (current_valid) begin
          current_valid   <= !last_pick;
          remaining       <= remaining & ~ungrouped(taken_groups);
          remaining_count <= remaining_count - 8'd1;
        end
        if (emit_valid && emit_last) release_pointer <= release_pointer + 5'd1;
      end
    end
  end

  // entry of the picked event
  logic [PAYLOAD-1:0] payload;
  logic [39:0]        event_time;
  logic [15:0]        causes;
  logic [3:0]         port;
  logic [7:0]         code;
  logic [23:0]        data;

  assign payload    = payload_memory[emit_slot];
  assign event_time = payload[39:0];
  assign causes     = payload[55:40];
  assign port       = emit_group == 4'd0 ? emit_position : emit_position + 4'(EARLY_PORTS);

  always_comb begin
    code = '0;
    data = '0;
    for (int p = 0; p < EVENT_PORTS; p++) begin
      if (port == 4'(p)) begin
        code = payload[56 + 8*p +: 8];
        data = payload[56 + 8*EVENT_PORTS + 24*p +: 24];
      end
    end
    case (emit_group)
      4'd1:    begin code = 8'h10; data = {20'd0, emit_position}; end
      4'd2:    begin code = 8'h11; data = {18'd0, 1'b0, causes[emit_position], emit_position}; end
      4'd3:    begin code = 8'h12; data = {20'd0, emit_position}; end
      4'd4:    begin code = 8'h13; data = {19'd0, emit_position[0], 1'b0, emit_position[3:1]}; end
      4'd5:    begin code = 8'h13; data = {19'd0, emit_position[0], 1'b1, emit_position[3:1]}; end
      4'd6:    begin code = 8'h14; data = {19'd0, emit_position[0], 1'b0, emit_position[3:1]}; end
      4'd7:    begin code = 8'h14; data = {19'd0, emit_position[0], 1'b1, emit_position[3:1]}; end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry       <= '0;
    end else begin
      entry_valid <= emit_valid && !flush;
      entry       <= {event_time, code, data};
    end
  end

endmodule
