module transport #(
  parameter int STAGES   = 2,
  parameter int TP_WIDTH = 208,
  parameter int UNITS    = 16
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   core_valid,
  input  logic [143:0]           core_symbols,
  input  logic                   core_mtp_start,
  input  logic                   core_loss,
  input  logic                   lanes_locked_core,
  input  logic                   down_start,
  input  logic [3:0]             down_cause,
  input  logic [3:0]             down_group,
  input  logic                   lock_event,
  input  logic [31:0]            realign_time,

  input  logic                   alloc_valid,
  input  logic [7:0]             alloc_id,
  input  logic [7:0]             alloc_start,
  input  logic [7:0]             alloc_count,
  output logic                   alloc_done,
  output logic                   alloc_rejected,
  output logic                   act_switch,
  input  logic [5:0]             pending_id_slot,
  output logic [5:0]             pending_id,
  output logic                   link_down_start,
  output logic [95:0]            unit_payload_id,
  output logic [95:0]            unit_slot_count,

  input  logic [3:0]             audit_unit,
  output logic [5:0]             audit_payload_id,
  output logic [5:0]             audit_slot_count,
  output logic                   audit_held,
  output logic                   hold_changed,

  output logic [UNITS*TP_WIDTH-1:0] unit_tp,

  input  logic                   stat_snapshot,
  input  logic                   stat_clear,
  output logic [4:0]             event_valid,
  output logic [39:0]            event_code,
  output logic [119:0]           event_data,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_err,
  output logic [31:0]            reg_rdata
);

  logic [TP_WIDTH-1:0] tp;

  transport_demux #(.TP_WIDTH(TP_WIDTH)) u_demux (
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
    .audit_payload_id  (audit_payload_id),
    .audit_slot_count  (audit_slot_count),
    .audit_held        (audit_held),
    .hold_changed      (hold_changed),
    .tp                (tp),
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

  transport_fanout #(.STAGES(STAGES), .WIDTH(TP_WIDTH), .UNITS(UNITS)) u_fanout (
    .clk         (clk),
    .bundle      (tp),
    .unit_bundle (unit_tp)
  );

endmodule
