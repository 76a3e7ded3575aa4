module stream_block #(
  parameter int TP_WIDTH = 208
) (
  input  logic                  clk_core,
  input  logic [3:0]            rst_core,

  input  logic [4*TP_WIDTH-1:0] engine_tp,
  input  logic [111:0]          unit_payload_id,
  input  logic [95:0]           unit_slot_count,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic                  reg_err,
  output logic [31:0]           reg_rdata,

  input  logic                  stat_snapshot,
  input  logic                  stat_clear,

  output logic [15:0]           cap_valid,
  output logic [79:0]           cap_count,
  output logic [2303:0]         cap_symbols,
  output logic [15:0]           frame_start,

  output logic [15:0]           ev_crc,
  output logic [15:0]           ev_framing,
  output logic [15:0]           ev_frame_time,
  output logic [15:0]           ev_line_time,
  output logic [15:0]           ev_line_count,
  output logic [15:0]           ev_line_length,
  output logic [15:0]           ev_void,
  output logic [15:0]           ev_void_cause
);

  logic [3:0]  ack, err;
  logic [31:0] rdata [4];

  // unit n is stream n / 4 of engine n mod 4
  for (genvar e = 0; e < 4; e++) begin : engine
    logic [TP_WIDTH-1:0] tp;
    logic         tp_valid, tp_switch, tp_locked, tp_down;
    logic [3:0]   tp_word, tp_epoch;
    logic [143:0] tp_symbols;
    logic [19:0]  tp_owner;
    logic [15:0]  tp_restart, tp_hold;
    logic [27:0]  payload_id;
    logic [23:0]  slot_count;
    logic [3:0]   cap_valid_e, frame_start_e, crc_e, framing_e, frame_time_e, line_time_e;
    logic [3:0]   line_count_e, line_length_e, void_e, void_cause_e;
    logic [4:0]   cap_count_e;
    logic [143:0] cap_symbols_e;

    assign tp = engine_tp[e*TP_WIDTH +: TP_WIDTH];
    assign {tp_hold, tp_down, tp_locked, tp_restart, tp_switch, tp_epoch, tp_owner, tp_symbols, tp_word, tp_valid} = tp;

    for (genvar i = 0; i < 4; i++) begin : stream
      assign payload_id[7*i +: 7] = unit_payload_id[7*(e + 4*i) +: 7];
      assign slot_count[6*i +: 6] = unit_slot_count[6*(e + 4*i) +: 6];

      assign cap_valid[e + 4*i]                   = cap_valid_e[i];
      assign cap_count[5*(e + 4*i) +: 5]          = cap_count_e;
      assign cap_symbols[144*(e + 4*i) +: 144]    = cap_symbols_e;
      assign frame_start[e + 4*i]                 = frame_start_e[i];
      assign ev_crc[e + 4*i]                      = crc_e[i];
      assign ev_framing[e + 4*i]                  = framing_e[i];
      assign ev_frame_time[e + 4*i]               = frame_time_e[i];
      assign ev_line_time[e + 4*i]                = line_time_e[i];
      assign ev_line_count[e + 4*i]               = line_count_e[i];
      assign ev_line_length[e + 4*i]              = line_length_e[i];
      assign ev_void[e + 4*i]                     = void_e[i];
      assign ev_void_cause[e + 4*i]               = void_cause_e[i];
    end

    stream_engine #(.ENGINE(e)) unit_engine (
      .clk_core       (clk_core),
      .rst_core       (rst_core[e]),
      .tp_valid       (tp_valid),
      .tp_word        (tp_word),
      .tp_symbols     (tp_symbols),
      .tp_owner       (tp_owner),
      .tp_epoch       (tp_epoch),
      .tp_switch      (tp_switch),
      .tp_restart     (tp_restart),
      .tp_locked      (tp_locked),
      .tp_down        (tp_down),
      .tp_hold        (tp_hold),
      .payload_id     (payload_id),
      .slot_count     (slot_count),
      .reg_req        (reg_req),
      .reg_write      (reg_write),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_ack        (ack[e]),
      .reg_err        (err[e]),
      .reg_rdata      (rdata[e]),
      .stat_snapshot  (stat_snapshot),
      .stat_clear     (stat_clear),
      .cap_valid      (cap_valid_e),
      .cap_count      (cap_count_e),
      .cap_symbols    (cap_symbols_e),
      .frame_start    (frame_start_e),
      .ev_crc         (crc_e),
      .ev_framing     (framing_e),
      .ev_frame_time  (frame_time_e),
      .ev_line_time   (line_time_e),
      .ev_line_count  (line_count_e),
      .ev_line_length (line_length_e),
      .ev_void        (void_e),
      .ev_void_cause  (void_cause_e)
    );
  end

  // the engines answer disjoint pages, so their answers are merged
  always_comb begin
    reg_ack   = ack != 4'd0;
    reg_err   = (err & ack) != 4'd0;
    reg_rdata = '0;
    for (int e = 0; e < 4; e++) if (ack[e]) reg_rdata = reg_rdata | rdata[e];
  end

endmodule
