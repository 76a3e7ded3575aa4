module transport_allocator (
  input  logic            clk,
  input  logic            rst,

  input  logic            alloc_valid,
  input  logic [7:0]      alloc_id,
  input  logic [7:0]      alloc_start,
  input  logic [7:0]      alloc_count,
  output logic            alloc_done,
  output logic            alloc_rejected,

  input  logic [5:0]      pending_id_slot,
  output logic [5:0]      pending_id,

  input  logic            switch_now,

  output logic [63:0][4:0] pending_owner,
  output logic [15:0][5:0] pending_unit_id,
  output logic [15:0][5:0] pending_unit_start,
  output logic [15:0][5:0] pending_unit_count,
  output logic [15:0]     pending_restart,
  output logic [6:0]      done_id,
  output logic [5:0]      done_start,
  output logic [5:0]      done_count
);

  typedef enum logic [2:0] {IDLE, MATCH, CHECK, DECIDE, BUILD, LAND, REJECT} state_t;

  state_t      state;

  // waiting request
  // one request can wait while another is computed, which the spacing of
  // AUX writes never exceeds
  logic        waiting;
  logic [7:0]  wait_id, wait_start, wait_count;
  logic [7:0]  request_id, request_start, request_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting    <= 1'b0;
      wait_id    <= '0;
      wait_start <= '0;
      wait_count <= '0;
    end else begin
      if (state == IDLE) waiting <= 1'b0;
      if (alloc_valid) begin
        waiting    <= 1'b1;
        wait_id    <= alloc_id;
        wait_start <= alloc_start;
        wait_count <= alloc_count;
      end
    end
  end

  // pending payloads, one per unit, count 0 for a free unit
  logic [15:0][5:0] unit_id, unit_start, unit_count;
  logic [5:0]       used;

  assign pending_unit_id    = unit_id;
  assign pending_unit_start = unit_start;
  assign pending_unit_count = unit_count;

  // match stage
  logic        is_clear, is_bad, known, any_free, new_fits;
  logic [15:0] known_unit, free_unit, live;
  logic [5:0]  known_start, known_count;
  logic [3:0]  free_index;
  logic        match_known, match_free;
  logic [15:0] match_unit, match_free_unit;
  logic [5:0]  match_start, match_count;
  logic [3:0]  match_free_index;
  logic [15:0] free;

  // payload IDs are unique, so the matching unit is picked by an OR of its
  // fields rather than a priority chain
  always_comb begin
    match_start = '0;
    match_count = '0;
    for (int n = 0; n < 16; n++) begin
      match_unit[n] = unit_count[n] != 6'd0 && {2'b00, unit_id[n]} == request_id;
      match_start   = match_start | (match_unit[n] ? unit_start[n] : 6'd0);
      match_count   = match_count | (match_unit[n] ? unit_count[n] : 6'd0);
    end
    match_known = match_unit != 16'd0;

    for (int n = 0; n < 16; n++) free[n] = unit_count[n] == 6'd0;
    match_free       = free != 16'd0;
    match_free_unit  = free & (~free + 16'd1);
    match_free_index = '0;
    for (int n = 0; n < 16; n++)
      if (match_free_unit[n]) match_free_index = match_free_index | 4'(n);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      is_clear    <= 1'b0;
      is_bad      <= 1'b0;
      known       <= 1'b0;
      any_free    <= 1'b0;
      new_fits    <= 1'b0;
      known_unit  <= '0;
      free_unit   <= '0;
      live        <= '0;
      known_start <= '0;
      known_count <= '0;
      free_index  <= '0;
    end else if (state == MATCH) begin
      is_clear    <= request_id == 8'd0 && request_start == 8'd0 && request_count == 8'd63;
      is_bad      <= request_id == 8'd0 || request_id > 8'd63 || request_start == 8'd0;
      new_fits    <= {1'b0, request_start} == 9'(used) + 9'd1 && 9'(used) + 9'(request_count) <= 9'd63;
      known       <= match_known;
      known_unit  <= match_unit;
      known_start <= match_start;
      known_count <= match_count;
      any_free    <= match_free;
      free_unit   <= match_free_unit;
      free_index  <= match_free_index;
      for (int n = 0; n < 16; n++) live[n] <= unit_count[n] != 6'd0;
    end
  end

  // sizes and moves, one cycle ahead of the decision
  logic             resize_fits;
  logic [5:0]       shift, resized_used;
  logic [15:0]      later;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      resize_fits  <= 1'b0;
      shift        <= '0;
      resized_used <= '0;
      later        <= '0;
    end else if (state == CHECK) begin
      resize_fits  <= 9'(used) - 9'(known_count) + 9'(request_count) <= 9'd63;
      resized_used <= used - known_count + request_count[5:0];
      shift        <= request_count == 8'd0 ? -known_count : request_count[5:0] - known_count;
      for (int n = 0; n < 16; n++) later[n] <= live[n] && unit_start[n] > known_start;
    end
  end

  // decision and new payloads
  logic [15:0][5:0] next_id, next_start, next_count;
  logic [5:0]       next_used;
  logic [15:0]      next_restart;
  logic             next_reject;
  logic [15:0][5:0] stage_id, stage_start, stage_count;
  logic [5:0]       stage_used;
  logic [15:0]      stage_restart;
  logic [15:0][5:0] stage_last;

  always_comb begin
    next_id      = unit_id;
    next_start   = unit_start;
    next_count   = unit_count;
    next_used    = used;
    next_restart = '0;
    next_reject  = 1'b0;

    if (is_clear) begin
      next_id      = '0;
      next_start   = '0;
      next_count   = '0;
      next_used    = '0;
      next_restart = live;
    end else if (is_bad || (known && request_count != 8'd0 && !resize_fits)) begin
      next_reject = 1'b1;
    end else if (known) begin
      next_used = resized_used;
      if (request_count == 8'd0) next_restart = known_unit;
      for (int n = 0; n < 16; n++) begin
        if (known_unit[n]) begin
          next_count[n] = request_count[5:0];
          if (request_count == 8'd0) begin
            next_id[n]    = '0;
            next_start[n] = '0;
          end
        end else if (later[n]) begin
          next_start[n] = unit_start[n] + shift;
        end
      end
    end else if (request_count != 8'd0) begin
      if (!new_fits || !any_free) begin
        next_reject = 1'b1;
      end else begin
        next_used                = used + request_count[5:0];
        next_restart             = free_unit;
        next_id[free_index]      = request_id[5:0];
        next_start[free_index]   = used + 6'd1;
        next_count[free_index]   = request_count[5:0];
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_id      <= '0;
      stage_start   <= '0;
      stage_count   <= '0;
      stage_used    <= '0;
      stage_restart <= '0;
      stage_last    <= '0;
    end else if (state == DECIDE) begin
      stage_id      <= next_id;
      stage_start   <= next_start;
      stage_count   <= next_count;
      stage_used    <= next_used;
      stage_restart <= next_restart;
      for (int n = 0; n < 16; n++) stage_last[n] <= next_count[n] - 6'd1;
    end
  end

  // slot maps
  // the new maps are shifted in one slot per cycle, slot 1 first. The unit
  // whose payload starts at the current slot is found by equality alone,
  // which is cheaper than decoding every payload range into all 63 slots.
  logic [63:0][4:0] stage_owner;
  logic [63:0][5:0] stage_slot_id;
  logic [63:0][5:0] slot_id;
  logic [5:0]       build_slot, remaining;
  logic [4:0]       build_owner;
  logic [5:0]       build_id;
  logic [15:0]      starts_here;
  logic [4:0]       start_owner;
  logic [5:0]       start_last, start_id;
  logic [4:0]       shift_owner;
  logic [5:0]       shift_id;

  // the count less one is prepared with the payloads to keep an adder out of
  // this loop
  always_comb begin
    start_owner = '0;
    start_last  = '0;
    start_id    = '0;
    for (int n = 0; n < 16; n++) begin
      starts_here[n] = stage_count[n] != 6'd0 && stage_start[n] == build_slot;
      start_owner    = start_owner | (starts_here[n] ? 5'(n + 1) : 5'd0);
      start_last     = start_last | (starts_here[n] ? stage_last[n] : 6'd0);
      start_id       = start_id | (starts_here[n] ? stage_id[n] : 6'd0);
    end

    if (remaining != 6'd0) begin
      shift_owner = build_owner;
      shift_id    = build_id;
    end else if (starts_here != 16'd0) begin
      shift_owner = start_owner;
      shift_id    = start_id;
    end else begin
      shift_owner = '0;
      shift_id    = '0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      remaining   <= '0;
      build_owner <= '0;
      build_id    <= '0;
    end else if (state == DECIDE) begin
      remaining <= '0;
    end else if (state == BUILD) begin
      if (remaining != 6'd0) begin
        remaining <= remaining - 6'd1;
      end else if (starts_here != 16'd0) begin
        remaining   <= start_last;
        build_owner <= shift_owner;
        build_id    <= shift_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUILD) begin
      stage_owner   <= {shift_owner, stage_owner[63:2], 5'd0};
      stage_slot_id <= {shift_id, stage_slot_id[63:2], 6'd0};
    end
  end

  // sequence
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      build_slot    <= '0;
      request_id    <= '0;
      request_start <= '0;
      request_count <= '0;
    end else begin
      case (state)
        IDLE: if (waiting) begin
          state         <= MATCH;
          request_id    <= wait_id;
          request_start <= wait_start;
          request_count <= wait_count;
        end
        MATCH:  state <= CHECK;
        CHECK:  state <= DECIDE;
        DECIDE: begin
          state      <= next_reject ? REJECT : BUILD;
          build_slot <= 6'd1;
        end
        BUILD: begin
          build_slot <= build_slot + 6'd1;
          if (build_slot == 6'd63) state <= LAND;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // landing
  // the whole allocation lands in one cycle. At a switch edge the active copy
  // takes the values from before the landing, and the restart bits of the
  // landing survive the clear of the mask.
  logic land;

  assign land = state == LAND;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      unit_id         <= '0;
      unit_start      <= '0;
      unit_count      <= '0;
      used            <= '0;
      pending_owner   <= '0;
      slot_id         <= '0;
      pending_restart <= '0;
    end else begin
      if (land) begin
        unit_id       <= stage_id;
        unit_start    <= stage_start;
        unit_count    <= stage_count;
        used          <= stage_used;
        pending_owner <= stage_owner;
        slot_id       <= stage_slot_id;
      end
      if (switch_now) pending_restart <= land ? stage_restart : '0;
      else if (land)  pending_restart <= pending_restart | stage_restart;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      alloc_done     <= 1'b0;
      alloc_rejected <= 1'b0;
      done_id        <= '0;
      done_start     <= '0;
      done_count     <= '0;
      pending_id     <= '0;
    end else begin
      alloc_done     <= land || state == REJECT;
      alloc_rejected <= state == REJECT;
      if (land || state == REJECT) begin
        done_id    <= request_id[6:0];
        done_start <= request_start[5:0];
        done_count <= request_count[5:0];
      end
      pending_id <= slot_id[pending_id_slot];
    end
  end

endmodule
