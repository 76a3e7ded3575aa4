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
  logic        deciding, land;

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
  // the unit hits and the free units are found while the request waits, so
  // the match step starts from registers
  logic [15:0] hit, vacant;
  logic        is_clear, is_bad, known, any_free, new_fits, deleting;
  logic [15:0] known_unit, free_unit, live;
  logic [5:0]  known_start, known_count, shift;
  logic [8:0]  grown;
  logic [5:0]  match_start, match_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hit    <= '0;
      vacant <= '0;
    end else if (state == IDLE) begin
      for (int n = 0; n < 16; n++) begin
        hit[n]    <= unit_count[n] != 6'd0 && {2'b00, unit_id[n]} == wait_id;
        vacant[n] <= unit_count[n] == 6'd0;
      end
    end
  end

  // payload IDs are unique, so the matching unit is picked by an OR of its
  // fields rather than a priority chain
  always_comb begin
    match_start = '0;
    match_count = '0;
    for (int n = 0; n < 16; n++) begin
      match_start = match_start | (hit[n] ? unit_start[n] : 6'd0);
      match_count = match_count | (hit[n] ? unit_count[n] : 6'd0);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      is_clear    <= 1'b0;
      is_bad      <= 1'b0;
      known       <= 1'b0;
      any_free    <= 1'b0;
      new_fits    <= 1'b0;
      deleting    <= 1'b0;
      known_unit  <= '0;
      free_unit   <= '0;
      live        <= '0;
      known_start <= '0;
      known_count <= '0;
      shift       <= '0;
      grown       <= '0;
    end else if (state == MATCH) begin
      is_clear    <= request_id == 8'd0 && request_start == 8'd0 && request_count == 8'd63;
      is_bad      <= request_id == 8'd0 || request_id > 8'd63 || request_start == 8'd0;
      new_fits    <= {1'b0, request_start} == 9'(used) + 9'd1 && 9'(used) + 9'(request_count) <= 9'd63;
      deleting    <= request_count == 8'd0;
      known       <= hit != 16'd0;
      known_unit  <= hit;
      known_start <= match_start;
      known_count <= match_count;
      shift       <= request_count[5:0] - match_count;
      grown       <= 9'(used) + 9'(request_count);
      any_free    <= vacant != 16'd0;
      free_unit   <= vacant & (~vacant + 16'd1);
      live        <= ~vacant;
    end
  end

  // sizes, moves and the unit that the request changes, one cycle ahead of
  // the decision
  logic             resize_fits;
  logic [5:0]       resized_used, target_id, target_start;
  logic [15:0]      later, target, target_restart;
  logic [15:0][5:0] moved_start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      resize_fits    <= 1'b0;
      resized_used   <= '0;
      later          <= '0;
      target         <= '0;
      target_restart <= '0;
      target_id      <= '0;
      target_start   <= '0;
      moved_start    <= '0;
    end else if (state == CHECK) begin
      resize_fits    <= grown - 9'(known_count) <= 9'd63;
      resized_used   <= known ? grown[5:0] - known_count : grown[5:0];
      target         <= known ? known_unit : (deleting ? 16'd0 : free_unit);
      target_restart <= known ? (deleting ? known_unit : 16'd0) : (deleting ? 16'd0 : free_unit);
      target_id      <= deleting ? 6'd0 : request_id[5:0];
      target_start   <= known ? (deleting ? 6'd0 : known_start) : request_start[5:0];
      for (int n = 0; n < 16; n++) begin
        later[n]       <= known && live[n] && unit_start[n] > known_start;
        moved_start[n] <= unit_start[n] + shift;
      end
    end
  end

  // decision and new payloads
  // the ID written to a resized unit is its own, because it matched
  logic [15:0][5:0] next_id, next_start, next_count;
  logic [5:0]       next_used;
  logic [15:0]      next_restart;
  logic             next_reject, accept;
  logic [15:0][5:0] stage_id, stage_start, stage_count;
  logic [5:0]       stage_used;
  logic [15:0]      stage_restart;
  logic [15:0][5:0] stage_last;

  assign next_reject = !is_clear && (is_bad || (!deleting && (known ? !resize_fits : !new_fits || !any_free)));
  assign accept      = !is_clear && !next_reject;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (is_clear) begin
        next_id[n]    = '0;
        next_start[n] = '0;
        next_count[n] = '0;
      end else if (accept && target[n]) begin
        next_id[n]    = target_id;
        next_start[n] = target_start;
        next_count[n] = request_count[5:0];
      end else begin
        next_id[n]    = unit_id[n];
        next_start[n] = (accept && later[n]) ? moved_start[n] : unit_start[n];
        next_count[n] = unit_count[n];
      end
    end

    next_used    = is_clear ? 6'd0 : (accept ? resized_used : used);
    next_restart = is_clear ? live : (accept ? target_restart : 16'd0);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_id      <= '0;
      stage_start   <= '0;
      stage_count   <= '0;
      stage_used    <= '0;
      stage_restart <= '0;
    end else if (deciding) begin
      stage_id      <= next_id;
      stage_start   <= next_start;
      stage_count   <= next_count;
      stage_used    <= next_used;
      stage_restart <= next_restart;
    end
  end

  // slot maps
  // the new maps are shifted in one slot per cycle, slot 1 first. The unit
  // whose payload starts at a slot is found by equality alone, which is
  // cheaper than decoding every payload range into all 63 slots. The
  // compare runs a cycle ahead of the shift, so the shift of slot k falls in
  // BUILD cycle k + 1 and that of slot 63 in the landing itself.
  logic [63:2][4:0] stage_owner;
  logic [63:2][5:0] stage_slot_id;
  logic [63:0][4:0] shifted_owner;
  logic [63:0][5:0] shifted_slot_id;
  logic [63:0][5:0] slot_id;
  logic [5:0]       build_slot, remaining;
  logic [4:0]       build_owner;
  logic [5:0]       build_id;
  logic [15:0]      starts_here;
  logic             shifting, continuing;
  logic [4:0]       start_owner;
  logic [5:0]       start_last, start_id;
  logic [4:0]       shift_owner;
  logic [5:0]       shift_id;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      starts_here <= '0;
      shifting    <= 1'b0;
    end else begin
      for (int n = 0; n < 16; n++) starts_here[n] <= stage_count[n] != 6'd0 && stage_start[n] == build_slot;
      shifting <= state == BUILD;
    end
  end

  // the count less one is prepared ahead to keep an adder out of this loop
  logic [15:0] stage_long;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      stage_last[n] <= stage_count[n] - 6'd1;
      stage_long[n] <= stage_count[n] > 6'd1;
    end
  end

  always_comb begin
    start_owner = '0;
    start_last  = '0;
    start_id    = '0;
    for (int n = 0; n < 16; n++) begin
      start_owner = start_owner | (starts_here[n] ? 5'(n + 1) : 5'd0);
      start_last  = start_last | (starts_here[n] ? stage_last[n] : 6'd0);
      start_id    = start_id | (starts_here[n] ? stage_id[n] : 6'd0);
    end

    if (continuing) begin
      shift_owner = build_owner;
      shift_id    = build_id;
    end else begin
      shift_owner = start_owner;
      shift_id    = start_id;
    end

    shifted_owner   = {shift_owner, stage_owner, 5'd0};
    shifted_slot_id = {shift_id, stage_slot_id, 6'd0};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      remaining   <= '0;
      continuing  <= 1'b0;
      build_owner <= '0;
      build_id    <= '0;
    end else if (deciding) begin
      remaining  <= '0;
      continuing <= 1'b0;
    end else if (shifting) begin
      if (continuing) begin
        remaining  <= remaining - 6'd1;
        continuing <= remaining != 6'd1;
      end else if (starts_here != 16'd0) begin
        remaining   <= start_last;
        continuing  <= (starts_here & stage_long) != 16'd0;
        build_owner <= start_owner;
        build_id    <= start_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shifting) begin
      stage_owner   <= shifted_owner[63:2];
      stage_slot_id <= shifted_slot_id[63:2];
    end
  end

  // sequence
  // the decide and land steps enable wide registers, so they are flags of
  // their own in step with the state
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      deciding <= 1'b0;
      land     <= 1'b0;
    end else begin
      deciding <= state == CHECK;
      land     <= state == BUILD && build_slot == 6'd63;
    end
  end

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
        pending_owner <= shifted_owner;
        slot_id       <= shifted_slot_id;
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
