module host_core (
  input  logic        clk_usb,
  input  logic        rst_usb,
  input  logic        clk_cpu,
  input  logic        rst_cpu,
  input  logic        clk_sdram,
  input  logic        rst_sdram,

  input  logic [7:0]  data_in,
  input  logic        rxf_n,
  input  logic        txe_n,
  output logic [7:0]  data_out_next,
  output logic        drive_next,
  output logic        rd_n_next,
  output logic        wr_n_next,
  output logic        oe_n_next,

  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  output logic [7:0]  reg_req_tag,
  input  logic        reg_rsp_valid,
  output logic        reg_rsp_ready,
  input  logic [7:0]  reg_rsp_status,
  input  logic [31:0] reg_rsp_rdata,
  input  logic [7:0]  reg_rsp_tag,

  output logic        dump_req_valid,
  input  logic        dump_req_ready,
  output logic [23:0] dump_req_addr,
  output logic [23:0] dump_req_count,
  output logic [7:0]  dump_req_tag,
  input  logic        dump_data_valid,
  output logic        dump_data_ready,
  input  logic [33:0] dump_data,
  output logic [9:0]  dump_data_level
);

  // reset views
  // each side shows a flag that its own reset clears, and the other sides
  // take it through a synchronizer that reads it as in reset until it has passed
  logic usb_running, sdram_running;
  logic sdram_running_at_usb, usb_running_at_cpu, usb_running_at_sdram;
  logic sdram_in_reset, usb_reset_at_cpu, usb_reset_at_sdram;
  logic usb_reset_late_cpu, usb_reset_late_sdram;

  always_ff @(posedge clk_usb or posedge rst_usb) begin
    if (rst_usb) usb_running <= 1'b0;
    else         usb_running <= 1'b1;
  end

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) sdram_running <= 1'b0;
    else           sdram_running <= 1'b1;
  end

  sync_bits u_sdram_running_usb (.clk(clk_usb),   .rst(rst_usb),   .d(sdram_running), .q(sdram_running_at_usb));
  sync_bits u_usb_running_cpu   (.clk(clk_cpu),   .rst(rst_cpu),   .d(usb_running),   .q(usb_running_at_cpu));
  sync_bits u_usb_running_sdram (.clk(clk_sdram), .rst(rst_sdram), .d(usb_running),   .q(usb_running_at_sdram));

  assign sdram_in_reset     = !sdram_running_at_usb;
  assign usb_reset_at_cpu   = !usb_running_at_cpu;
  assign usb_reset_at_sdram = !usb_running_at_sdram;

  // the drains take the usb reset a cycle after its synchronizer, so that
  // each can register its dropping flag from the flag's next value
  always_ff @(posedge clk_cpu or posedge rst_cpu) begin
    if (rst_cpu) usb_reset_late_cpu <= 1'b1;
    else         usb_reset_late_cpu <= usb_reset_at_cpu;
  end

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) usb_reset_late_sdram <= 1'b1;
    else           usb_reset_late_sdram <= usb_reset_at_sdram;
  end

  // bus sequencer
  logic       tx_valid, tx_ready;
  logic [7:0] tx_data;
  logic       rx_request, rx_valid;
  logic [3:0] rx_request_count;
  logic [7:0] rx_data;

  host_bus u_bus (
    .clk_usb, .rst_usb,
    .data_in, .rxf_n, .txe_n,
    .data_out_next, .drive_next, .rd_n_next, .wr_n_next, .oe_n_next,
    .tx_valid, .tx_ready, .tx_data,
    .rx_request, .rx_request_count, .rx_valid, .rx_data
  );

  // command engine
  logic        usb_req_push, usb_req_full, usb_req_write;
  logic [15:0] usb_req_addr;
  logic [31:0] usb_req_wdata;
  logic [7:0]  usb_req_tag;
  logic        usb_rsp_empty, usb_rsp_pop;
  logic [7:0]  usb_rsp_status, usb_rsp_tag;
  logic [31:0] usb_rsp_rdata;
  logic        usb_dump_push, usb_dump_full;
  logic [23:0] usb_dump_addr, usb_dump_count;
  logic [7:0]  usb_dump_tag;
  logic        usb_data_empty, usb_data_pop;
  logic [33:0] usb_data;

  host_command u_command (
    .clk_usb, .rst_usb,
    .rx_request, .rx_request_count, .rx_valid, .rx_data,
    .tx_valid, .tx_ready, .tx_data,
    .reg_req_push(usb_req_push), .reg_req_full(usb_req_full), .reg_req_write(usb_req_write),
    .reg_req_addr(usb_req_addr), .reg_req_wdata(usb_req_wdata), .reg_req_tag(usb_req_tag),
    .reg_rsp_empty(usb_rsp_empty), .reg_rsp_pop(usb_rsp_pop), .reg_rsp_status(usb_rsp_status),
    .reg_rsp_rdata(usb_rsp_rdata), .reg_rsp_tag(usb_rsp_tag),
    .dump_req_push(usb_dump_push), .dump_req_full(usb_dump_full), .dump_req_addr(usb_dump_addr),
    .dump_req_count(usb_dump_count), .dump_req_tag(usb_dump_tag),
    .dump_data_empty(usb_data_empty), .dump_data_pop(usb_data_pop), .dump_data(usb_data),
    .sdram_in_reset
  );

  // register requests, usb to cpu
  logic reg_req_empty;
  logic [2:0] unused_reg_req_level, unused_reg_req_space;
  logic [2:0] unused_reg_rsp_level, unused_reg_rsp_space;
  logic [2:0] unused_dump_req_level, unused_dump_req_space;
  logic [9:0] unused_dump_data_level;

  async_fifo #(.WIDTH(57), .DEPTH_LOG2(2)) u_reg_request (
    .wr_clk(clk_usb), .wr_rst(rst_usb), .wr_en(usb_req_push),
    .wr_data({usb_req_write, usb_req_addr, usb_req_wdata, usb_req_tag}),
    .wr_full(usb_req_full), .wr_level(unused_reg_req_space),
    .rd_clk(clk_cpu), .rd_rst(rst_cpu), .rd_en(reg_req_ready),
    .rd_data({reg_req_write, reg_req_addr, reg_req_wdata, reg_req_tag}),
    .rd_empty(reg_req_empty), .rd_level(unused_reg_req_level)
  );

  assign reg_req_valid = !reg_req_empty;

  // register responses, cpu to usb
  logic reg_rsp_push, reg_rsp_full;

  host_drain u_reg_drain (
    .clk(clk_cpu), .rst(rst_cpu),
    .usb_in_reset(usb_reset_late_cpu), .usb_in_reset_next(usb_reset_at_cpu), .request_taken(reg_req_valid && reg_req_ready),
    .in_valid(reg_rsp_valid), .in_ready(reg_rsp_ready), .in_last(1'b1),
    .out_push(reg_rsp_push), .out_full(reg_rsp_full)
  );

  async_fifo #(.WIDTH(48), .DEPTH_LOG2(2)) u_reg_response (
    .wr_clk(clk_cpu), .wr_rst(rst_cpu), .wr_en(reg_rsp_push),
    .wr_data({reg_rsp_status, reg_rsp_rdata, reg_rsp_tag}),
    .wr_full(reg_rsp_full), .wr_level(unused_reg_rsp_space),
    .rd_clk(clk_usb), .rd_rst(rst_usb), .rd_en(usb_rsp_pop),
    .rd_data({usb_rsp_status, usb_rsp_rdata, usb_rsp_tag}),
    .rd_empty(usb_rsp_empty), .rd_level(unused_reg_rsp_level)
  );

  // dump requests, usb to sdram
  logic dump_req_empty;

  async_fifo #(.WIDTH(56), .DEPTH_LOG2(2)) u_dump_request (
    .wr_clk(clk_usb), .wr_rst(rst_usb), .wr_en(usb_dump_push),
    .wr_data({usb_dump_addr, usb_dump_count, usb_dump_tag}),
    .wr_full(usb_dump_full), .wr_level(unused_dump_req_space),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_en(dump_req_ready),
    .rd_data({dump_req_addr, dump_req_count, dump_req_tag}),
    .rd_empty(dump_req_empty), .rd_level(unused_dump_req_level)
  );

  assign dump_req_valid = !dump_req_empty;

  // dump data, sdram to usb
  logic dump_data_push, dump_data_full;

  host_drain u_dump_drain (
    .clk(clk_sdram), .rst(rst_sdram),
    .usb_in_reset(usb_reset_late_sdram), .usb_in_reset_next(usb_reset_at_sdram), .request_taken(dump_req_valid && dump_req_ready),
    .in_valid(dump_data_valid), .in_ready(dump_data_ready), .in_last(dump_data[33]),
    .out_push(dump_data_push), .out_full(dump_data_full)
  );

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) u_dump_data (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram), .wr_en(dump_data_push), .wr_data(dump_data),
    .wr_full(dump_data_full), .wr_level(dump_data_level),
    .rd_clk(clk_usb), .rd_rst(rst_usb), .rd_en(usb_data_pop), .rd_data(usb_data),
    .rd_empty(usb_data_empty), .rd_level(unused_dump_data_level)
  );

endmodule
