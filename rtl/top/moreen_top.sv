module moreen_top (
  input  logic        osc_25m,

  input  logic        fe_clk_p,
  input  logic [19:0] fe_data_p,
  input  logic        sb_in_p,
  output logic        sb_out_p,

  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  output logic [1:0]  led
);

  // clocks and resets
  logic       clk_core, clk_cpu, clk_sdram, clk_sdram_shift, clk_usb, clk_link;
  logic       rst_por, rst_core, rst_cpu, rst_sdram, rst_usb, rst_link;
  logic [10:0] rst_core_unit;
  logic [4:0]  rst_sdram_unit;
  logic [2:0] pll_locked;
  logic [3:0] soft_reset;
  logic       link_soft_reset;

  // each unit takes its own copy of the core and sdram resets, released in
  // the same cycle, to keep the reset nets short
  clock_reset #(.CORE_COPIES(11), .SDRAM_COPIES(5)) u_clocks (
    .osc_25m, .usb_clk_pad(usb_clk),
    .clk_core, .clk_cpu, .clk_sdram, .clk_sdram_shift, .clk_usb,
    .rst_por, .rst_core(rst_core_unit), .rst_cpu, .rst_sdram(rst_sdram_unit), .rst_usb, .pll_locked,
    .soft_reset, .link_soft_reset
  );

  assign rst_core  = rst_core_unit[0];
  assign rst_sdram = rst_sdram_unit[0];

  // link receiver
  logic [79:0]  link_word;
  logic         link_valid, link_block_start, link_data_block;
  logic         core_valid, core_mtp_start, core_loss;
  logic [143:0] core_symbols;
  logic         aligned_core, lanes_locked_core, clock_running_core, link_in_reset_core;
  logic         down_start, lock_event;
  logic [3:0]   down_cause, down_group;
  logic [31:0]  realign_time;

  // core register slices: 0 link, 1 sideband, 2 engine, 3 transport,
  // 4 streams, 5 stats, 6 capture
  localparam int CORE_SLICES = 7;

  logic         bus_req, bus_write;
  logic [15:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic [CORE_SLICES-1:0]       core_reg_req, core_reg_write;
  logic [CORE_SLICES-1:0][15:0] core_reg_addr;
  logic [CORE_SLICES-1:0][31:0] core_reg_wdata;

  // one registered copy of the request near each slice
  for (genvar k = 0; k < CORE_SLICES; k++) begin : request_copy
    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
      if (rst_core) core_reg_req[k] <= 1'b0;
      else          core_reg_req[k] <= bus_req;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      core_reg_write[k] <= bus_write;
      core_reg_addr[k]  <= bus_addr;
      core_reg_wdata[k] <= bus_wdata;
    end
  end

  logic         link_reg_ack, link_reg_err, sideband_reg_ack, sideband_reg_err;
  logic [31:0]  link_reg_rdata, sideband_reg_rdata;

  link_rx u_link_rx (
    .fe_clk_pad(fe_clk_p), .fe_data_pad(fe_data_p),
    .rst_por, .clk_core, .rst_core(rst_core_unit[1]), .link_soft_reset,
    .clk_link, .rst_link,
    .link_word, .link_valid, .link_block_start, .link_data_block,
    .core_valid, .core_symbols, .core_mtp_start, .core_loss,
    .aligned_core, .lanes_locked_core, .clock_running_core, .link_in_reset_core,
    .down_start, .down_cause, .down_group, .lock_event, .realign_time,
    .reg_req(core_reg_req[0]), .reg_write(core_reg_write[0]), .reg_addr(core_reg_addr[0]),
    .reg_wdata(core_reg_wdata[0]), .reg_ack(link_reg_ack), .reg_err(link_reg_err),
    .reg_rdata(link_reg_rdata)
  );

  // sideband framing
  logic       aux_reply_valid, aux_reply_ready, aux_reply_last;
  logic [7:0] aux_reply_data;
  logic       aux_request_valid, aux_request_end, aux_request_good, aux_request_toggle;
  logic [7:0] aux_request_data;
  logic [3:0] front_end_lanes;
  logic       announce;

  sideband u_sideband (
    .clk_core, .rst_core(rst_core_unit[2]),
    .sb_in_pad(sb_in_p), .sb_out_pad(sb_out_p),
    .aligned_core,
    .aux_reply_valid, .aux_reply_ready, .aux_reply_data, .aux_reply_last,
    .aux_request_valid, .aux_request_data, .aux_request_end, .aux_request_good, .aux_request_toggle,
    .front_end_lanes, .announce,
    .reg_req(core_reg_req[1]), .reg_write(core_reg_write[1]), .reg_addr(core_reg_addr[1]),
    .reg_wdata(core_reg_wdata[1]), .reg_ack(sideband_reg_ack), .reg_err(sideband_reg_err),
    .reg_rdata(sideband_reg_rdata)
  );

  // event ports of the statistics unit
  localparam int EVENT_PORTS = 10;

  logic [EVENT_PORTS-1:0]    event_valid;
  logic [8*EVENT_PORTS-1:0]  event_code;
  logic [24*EVENT_PORTS-1:0] event_data;
  logic                      stat_snapshot, stat_clear;

  // message engine
  logic       alloc_valid, alloc_done, alloc_rejected, act_switch, link_down_start;
  logic [7:0] alloc_id, alloc_start, alloc_count;
  logic [5:0] pending_id_slot, pending_id;
  logic       engine_reg_ack, engine_reg_err;
  logic [31:0] engine_reg_rdata;

  // slot-count audit, walked by the engine across the demux and judged into
  // the statistics unit
  logic [3:0] audit_unit, verdict_unit;
  logic [5:0] audit_payload_id, audit_slot_count, verdict_allocated;
  logic       audit_held, hold_changed, verdict_valid;
  logic [2:0] verdict_code;
  logic [6:0] verdict_required;

  msg_engine u_engine (
    .clk_core, .rst_core(rst_core_unit[3]),
    .aux_request_valid, .aux_request_data, .aux_request_end, .aux_request_good, .aux_request_toggle,
    .aux_reply_valid, .aux_reply_data, .aux_reply_last, .aux_reply_ready,
    .front_end_lanes, .announce,
    .alloc_valid, .alloc_id, .alloc_start, .alloc_count,
    .alloc_done, .alloc_rejected, .act_switch,
    .pending_id_slot, .pending_id,
    .event_reply_valid(event_valid[5]), .event_reply_code(event_code[8*5 +: 8]),
    .event_reply_data(event_data[24*5 +: 24]),
    .event_up_valid(event_valid[6]), .event_up_code(event_code[8*6 +: 8]), .event_up_data(event_data[24*6 +: 24]),
    .event_error_valid(event_valid[7]), .event_error_code(event_code[8*7 +: 8]),
    .event_error_data(event_data[24*7 +: 24]),
    .audit_unit, .audit_reach(), .audit_payload_id, .audit_slot_count, .audit_held, .hold_changed,
    .verdict_valid, .verdict_unit, .verdict_code, .verdict_allocated, .verdict_required,
    .reg_req(core_reg_req[2]), .reg_write(core_reg_write[2]), .reg_addr(core_reg_addr[2]),
    .reg_wdata(core_reg_wdata[2]), .reg_ack(engine_reg_ack), .reg_err(engine_reg_err),
    .reg_rdata(engine_reg_rdata)
  );

  // transport demux and slot table
  localparam int TP_WIDTH = 208;

  logic [4*TP_WIDTH-1:0]  unit_tp;
  logic [95:0]            unit_payload_id, unit_slot_count;
  logic                   transport_reg_ack, transport_reg_err;
  logic [31:0]            transport_reg_rdata;

  transport #(.STAGES(2), .TP_WIDTH(TP_WIDTH), .UNITS(4)) u_transport (
    .clk(clk_core), .rst(rst_core_unit[4]),
    .core_valid, .core_symbols, .core_mtp_start, .core_loss, .lanes_locked_core,
    .down_start, .down_cause, .down_group, .lock_event, .realign_time,
    .alloc_valid, .alloc_id, .alloc_start, .alloc_count, .alloc_done, .alloc_rejected, .act_switch,
    .pending_id_slot, .pending_id, .link_down_start,
    .unit_payload_id, .unit_slot_count, .unit_tp,
    .audit_unit, .audit_payload_id, .audit_slot_count, .audit_held, .hold_changed,
    .stat_snapshot, .stat_clear,
    .event_valid(event_valid[4:0]), .event_code(event_code[39:0]), .event_data(event_data[119:0]),
    .reg_req(core_reg_req[3]), .reg_write(core_reg_write[3]), .reg_addr(core_reg_addr[3]),
    .reg_wdata(core_reg_wdata[3]), .reg_ack(transport_reg_ack), .reg_err(transport_reg_err),
    .reg_rdata(transport_reg_rdata)
  );

  // stream units, four engines of four streams each
  logic [15:0]       cap_valid, frame_start;
  logic [16*5-1:0]   cap_count;
  logic [16*144-1:0] cap_symbols;
  logic [15:0]       ev_crc, ev_framing, ev_frame_time, ev_line_time, ev_line_count, ev_line_length;
  logic [15:0]       ev_void, ev_void_cause;
  logic              streams_reg_ack, streams_reg_err;
  logic [31:0]       streams_reg_rdata;
  logic [111:0]      stream_payload_id;

  for (genvar n = 0; n < 16; n++) begin : g_payload
    assign stream_payload_id[7*n +: 7] = {1'b0, unit_payload_id[6*n +: 6]};
  end

  stream_block #(.TP_WIDTH(TP_WIDTH)) u_streams (
    .clk_core, .rst_core(rst_core_unit[8:5]),
    .engine_tp(unit_tp), .unit_payload_id(stream_payload_id), .unit_slot_count,
    .reg_req(core_reg_req[4]), .reg_write(core_reg_write[4]), .reg_addr(core_reg_addr[4]),
    .reg_wdata(core_reg_wdata[4]), .reg_ack(streams_reg_ack), .reg_err(streams_reg_err),
    .reg_rdata(streams_reg_rdata),
    .stat_snapshot, .stat_clear,
    .cap_valid, .cap_count, .cap_symbols, .frame_start,
    .ev_crc, .ev_framing, .ev_frame_time, .ev_line_time, .ev_line_count, .ev_line_length,
    .ev_void, .ev_void_cause
  );

  // statistics and event log
  logic        stats_reg_ack, stats_reg_err;
  logic [31:0] stats_reg_rdata;

  stats_log #(.EVENT_PORTS(EVENT_PORTS)) u_stats (
    .clk_core, .rst_core(rst_core_unit[9]),
    .reg_req(core_reg_req[5]), .reg_write(core_reg_write[5]), .reg_addr(core_reg_addr[5]),
    .reg_wdata(core_reg_wdata[5]), .reg_ack(stats_reg_ack), .reg_err(stats_reg_err),
    .reg_rdata(stats_reg_rdata),
    .stat_snapshot, .stat_clear,
    .ev_crc, .ev_void, .ev_void_cause, .ev_framing, .ev_frame_time, .ev_line_time, .ev_line_count,
    .ev_line_length,
    .event_valid, .event_code, .event_data,
    .verdict_valid, .verdict_unit, .verdict_code, .verdict_allocated, .verdict_required
  );

  // capture signals
  logic        capture_reg_ack, capture_reg_err;
  logic [31:0] capture_reg_rdata;
  logic        cap_wr_valid, cap_wr_ready, cap_wr_urgent, cap_wr_done;
  logic [23:0] cap_wr_addr;
  logic [31:0] cap_wr_data;
  logic        cap_busy, cap_ring;
  logic [23:0] cap_start, cap_words;
  logic        log_busy, log_ring;
  logic [23:0] log_start, log_words;
  logic [31:0] logger_reg_wdata;

  // core register slices answer only their own page
  // a slice may hold read data between its answers, so data counts only with
  // its ack. each answer is registered near its slice and the merged answer
  // once more on its way to the crossing.
  logic        core_reg_ack, core_reg_err;
  logic [31:0] core_reg_rdata;
  logic [CORE_SLICES-1:0] unit_ack, unit_err, answer_ack, answer_err;
  logic [31:0] unit_rdata [CORE_SLICES];
  logic [31:0] answer_rdata [CORE_SLICES];
  logic        slice_ack, slice_err;
  logic [31:0] slice_rdata;

  assign unit_ack = {capture_reg_ack, stats_reg_ack, streams_reg_ack, transport_reg_ack, engine_reg_ack,
                     sideband_reg_ack, link_reg_ack};
  assign unit_err = {capture_reg_err, stats_reg_err, streams_reg_err, transport_reg_err, engine_reg_err,
                     sideband_reg_err, link_reg_err};
  assign unit_rdata = '{link_reg_rdata, sideband_reg_rdata, engine_reg_rdata, transport_reg_rdata,
                        streams_reg_rdata, stats_reg_rdata, capture_reg_rdata};

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      answer_ack <= '0;
      answer_err <= '0;
    end else begin
      answer_ack <= unit_ack;
      answer_err <= unit_ack & unit_err;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < CORE_SLICES; k++) answer_rdata[k] <= unit_ack[k] ? unit_rdata[k] : '0;
  end

  always_comb begin
    slice_ack   = |answer_ack;
    slice_err   = |answer_err;
    slice_rdata = '0;
    for (int k = 0; k < CORE_SLICES; k++) slice_rdata = slice_rdata | answer_rdata[k];
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      core_reg_ack   <= 1'b0;
      core_reg_err   <= 1'b0;
      core_reg_rdata <= '0;
    end else begin
      core_reg_ack   <= slice_ack;
      core_reg_err   <= slice_err;
      core_reg_rdata <= slice_rdata;
    end
  end

  // register bus
  logic        host_req_valid, host_req_ready, host_req_write;
  logic [15:0] host_req_addr;
  logic [31:0] host_req_wdata;
  logic [7:0]  host_req_tag;
  logic        host_rsp_valid, host_rsp_ready;
  logic [7:0]  host_rsp_status, host_rsp_tag;
  logic [31:0] host_rsp_rdata;

  logic        ctrl_req_valid, ctrl_req_ready, ctrl_req_write;
  logic [15:0] ctrl_req_addr;
  logic [31:0] ctrl_req_wdata;
  logic [7:0]  ctrl_req_tag;
  logic        ctrl_rsp_valid, ctrl_rsp_ready;
  logic [7:0]  ctrl_rsp_status, ctrl_rsp_tag;
  logic [31:0] ctrl_rsp_rdata;
  logic        cpu_reg_req, cpu_reg_write, cpu_reg_ack, cpu_reg_err;
  logic [15:0] cpu_reg_addr;
  logic [31:0] cpu_reg_wdata, cpu_reg_rdata;

  logic        sdram_reg_req, sdram_reg_write;
  logic [15:0] sdram_reg_addr;
  logic [31:0] sdram_reg_wdata;
  logic        sdram_reg_ack, sdram_reg_err;
  logic [31:0] sdram_reg_rdata;

  regbus u_regbus (
    .clk_cpu, .rst_cpu,
    .host_req_valid, .host_req_ready, .host_req_write, .host_req_addr, .host_req_wdata,
    .host_req_tag, .host_rsp_valid, .host_rsp_ready, .host_rsp_status, .host_rsp_rdata,
    .host_rsp_tag,
    .ctrl_req_valid, .ctrl_req_ready, .ctrl_req_write, .ctrl_req_addr, .ctrl_req_wdata, .ctrl_req_tag,
    .ctrl_rsp_valid, .ctrl_rsp_ready, .ctrl_rsp_status, .ctrl_rsp_rdata, .ctrl_rsp_tag,
    .cpu_reg_req, .cpu_reg_write, .cpu_reg_addr, .cpu_reg_wdata, .cpu_reg_ack, .cpu_reg_err, .cpu_reg_rdata,
    .clock_status({clock_running_core, pll_locked}),
    .domain_in_reset({rst_usb, rst_sdram, rst_core, link_in_reset_core}),
    .soft_reset,
    .clk_core, .rst_core,
    .core_reg_req(bus_req), .core_reg_write(bus_write), .core_reg_addr(bus_addr), .core_reg_wdata(bus_wdata),
    .core_reg_ack, .core_reg_err, .core_reg_rdata,
    .clk_sdram, .rst_sdram,
    .sdram_reg_req, .sdram_reg_write, .sdram_reg_addr, .sdram_reg_wdata,
    .sdram_reg_ack, .sdram_reg_err, .sdram_reg_rdata
  );

  // control core
  control_core #(
    .INSTRUCTION_INIT("build/firmware/firmware_instruction.hex"),
    .DATA_INIT("build/firmware/firmware_data.hex")
  ) u_control (
    .clk_cpu, .rst_cpu,
    .reg_req(cpu_reg_req), .reg_write(cpu_reg_write), .reg_addr(cpu_reg_addr), .reg_wdata(cpu_reg_wdata),
    .reg_ack(cpu_reg_ack), .reg_err(cpu_reg_err), .reg_rdata(cpu_reg_rdata),
    .ctrl_req_valid, .ctrl_req_ready, .ctrl_req_write, .ctrl_req_addr, .ctrl_req_wdata, .ctrl_req_tag,
    .ctrl_rsp_valid, .ctrl_rsp_ready, .ctrl_rsp_status, .ctrl_rsp_rdata, .ctrl_rsp_tag
  );

  // host bridge
  logic        dump_req_valid, dump_req_ready;
  logic [23:0] dump_req_addr, dump_req_count;
  logic [7:0]  dump_req_tag;
  logic        dump_data_valid, dump_data_ready;
  logic [33:0] dump_data;

  host_bridge u_host (
    .clk_usb, .rst_usb, .clk_cpu, .rst_cpu, .clk_sdram, .rst_sdram,
    .usb_data_pad(usb_data), .usb_rxf_n_pad(usb_rxf_n), .usb_txe_n_pad(usb_txe_n),
    .usb_rd_n_pad(usb_rd_n), .usb_wr_n_pad(usb_wr_n), .usb_oe_n_pad(usb_oe_n),
    .reg_req_valid(host_req_valid), .reg_req_ready(host_req_ready),
    .reg_req_write(host_req_write), .reg_req_addr(host_req_addr),
    .reg_req_wdata(host_req_wdata), .reg_req_tag(host_req_tag),
    .reg_rsp_valid(host_rsp_valid), .reg_rsp_ready(host_rsp_ready),
    .reg_rsp_status(host_rsp_status), .reg_rsp_rdata(host_rsp_rdata),
    .reg_rsp_tag(host_rsp_tag),
    .dump_req_valid, .dump_req_ready, .dump_req_addr, .dump_req_count, .dump_req_tag,
    .dump_data_valid, .dump_data_ready, .dump_data, .dump_data_level()
  );

  // capture
  capture u_capture (
    .clk_core, .rst_core(rst_core_unit[10]),
    .cap_valid, .cap_count, .cap_symbols, .frame_start, .ev_crc, .act_switch, .link_down_start,
    .reg_req(core_reg_req[6]), .reg_write(core_reg_write[6]), .reg_addr(core_reg_addr[6]),
    .reg_wdata(core_reg_wdata[6]), .reg_ack(capture_reg_ack), .reg_err(capture_reg_err),
    .reg_rdata(capture_reg_rdata),
    .event_valid(event_valid[9:8]), .event_code(event_code[79:64]), .event_data(event_data[239:192]),
    .clk_sdram, .rst_sdram(rst_sdram_unit[1]),
    .wr_valid(cap_wr_valid), .wr_ready(cap_wr_ready), .wr_addr(cap_wr_addr), .wr_data(cap_wr_data),
    .wr_urgent(cap_wr_urgent), .wr_done(cap_wr_done),
    .cap_busy, .cap_ring, .cap_start, .cap_words,
    .log_busy, .log_reg_addr(sdram_reg_addr), .log_reg_wdata(sdram_reg_wdata),
    .log_reg_wdata_masked(logger_reg_wdata)
  );

  // raw logger
  logic        wr_valid, wr_ready, wr_urgent, wr_done;
  logic [23:0] wr_addr;
  logic [31:0] wr_data;
  logic        logger_reg_ack, logger_reg_err, sdram_ctrl_reg_ack, sdram_ctrl_reg_err;
  logic [31:0] logger_reg_rdata, sdram_ctrl_reg_rdata;

  raw_logger u_logger (
    .clk_link, .rst_link,
    .link_word, .link_valid, .link_block_start, .link_data_block,
    .clk_sdram, .rst_sdram(rst_sdram_unit[2]),
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_urgent, .wr_done,
    .log_busy, .log_ring, .log_start, .log_words,
    .reg_req(sdram_reg_req), .reg_write(sdram_reg_write), .reg_addr(sdram_reg_addr),
    .reg_wdata(logger_reg_wdata), .reg_ack(logger_reg_ack), .reg_err(logger_reg_err),
    .reg_rdata(logger_reg_rdata)
  );

  // readout
  logic        rd_req_valid, rd_req_ready, rd_data_valid;
  logic [23:0] rd_req_addr;
  logic [6:0]  rd_req_count;
  logic [31:0] rd_data;

  readout u_readout (
    .clk_sdram, .rst_sdram(rst_sdram_unit[3]),
    .dump_valid(dump_req_valid), .dump_ready(dump_req_ready), .dump_addr(dump_req_addr),
    .dump_count(dump_req_count), .dump_tag(dump_req_tag),
    .out_valid(dump_data_valid), .out_ready(dump_data_ready), .out_data(dump_data), .out_tag(),
    .log_busy, .log_ring, .log_start, .log_words,
    .cap_busy, .cap_ring, .cap_start, .cap_words,
    .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_count, .rd_data_valid, .rd_data
  );

  // sdram controller
  logic sdram_initialized;

  sdram_ctrl #(.CAPTURE_FALLING(1'b0)) u_sdram (
    .clk_sdram, .rst_sdram(rst_sdram_unit[4]), .clk_sdram_shift,
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_urgent, .wr_done,
    .cap_wr_valid, .cap_wr_ready, .cap_wr_addr, .cap_wr_data, .cap_wr_urgent, .cap_wr_done,
    .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_count, .rd_data_valid, .rd_data,
    .initialized(sdram_initialized),
    .reg_req(sdram_reg_req), .reg_write(sdram_reg_write), .reg_addr(sdram_reg_addr),
    .reg_wdata(sdram_reg_wdata), .reg_ack(sdram_ctrl_reg_ack), .reg_err(sdram_ctrl_reg_err),
    .reg_rdata(sdram_ctrl_reg_rdata),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  assign sdram_reg_ack   = logger_reg_ack | sdram_ctrl_reg_ack;
  assign sdram_reg_err   = (logger_reg_ack & logger_reg_err) | (sdram_ctrl_reg_ack & sdram_ctrl_reg_err);
  assign sdram_reg_rdata = ({32{logger_reg_ack}} & logger_reg_rdata)
                         | ({32{sdram_ctrl_reg_ack}} & sdram_ctrl_reg_rdata);

  // status leds
  logic led_locked, led_logging;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) led_locked <= 1'b0;
    else          led_locked <= lanes_locked_core;
  end

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) led_logging <= 1'b0;
    else           led_logging <= log_busy;
  end

  assign led = {led_logging, led_locked};

endmodule
