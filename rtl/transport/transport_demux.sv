module transport_demux #(
  parameter int TP_WIDTH = 208
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                core_valid,
  input  logic [143:0]        core_symbols,
  input  logic                core_mtp_start,
  input  logic                core_loss,
  input  logic                lanes_locked_core,
  input  logic                down_start,
  input  logic [3:0]          down_cause,
  input  logic [3:0]          down_group,
  input  logic                lock_event,
  input  logic [31:0]         realign_time,

  input  logic                alloc_valid,
  input  logic [7:0]          alloc_id,
  input  logic [7:0]          alloc_start,
  input  logic [7:0]          alloc_count,
  output logic                alloc_done,
  output logic                alloc_rejected,
  output logic                act_switch,
  input  logic [5:0]          pending_id_slot,
  output logic [5:0]          pending_id,
  output logic                link_down_start,
  output logic [95:0]         unit_payload_id,
  output logic [95:0]         unit_slot_count,

  input  logic [3:0]          audit_unit,
  input  logic                audit_reach,
  output logic [5:0]          audit_payload_id,
  output logic [5:0]          audit_slot_count,
  output logic                audit_held,
  output logic                hold_changed,

  output logic [TP_WIDTH-1:0] tp,

  input  logic                stat_snapshot,
  input  logic                stat_clear,
  output logic [4:0]          event_valid,
  output logic [39:0]         event_code,
  output logic [119:0]        event_data,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic                reg_err,
  output logic [31:0]         reg_rdata
);

  localparam logic [8:0] SR  = 9'h11C;
  localparam logic [8:0] ACT = 9'h13C;

  // input stage and ACT run
  logic         in_valid, in_start, in_loss, in_locked, in_switch;
  logic [143:0] in_symbols;
  logic [1:0]   act_run;
  logic         act_armed;
  logic         header, header_act, header_sr, run_error;
  logic [2:0]   error_run;

  assign header     = core_valid && core_mtp_start;
  assign header_act = core_symbols[8:0] == ACT;
  assign header_sr  = core_symbols[8:0] == SR;
  assign run_error  = header && !header_act && act_run != 2'd0;

  logic [15:0] in_reset;

  always_ff @(posedge clk) begin
    in_symbols <= core_symbols;
    for (int k = 0; k < 16; k++) in_reset[k] <= core_symbols[9*k +: 9] == SR;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_valid  <= 1'b0;
      in_start  <= 1'b0;
      in_loss   <= 1'b0;
      in_locked <= 1'b0;
      in_switch <= 1'b0;
      act_run   <= '0;
      act_armed <= 1'b0;
      error_run <= '0;
    end else begin
      in_valid  <= core_valid;
      in_start  <= header;
      in_loss   <= core_loss;
      in_locked <= lanes_locked_core;
      in_switch <= header && act_armed;
      error_run <= {1'b0, act_run};

      if (core_loss || !lanes_locked_core) begin
        act_run   <= '0;
        act_armed <= 1'b0;
      end else if (header) begin
        act_armed <= header_act && act_run == 2'd3;
        act_run   <= header_act ? act_run + 2'd1 : 2'd0;
      end
    end
  end

  // descrambler
  logic [3:0][15:0] lane_state, lane_next;
  logic [143:0]     plain;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    transport_descrambler u_descrambler (
      .state      (lane_state[lane]),
      .symbols    (in_symbols[36*lane +: 36]),
      .reset      (in_reset[4*lane +: 4]),
      .plain      (plain[36*lane +: 36]),
      .next_state (lane_next[lane])
    );
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)           lane_state <= {4{16'hFFFF}};
    else if (in_valid) lane_state <= lane_next;
  end

  // lookup stage
  logic         s1_valid, s1_switch, s1_loss, s1_locked;
  logic [3:0]   s1_word;
  logic [143:0] s1_symbols;
  logic         switch_now;

  assign switch_now = in_valid && in_switch;

  always_ff @(posedge clk) begin
    s1_symbols <= plain;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s1_switch <= 1'b0;
      s1_loss   <= 1'b0;
      s1_locked <= 1'b0;
      s1_word   <= '0;
    end else begin
      s1_valid  <= in_valid;
      s1_switch <= switch_now;
      s1_loss   <= in_loss;
      s1_locked <= in_locked;
      if (in_valid) s1_word <= in_start ? 4'd0 : s1_word + 4'd1;
    end
  end

  // pending table and allocations
  logic [63:0][4:0] pending_owner;
  logic [15:0][5:0] pending_unit_id, pending_unit_start, pending_unit_count;
  logic [15:0]      pending_restart;
  logic [6:0]       done_id;
  logic [5:0]       done_start, done_count;

  transport_allocator u_allocator (
    .clk                (clk),
    .rst                (rst),
    .alloc_valid        (alloc_valid),
    .alloc_id           (alloc_id),
    .alloc_start        (alloc_start),
    .alloc_count        (alloc_count),
    .alloc_done         (alloc_done),
    .alloc_rejected     (alloc_rejected),
    .pending_id_slot    (pending_id_slot),
    .pending_id         (pending_id),
    .switch_now         (switch_now),
    .pending_owner      (pending_owner),
    .pending_unit_id    (pending_unit_id),
    .pending_unit_start (pending_unit_start),
    .pending_unit_count (pending_unit_count),
    .pending_restart    (pending_restart),
    .done_id            (done_id),
    .done_start         (done_start),
    .done_count         (done_count)
  );

  // active table, loaded at the switch edge
  logic [15:0][19:0] active_owner;
  logic [15:0][5:0]  active_unit_id, active_unit_start, active_unit_count;
  logic [15:0]       active_restart;

  assign unit_payload_id = active_unit_id;
  assign unit_slot_count = active_unit_count;
  logic [3:0]        epoch;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active_owner      <= '0;
      active_unit_id    <= '0;
      active_unit_start <= '0;
      active_unit_count <= '0;
      active_restart    <= '0;
      epoch             <= '0;
    end else if (switch_now) begin
      active_owner      <= pending_owner;
      active_unit_id    <= pending_unit_id;
      active_unit_start <= pending_unit_start;
      active_unit_count <= pending_unit_count;
      active_restart    <= pending_restart;
      epoch             <= epoch + 4'd1;
    end
  end

  // units whose slots differ between the tables
  // payloads are contiguous, so a unit's slots differ exactly when its start
  // or count does
  logic [15:0] changed;

  always_comb
    for (int n = 0; n < 16; n++)
      changed[n] = pending_unit_start[n] != active_unit_start[n] || pending_unit_count[n] != active_unit_count[n];

  // void hold
  // the hold collects the changed units from the start of a link-down period
  // until the first word after the relock enters the lookup, because the
  // source may have switched tables unseen at any point in between
  logic        down_window;
  logic [15:0] hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      down_window <= 1'b0;
      hold        <= '0;
    end else if (switch_now) begin
      hold <= '0;
    end else begin
      if (in_loss)                    down_window <= 1'b1;
      else if (in_valid)              down_window <= 1'b0;
      if (in_loss || down_window)     hold <= hold | changed;
    end
  end

  // unit picked for the slot-count audit
  transport_audit u_audit (
    .clk, .rst, .audit_unit, .audit_reach, .unit_id(active_unit_id), .unit_count(active_unit_count), .hold,
    .audit_payload_id, .audit_slot_count, .audit_held, .hold_changed
  );

  // broadcast register
  logic         tp_valid, tp_switch, tp_locked, tp_down;
  logic [3:0]   tp_word, tp_epoch;
  logic [143:0] tp_symbols;
  logic [19:0]  tp_owner;
  logic [15:0]  tp_restart, tp_hold;

  always_ff @(posedge clk) begin
    tp_symbols <= s1_symbols;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tp_valid   <= 1'b0;
      tp_word    <= '0;
      tp_owner   <= '0;
      tp_epoch   <= '0;
      tp_switch  <= 1'b0;
      tp_restart <= '0;
      tp_locked  <= 1'b0;
      tp_down    <= 1'b0;
      tp_hold    <= '0;
    end else begin
      tp_valid   <= s1_valid;
      tp_word    <= s1_word;
      tp_owner   <= active_owner[s1_word];
      tp_epoch   <= epoch;
      tp_switch  <= s1_switch;
      tp_restart <= s1_switch ? active_restart : 16'd0;
      tp_locked  <= s1_locked;
      tp_down    <= s1_loss;
      tp_hold    <= hold;
    end
  end

  assign tp = {tp_hold, tp_down, tp_locked, tp_restart, tp_switch, tp_epoch, tp_owner, tp_symbols, tp_word,
               tp_valid};

  // strobes, events and counters
  logic act_error, mtp_seen, sr_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      act_switch      <= 1'b0;
      link_down_start <= 1'b0;
      act_error       <= 1'b0;
      mtp_seen        <= 1'b0;
      sr_seen         <= 1'b0;
      event_valid     <= '0;
      event_code      <= '0;
      event_data      <= '0;
    end else begin
      act_switch      <= switch_now;
      link_down_start <= core_loss;
      act_error       <= run_error;
      mtp_seen        <= header;
      sr_seen         <= header && header_sr;

      event_valid <= {alloc_done, act_error, act_switch, lock_event, down_start};
      event_code  <= {8'h05, 8'h04, 8'h03, 8'h02, 8'h01};
      event_data[23:0]   <= {16'd0, down_group, down_cause};
      event_data[47:24]  <= |realign_time[31:24] ? 24'hFFFFFF : realign_time[23:0];
      event_data[71:48]  <= {4'd0, epoch, active_restart};
      event_data[95:72]  <= {21'd0, error_run};
      event_data[119:96] <= {alloc_rejected, 3'd0, done_count, done_start, 1'b0, done_id};
    end
  end

  transport_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata),
    .stat_snapshot     (stat_snapshot),
    .stat_clear        (stat_clear),
    .count_mtp         (mtp_seen),
    .count_sr          (sr_seen),
    .count_switch      (act_switch),
    .count_act_error   (act_error),
    .count_alloc_write (alloc_done && !alloc_rejected),
    .count_alloc_error (alloc_done && alloc_rejected),
    .count_link_down   (link_down_start),
    .lanes_locked      (in_locked),
    .act_run           (act_run != 2'd0 || act_armed || in_switch),
    .epoch             (epoch),
    .tables_differ     (changed != 16'd0),
    .pending_restart   (pending_restart),
    .active_restart    (active_restart),
    .pending_unit_id   (pending_unit_id),
    .active_unit_id    (active_unit_id),
    .pending_owner     (pending_owner),
    .active_owner      (active_owner)
  );

endmodule
