module transport_demux_tb;

  import "DPI-C" function void h_init(input int seed, input int cycles);
  import "DPI-C" function void h_observe(input int in_reset, input bit [207:0] tp, input int alloc_done,
                                         input int alloc_rejected, input int act_switch, input int pending_id,
                                         input int event_valid, input bit [39:0] event_code,
                                         input bit [119:0] event_data, input int reg_ack, input int reg_err,
                                         input int reg_rdata);
  import "DPI-C" function void h_drive(output int ctl, output bit [143:0] symbols, output int realign_time,
                                       output int alloc, output int reg_address, output int reg_wdata);
  import "DPI-C" function int h_finish();

  localparam int STAGES   = 2;
  localparam int TP_WIDTH = 208;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.5 clk = !clk;

  logic         core_valid, core_mtp_start, core_loss, lanes_locked_core;
  logic [143:0] core_symbols;
  logic         down_start, lock_event;
  logic [3:0]   down_cause, down_group;
  logic [31:0]  realign_time;
  logic         alloc_valid;
  logic [7:0]   alloc_id, alloc_start, alloc_count;
  logic         alloc_done, alloc_rejected, act_switch, link_down_start;
  logic [5:0]   pending_id_slot, pending_id;
  logic [16*TP_WIDTH-1:0] unit_tp;
  logic         stat_snapshot, stat_clear;
  logic [4:0]   event_valid;
  logic [39:0]  event_code;
  logic [119:0] event_data;
  logic [95:0]  unit_payload_id, unit_slot_count;
  logic [3:0]   audit_unit = '0;
  logic [5:0]   audit_payload_id, audit_slot_count;
  logic         audit_held, hold_changed;
  logic         reg_req, reg_write, reg_ack, reg_err;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata, reg_rdata;

  transport #(.STAGES(STAGES), .TP_WIDTH(TP_WIDTH)) dut (
    .clk               (clk),
    .rst               (rst),
    .core_valid        (core_valid),
    .core_symbols      (core_symbols),
    .core_mtp_start    (core_mtp_start),
    .core_loss         (core_loss),
    .lanes_locked_core (lanes_locked_core),
    .down_start        (down_start),
    .down_cause        (down_cause),
    .down_group        (down_group),
    .lock_event        (lock_event),
    .realign_time      (realign_time),
    .alloc_valid       (alloc_valid),
    .alloc_id          (alloc_id),
    .alloc_start       (alloc_start),
    .alloc_count       (alloc_count),
    .alloc_done        (alloc_done),
    .alloc_rejected    (alloc_rejected),
    .act_switch        (act_switch),
    .pending_id_slot   (pending_id_slot),
    .pending_id        (pending_id),
    .link_down_start   (link_down_start),
    .unit_payload_id   (unit_payload_id),
    .unit_slot_count   (unit_slot_count),
    .audit_unit        (audit_unit),
    .audit_reach       (1'b1),
    .audit_payload_id  (audit_payload_id),
    .audit_slot_count  (audit_slot_count),
    .audit_held        (audit_held),
    .hold_changed      (hold_changed),
    .unit_tp           (unit_tp),
    .stat_snapshot     (stat_snapshot),
    .stat_clear        (stat_clear),
    .event_valid       (event_valid),
    .event_code        (event_code),
    .event_data        (event_data),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata)
  );

  // fan-out: every unit port carries the demux bundle exactly STAGES cycles late
  logic [TP_WIDTH-1:0] delayed [STAGES+1];
  int                  fanout_errors = 0;
  int                  link_down_errors = 0;
  logic                loss_seen;

  always @(posedge clk) begin
    delayed[0] <= dut.u_demux.tp;
    for (int i = 1; i <= STAGES; i++) delayed[i] <= delayed[i-1];
    loss_seen <= core_loss;
  end

  int cycle;

  // audit selection: the unit of cycle r, with the reach strobe held high,
  // picks the active table entry and hold bit of cycle r + 1, shown in cycle
  // r + 2; hold_changed follows every change of the hold mask within two cycles
  logic [3:0]  audit_unit_q;
  logic [12:0] selection_expected;
  int          selection_primed = 0;
  int          selection_errors = 0, selection_checks = 0;
  logic [15:0] hold_before;
  int          hold_changes [$];
  int          hold_pulses = 0, hold_changes_seen = 0, hold_errors = 0;

  always @(posedge clk) begin
    if (rst) begin
      selection_primed <= 0;
      hold_changes.delete();
    end else begin
      if (selection_primed >= 2) begin
        selection_checks++;
        if ({audit_payload_id, audit_slot_count, audit_held} !== selection_expected) begin
          if (selection_errors < 10)
            $display("ERROR cycle %0d: audit selection %h, expected %h", cycle, {audit_payload_id, audit_slot_count, audit_held},
                     selection_expected);
          selection_errors++;
        end
      end else selection_primed <= selection_primed + 1;
      selection_expected <= {unit_payload_id[6*audit_unit_q +: 6], unit_slot_count[6*audit_unit_q +: 6],
                             dut.u_demux.hold[audit_unit_q]};
      if (selection_primed >= 1 && dut.u_demux.hold != hold_before) begin
        hold_changes.push_back(cycle);
        hold_changes_seen++;
      end
      if (hold_changed) begin
        hold_pulses++;
        if (hold_changes.size() == 0) begin
          if (hold_errors < 10) $display("ERROR cycle %0d: hold_changed without a change of the hold mask", cycle);
          hold_errors++;
        end else void'(hold_changes.pop_front());
      end
      if (hold_changes.size() != 0 && cycle - hold_changes[0] > 2) begin
        if (hold_errors < 10) $display("ERROR cycle %0d: no hold_changed for the change in cycle %0d", cycle, hold_changes[0]);
        hold_errors++;
        void'(hold_changes.pop_front());
      end
    end
    hold_before <= dut.u_demux.hold;
    audit_unit_q <= audit_unit;
  end

  always @(negedge clk) audit_unit = ($urandom_range(3) == 0) ? audit_unit : 4'($urandom);

  int cycles;
  int seed;
  int errors;

  initial begin
    int ctl, time_value, alloc, address, wdata;
    bit [143:0] symbols;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    h_init(seed, cycles);

    {core_valid, core_mtp_start, core_loss, lanes_locked_core, down_start, lock_event} = '0;
    {alloc_valid, stat_snapshot, stat_clear, reg_req, reg_write} = '0;
    core_symbols = '0;
    down_cause = '0;
    down_group = '0;
    realign_time = '0;
    alloc_id = '0;
    alloc_start = '0;
    alloc_count = '0;
    pending_id_slot = '0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (8) @(negedge clk);

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 8 && !rst) begin
        for (int u = 0; u < 16; u++)
          if (unit_tp[u*TP_WIDTH +: TP_WIDTH] !== delayed[STAGES-1]) fanout_errors++;
        if (link_down_start !== loss_seen) link_down_errors++;
      end
      h_observe(int'(rst), unit_tp[TP_WIDTH-1:0], int'(alloc_done), int'(alloc_rejected), int'(act_switch),
                int'(pending_id), int'(event_valid), event_code, event_data, int'(reg_ack), int'(reg_err),
                int'(reg_rdata));
      h_drive(ctl, symbols, time_value, alloc, address, wdata);

      core_valid        = ctl[0];
      core_mtp_start    = ctl[1];
      core_loss         = ctl[2];
      lanes_locked_core = ctl[3];
      down_start        = ctl[4];
      down_cause        = ctl[11:8];
      down_group        = ctl[15:12];
      lock_event        = ctl[16];
      alloc_valid       = ctl[17];
      stat_snapshot     = ctl[18];
      stat_clear        = ctl[19];
      reg_req           = ctl[20];
      reg_write         = ctl[21];
      rst               = ctl[22];
      pending_id_slot   = ctl[29:24];
      core_symbols      = symbols;
      realign_time      = time_value;
      alloc_id          = alloc[7:0];
      alloc_start       = alloc[15:8];
      alloc_count       = alloc[23:16];
      reg_addr          = address[15:0];
      reg_wdata         = wdata;
    end

    errors = h_finish();
    if (fanout_errors != 0) $display("ERROR fan-out outputs differ from the delayed bundle in %0d unit cycles", fanout_errors);
    if (link_down_errors != 0) $display("ERROR link_down_start differs from core_loss in %0d cycles", link_down_errors);
    if (hold_changes_seen == 0 || hold_pulses == 0) $display("ERROR no change of the hold mask in the run");
    $display("audit selection: %0d checks, %0d errors; hold mask: %0d changes, %0d hold_changed pulses, %0d errors",
             selection_checks, selection_errors, hold_changes_seen, hold_pulses, hold_errors);
    errors += fanout_errors + link_down_errors + selection_errors + hold_errors + (hold_changes_seen == 0 || hold_pulses == 0);
    if (errors == 0) $display("PASS transport_demux_tb seed %0d, %0d cycles", seed, cycles);
    else             $display("FAIL transport_demux_tb seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
