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
  logic [2:0] pll_locked;
  logic [3:0] soft_reset;
  logic       link_soft_reset;

  clock_reset u_clocks (
    .osc_25m, .usb_clk_pad(usb_clk),
    .clk_core, .clk_cpu, .clk_sdram, .clk_sdram_shift, .clk_usb,
    .rst_por, .rst_core, .rst_cpu, .rst_sdram, .rst_usb, .pll_locked,
    .soft_reset, .link_soft_reset
  );

  // link receiver
  // the deskewed core words feed the transport demux of the full product and
  // have no load in the logger image
  logic [79:0]  link_word;
  logic         link_valid, link_block_start, link_data_block;
  logic         core_valid, core_mtp_start, core_loss;
  logic [143:0] core_symbols;
  logic         aligned_core, lanes_locked_core, clock_running_core, link_in_reset_core;

  logic         core_reg_req, core_reg_write;
  logic [15:0]  core_reg_addr;
  logic [31:0]  core_reg_wdata;
  logic         link_reg_ack, link_reg_err, sideband_reg_ack, sideband_reg_err;
  logic [31:0]  link_reg_rdata, sideband_reg_rdata;

  link_rx u_link_rx (
    .fe_clk_pad(fe_clk_p), .fe_data_pad(fe_data_p),
    .rst_por, .clk_core, .rst_core, .link_soft_reset,
    .clk_link, .rst_link,
    .link_word, .link_valid, .link_block_start, .link_data_block,
    .core_valid, .core_symbols, .core_mtp_start, .core_loss,
    .aligned_core, .lanes_locked_core, .clock_running_core, .link_in_reset_core,
    .down_start(), .down_cause(), .down_group(), .lock_event(), .realign_time(),
    .reg_req(core_reg_req), .reg_write(core_reg_write), .reg_addr(core_reg_addr),
    .reg_wdata(core_reg_wdata), .reg_ack(link_reg_ack), .reg_err(link_reg_err),
    .reg_rdata(link_reg_rdata)
  );

  // sideband
  sideband u_sideband (
    .clk_core, .rst_core,
    .sb_in_pad(sb_in_p), .sb_out_pad(sb_out_p),
    .aligned_core,
    .aux_reply_valid(1'b0), .aux_reply_ready(), .aux_reply_data(8'd0), .aux_reply_last(1'b0),
    .aux_request_valid(), .aux_request_data(), .aux_request_end(), .aux_request_good(),
    .reg_req(core_reg_req), .reg_write(core_reg_write), .reg_addr(core_reg_addr),
    .reg_wdata(core_reg_wdata), .reg_ack(sideband_reg_ack), .reg_err(sideband_reg_err),
    .reg_rdata(sideband_reg_rdata)
  );

  // core register slices answer only their own page
  // a slice may hold read data between its answers, so data counts only with its ack
  logic        core_reg_ack, core_reg_err;
  logic [31:0] core_reg_rdata;

  assign core_reg_ack   = link_reg_ack | sideband_reg_ack;
  assign core_reg_err   = (link_reg_ack & link_reg_err) | (sideband_reg_ack & sideband_reg_err);
  assign core_reg_rdata = ({32{link_reg_ack}} & link_reg_rdata)
                        | ({32{sideband_reg_ack}} & sideband_reg_rdata);

  // register bus
  logic        host_req_valid, host_req_ready, host_req_write;
  logic [15:0] host_req_addr;
  logic [31:0] host_req_wdata;
  logic [7:0]  host_req_tag;
  logic        host_rsp_valid, host_rsp_ready;
  logic [7:0]  host_rsp_status, host_rsp_tag;
  logic [31:0] host_rsp_rdata;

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
    .ctrl_req_valid(1'b0), .ctrl_req_ready(), .ctrl_req_write(1'b0), .ctrl_req_addr(16'd0),
    .ctrl_req_wdata(32'd0), .ctrl_req_tag(8'd0), .ctrl_rsp_valid(), .ctrl_rsp_ready(1'b1),
    .ctrl_rsp_status(), .ctrl_rsp_rdata(), .ctrl_rsp_tag(),
    .clock_status({clock_running_core, pll_locked}),
    .domain_in_reset({rst_usb, rst_sdram, rst_core, link_in_reset_core}),
    .soft_reset,
    .clk_core, .rst_core,
    .core_reg_req, .core_reg_write, .core_reg_addr, .core_reg_wdata,
    .core_reg_ack, .core_reg_err, .core_reg_rdata,
    .clk_sdram, .rst_sdram,
    .sdram_reg_req, .sdram_reg_write, .sdram_reg_addr, .sdram_reg_wdata,
    .sdram_reg_ack, .sdram_reg_err, .sdram_reg_rdata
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

  // raw logger
  logic        wr_valid, wr_ready, wr_urgent, wr_done;
  logic [23:0] wr_addr;
  logic [31:0] wr_data;
  logic        log_busy, log_ring;
  logic [23:0] log_start, log_words;
  logic        logger_reg_ack, logger_reg_err, sdram_ctrl_reg_ack, sdram_ctrl_reg_err;
  logic [31:0] logger_reg_rdata, sdram_ctrl_reg_rdata;

  raw_logger u_logger (
    .clk_link, .rst_link,
    .link_word, .link_valid, .link_block_start, .link_data_block,
    .clk_sdram, .rst_sdram,
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_urgent, .wr_done,
    .log_busy, .log_ring, .log_start, .log_words,
    .reg_req(sdram_reg_req), .reg_write(sdram_reg_write), .reg_addr(sdram_reg_addr),
    .reg_wdata(sdram_reg_wdata), .reg_ack(logger_reg_ack), .reg_err(logger_reg_err),
    .reg_rdata(logger_reg_rdata)
  );

  // readout
  logic        rd_req_valid, rd_req_ready, rd_data_valid;
  logic [23:0] rd_req_addr;
  logic [6:0]  rd_req_count;
  logic [31:0] rd_data;

  readout u_readout (
    .clk_sdram, .rst_sdram,
    .dump_valid(dump_req_valid), .dump_ready(dump_req_ready), .dump_addr(dump_req_addr),
    .dump_count(dump_req_count), .dump_tag(dump_req_tag),
    .out_valid(dump_data_valid), .out_ready(dump_data_ready), .out_data(dump_data), .out_tag(),
    .log_busy, .log_ring, .log_start, .log_words,
    .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_count, .rd_data_valid, .rd_data
  );

  // sdram controller
  logic sdram_initialized;

  sdram_ctrl #(.CAPTURE_FALLING(1'b0)) u_sdram (
    .clk_sdram, .rst_sdram, .clk_sdram_shift,
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_urgent, .wr_done,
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
