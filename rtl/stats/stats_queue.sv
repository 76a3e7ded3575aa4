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
  logic [GROUPS-1:0]  staged_occupied;
  logic [GROUPS*16-1:0] arrival_groups;

  assign arrival_groups = grouped(arrival_flags);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      staged_flags    <= '0;
      staged_occupied <= '0;
    end else begin
      staged_flags <= arrival_flags;
      for (int g = 0; g < GROUPS; g++) staged_occupied[g] <= arrival_groups[16*g +: 16] != '0;
    end
  end

  always_ff @(posedge clk) staged_payload <= arrival_payload;

  // slot pointers
  // a slot is taken when its cycle is written and given back when the emit
  // stage has read the payload of its last event
  logic [4:0] write_pointer, visible_pointer, read_pointer, release_pointer;
  logic       staged_any, queue_full, slot_write, slot_drop;

  assign staged_any = |staged_occupied;
  assign queue_full = (write_pointer - release_pointer) == 5'(SLOTS);
  assign slot_write = staged_any && !queue_full && !flush;
  assign slot_drop  = staged_any && queue_full && !flush;

  (* ram_style = "distributed" *) logic [FLAGS-1:0]   flag_memory    [SLOTS];
  (* ram_style = "distributed" *) logic [PAYLOAD-1:0] payload_memory [SLOTS];
  (* ram_style = "distributed" *) logic [GROUPS*5-1:0] count_memory  [SLOTS];
  (* ram_style = "distributed" *) logic [GROUPS-1:0]   first_memory  [SLOTS];
  (* ram_style = "distributed" *) logic [15:0]         cause_memory  [SLOTS];

  // event count of each group of the cycle, and the first group with an event
  logic [GROUPS*16-1:0] staged_groups;
  logic [4:0]           group_ones [GROUPS];
  logic                 counted_write, counted_drop;
  logic [3:0]           counted_slot;
  logic [GROUPS-1:0]    counted_first;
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
    logic [GROUPS-1:0] occupied_groups;
    for (int g = 0; g < GROUPS; g++) occupied_groups[g] = group_ones[g] != '0;
    counted_first = occupied_groups & (~occupied_groups + GROUPS'(1));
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
      first_memory[counted_slot]   <= counted_first;
      cause_memory[counted_slot]   <= counted_payload[55:40];
      for (int g = 0; g < GROUPS; g++) count_memory[counted_slot][5*g +: 5] <= group_ones[g];
    end
  end

  // the count of a dropped cycle is summed over two steps, and a clear of the
  // log in either step cancels it
  logic       drop_pending;
  logic [6:0] drop_part [3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer   <= '0;
      visible_pointer <= '0;
      drop_pending    <= 1'b0;
      for (int k = 0; k < 3; k++) drop_part[k] <= '0;
      dropped         <= 1'b0;
      dropped_count   <= '0;
    end else begin
      drop_pending <= counted_drop && !flush;
      for (int k = 0; k < 3; k++)
        drop_part[k] <= 7'(group_ones[3*k]) + 7'(group_ones[3*k+1]) + 7'(group_ones[3*k+2]);
      dropped       <= drop_pending && !flush;
      dropped_count <= 8'(drop_part[0]) + 8'(drop_part[1]) + 8'(drop_part[2]);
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
  // each group keeps its own count and the first group with events is a
  // register, so the choice of the next cycle needs no look at the flags
  logic                 current_valid;
  logic [GROUPS*16-1:0] remaining;
  logic [3:0]           current_slot;
  logic                 last_pick, load;
  logic [4:0]           left [GROUPS];
  logic [GROUPS-1:0]    occupied, single, chosen, occupied_after, chosen_after;
  logic [GROUPS*16-1:0] taken;
  logic [GROUPS*5-1:0]  loaded_left;
  logic [15:0]          pick_position, current_causes;

  assign last_pick   = current_valid && occupied == chosen && (chosen & single) != '0;
  assign load        = (!current_valid || last_pick) && read_pointer != visible_pointer;
  assign loaded_left = count_memory[read_pointer[3:0]];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] bits;
      bits = remaining[16*g +: 16];
      for (int i = 0; i < 16; i++)
        taken[16*g + i] = chosen[g] && bits[i] && (bits & ((16'd1 << i) - 16'd1)) == '0;
    end

    pick_position = '0;
    for (int g = 0; g < GROUPS; g++) pick_position = pick_position | taken[16*g +: 16];

    occupied_after = occupied & ~(chosen & single);
    chosen_after   = occupied_after & (~occupied_after + GROUPS'(1));
  end

  logic                   emit_valid, emit_last, emit_cause;
  logic [3:0]             emit_slot;
  logic [15:0]            emit_hot;
  logic [EVENT_PORTS-1:0] emit_port;
  logic [GROUPS-2:1]      emit_stream;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      current_valid   <= 1'b0;
      remaining       <= '0;
      current_slot    <= '0;
      current_causes  <= '0;
      read_pointer    <= '0;
      occupied        <= '0;
      single          <= '0;
      chosen          <= '0;
      for (int g = 0; g < GROUPS; g++) left[g] <= '0;
      emit_valid      <= 1'b0;
      emit_last       <= 1'b0;
      emit_hot        <= '0;
      emit_cause      <= 1'b0;
      emit_port       <= '0;
      emit_stream     <= '0;
      emit_slot       <= '0;
      release_pointer <= '0;
    end else begin
      emit_valid  <= current_valid && !flush;
      emit_last   <= last_pick;
      emit_hot    <= pick_position;
      emit_cause  <= (current_causes & taken[32 +: 16]) != '0;
      emit_port   <= {taken[128 +: LATE_PORTS], taken[EARLY_PORTS-1:0]};
      emit_stream <= chosen[GROUPS-2:1];
      emit_slot   <= current_slot;

      if (flush) begin
        current_valid   <= 1'b0;
        read_pointer    <= '0;
        release_pointer <= '0;
      end else begin
        if (load) begin
          current_valid  <= 1'b1;
          remaining      <= grouped(flag_memory[read_pointer[3:0]]);
          current_slot   <= read_pointer[3:0];
          current_causes <= cause_memory[read_pointer[3:0]];
          read_pointer   <= read_pointer + 5'd1;
          chosen         <= first_memory[read_pointer[3:0]];
          for (int g = 0; g < GROUPS; g++) begin
            left[g]     <= loaded_left[5*g +: 5];
            occupied[g] <= loaded_left[5*g +: 5] != '0;
            single[g]   <= loaded_left[5*g +: 5] == 5'd1;
          end
        end else if (current_valid) begin
          current_valid <= !last_pick;
          remaining     <= remaining & ~taken;
          occupied      <= occupied_after;
          chosen        <= chosen_after;
          for (int g = 0; g < GROUPS; g++) begin
            if (chosen[g]) begin
              left[g]   <= left[g] - 5'd1;
              single[g] <= left[g] == 5'd2;
            end
          end
        end
        if (emit_valid && emit_last) release_pointer <= release_pointer + 5'd1;
      end
    end
  end

  // entry of the picked event
  // a general event takes its code and data through a one-hot port, and a
  // stream event has no port, so the two are simply ored. The void cause is
  // picked with the event from a copy of the causes loaded with the slot.
  logic [PAYLOAD-1:0] payload;
  logic [39:0]        event_time;
  logic [3:0]         emit_position;
  logic [7:0]         code;
  logic [23:0]        data;

  assign payload    = payload_memory[emit_slot];
  assign event_time = payload[39:0];

  always_comb begin
    emit_position = '0;
    for (int i = 0; i < 16; i++) emit_position = emit_position | (emit_hot[i] ? 4'(i) : 4'd0);

    code = '0;
    data = '0;
    for (int p = 0; p < EVENT_PORTS; p++) begin
      code = code | (emit_port[p] ? payload[56 + 8*p +: 8] : 8'd0);
      data = data | (emit_port[p] ? payload[56 + 8*EVENT_PORTS + 24*p +: 24] : 24'd0);
    end
    if (emit_stream[1]) begin code = code | 8'h10; data = data | {20'd0, emit_position}; end
    if (emit_stream[2]) begin code = code | 8'h11; data = data | {18'd0, 1'b0, emit_cause, emit_position}; end
    if (emit_stream[3]) begin code = code | 8'h12; data = data | {20'd0, emit_position}; end
    if (emit_stream[4]) begin code = code | 8'h13; data = data | {19'd0, emit_position[0], 1'b0, emit_position[3:1]}; end
    if (emit_stream[5]) begin code = code | 8'h13; data = data | {19'd0, emit_position[0], 1'b1, emit_position[3:1]}; end
    if (emit_stream[6]) begin code = code | 8'h14; data = data | {19'd0, emit_position[0], 1'b0, emit_position[3:1]}; end
    if (emit_stream[7]) begin code = code | 8'h14; data = data | {19'd0, emit_position[0], 1'b1, emit_position[3:1]}; end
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
