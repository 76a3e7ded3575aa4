module regbus #(
  // release 1.1, build 4; raised by hand for each image handed out
  parameter logic [31:0] VERSION = {8'd1, 8'd1, 16'd4}
) (
  input  logic        clk_cpu,
  input  logic        rst_cpu,

  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic        host_req_write,
  input  logic [15:0] host_req_addr,
  input  logic [31:0] host_req_wdata,
  input  logic [7:0]  host_req_tag,
  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [7:0]  host_rsp_status,
  output logic [31:0] host_rsp_rdata,
  output logic [7:0]  host_rsp_tag,

  input  logic        ctrl_req_valid,
  output logic        ctrl_req_ready,
  input  logic        ctrl_req_write,
  input  logic [15:0] ctrl_req_addr,
  input  logic [31:0] ctrl_req_wdata,
  input  logic [7:0]  ctrl_req_tag,
  output logic        ctrl_rsp_valid,
  input  logic        ctrl_rsp_ready,
  output logic [7:0]  ctrl_rsp_status,
  output logic [31:0] ctrl_rsp_rdata,
  output logic [7:0]  ctrl_rsp_tag,

  output logic        cpu_reg_req,
  output logic        cpu_reg_write,
  output logic [15:0] cpu_reg_addr,
  output logic [31:0] cpu_reg_wdata,
  input  logic        cpu_reg_ack,
  input  logic        cpu_reg_err,
  input  logic [31:0] cpu_reg_rdata,

  input  logic [3:0]  clock_status,
  input  logic [3:0]  domain_in_reset,
  output logic [3:0]  soft_reset,

  input  logic        clk_core,
  // reg_cdc also samples the target reset through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core,
  /* verilator lint_on SYNCASYNCNET */
  output logic        core_reg_req,
  output logic        core_reg_write,
  output logic [15:0] core_reg_addr,
  output logic [31:0] core_reg_wdata,
  input  logic        core_reg_ack,
  input  logic        core_reg_err,
  input  logic [31:0] core_reg_rdata,

  input  logic        clk_sdram,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_sdram,
  /* verilator lint_on SYNCASYNCNET */
  output logic        sdram_reg_req,
  output logic        sdram_reg_write,
  output logic [15:0] sdram_reg_addr,
  output logic [31:0] sdram_reg_wdata,
  input  logic        sdram_reg_ack,
  input  logic        sdram_reg_err,
  input  logic [31:0] sdram_reg_rdata
);

  localparam logic [7:0] STATUS_DONE      = 8'd0;
  localparam logic [7:0] STATUS_BUS_ERROR = 8'd1;

  localparam int CORE  = 1;
  localparam int SDRAM = 2;

  // status inputs
  // the link is held in reset by the core reset, but the two bits cross in
  // synchronizers of their own, so the core bit is ored into the link bit to
  // keep a read from showing the core in reset and the link not
  logic [3:0] clocks_seen, resets_seen;

  sync_bits #(.WIDTH(4)) u_clock_sync (.clk(clk_cpu), .rst(rst_cpu), .d(clock_status),    .q(clocks_seen));
  sync_bits #(.WIDTH(4)) u_reset_sync (.clk(clk_cpu), .rst(rst_cpu), .d(domain_in_reset), .q(resets_seen));

  // arbitration
  // one transfer at a time. when both masters wait, the one not served last
  // goes first, and a request is taken only while the bus is idle, so each
  // master has at most one outstanding
  typedef enum logic [1:0] {BUS_IDLE, BUS_DECODE, BUS_WAIT, BUS_RESPOND} bus_state_t;

  bus_state_t state;
  logic       grant_ctrl, last_ctrl;
  logic       take;

  assign grant_ctrl     = ctrl_req_valid && (!host_req_valid || !last_ctrl);
  assign take           = (state == BUS_IDLE) && (host_req_valid || ctrl_req_valid);
  assign host_req_ready = take && !grant_ctrl;
  assign ctrl_req_ready = take && grant_ctrl;

  // current transfer
  logic        cur_ctrl, cur_write;
  logic [15:0] cur_addr;
  logic [31:0] cur_wdata, cur_rdata;
  logic [7:0]  cur_tag, cur_status;
  logic [7:0]  page;

  assign page = cur_addr[15:8];

  // system registers, page 0x00
  logic [31:0] scratch;
  logic [31:0] local_rdata;
  logic        local_hit;

  always_comb begin
    local_hit   = (cur_addr[1:0] == 2'b00);
    local_rdata = '0;
    case (cur_addr[7:0])
      8'h00:   local_rdata = 32'h4D535442;
      8'h04:   local_rdata = VERSION;
      8'h08:   local_rdata = {28'd0, clocks_seen};
      8'h0C:   local_rdata = '0;
      8'h10:   local_rdata = {28'd0, resets_seen[3:1], resets_seen[1] || resets_seen[0]};
      8'h14:   local_rdata = scratch;
      default: local_hit   = 1'b0;
    endcase
  end

  // domain crossings
  logic core_req, core_ack, core_err;
  logic sdram_req, sdram_ack, sdram_err;
  logic [31:0] core_rdata, sdram_rdata;

  reg_cdc u_core_cdc (
    .clk_m(clk_cpu), .rst_m(rst_cpu),
    .m_req(core_req), .m_write(cur_write), .m_addr(cur_addr), .m_wdata(cur_wdata),
    .m_ack(core_ack), .m_err(core_err), .m_rdata(core_rdata),
    .clk_t(clk_core), .rst_t(rst_core),
    .t_req(core_reg_req), .t_write(core_reg_write), .t_addr(core_reg_addr), .t_wdata(core_reg_wdata),
    .t_ack(core_reg_ack), .t_err(core_reg_err), .t_rdata(core_reg_rdata)
  );

  reg_cdc u_sdram_cdc (
    .clk_m(clk_cpu), .rst_m(rst_cpu),
    .m_req(sdram_req), .m_write(cur_write), .m_addr(cur_addr), .m_wdata(cur_wdata),
    .m_ack(sdram_ack), .m_err(sdram_err), .m_rdata(sdram_rdata),
    .clk_t(clk_sdram), .rst_t(rst_sdram),
    .t_req(sdram_reg_req), .t_write(sdram_reg_write), .t_addr(sdram_reg_addr), .t_wdata(sdram_reg_wdata),
    .t_ack(sdram_reg_ack), .t_err(sdram_reg_err), .t_rdata(sdram_reg_rdata)
  );

  logic to_core, to_sdram;

  // core pages: link, sideband, demux, message engine, capture, statistics and
  // the sixteen stream units at 0x10 to 0x13
  assign to_core   = (page == 8'h01) || (page == 8'h02) || (page >= 8'h05 && page <= 8'h08)
                  || (page >= 8'h10 && page <= 8'h13);
  assign to_sdram  = (page == 8'h03) || (page == 8'h04);
  assign core_req  = (state == BUS_DECODE) && to_core && !resets_seen[CORE];
  assign sdram_req = (state == BUS_DECODE) && to_sdram && !resets_seen[SDRAM];

  // control core page, same domain
  assign cpu_reg_req   = (state == BUS_DECODE) && (page == 8'h09);
  assign cpu_reg_write = cur_write;
  assign cpu_reg_addr  = cur_addr;
  assign cpu_reg_wdata = cur_wdata;

  logic        answer_ack, answer_err;
  logic [31:0] answer_rdata;

  assign answer_ack   = core_ack || sdram_ack || cpu_reg_ack;
  assign answer_err   = core_ack ? core_err : sdram_ack ? sdram_err : cpu_reg_err;
  assign answer_rdata = core_ack ? core_rdata : sdram_ack ? sdram_rdata : cpu_reg_rdata;

  // responses
  assign host_rsp_valid  = (state == BUS_RESPOND) && !cur_ctrl;
  assign ctrl_rsp_valid  = (state == BUS_RESPOND) && cur_ctrl;
  assign host_rsp_status = cur_status;
  assign host_rsp_rdata  = cur_rdata;
  assign host_rsp_tag    = cur_tag;
  assign ctrl_rsp_status = cur_status;
  assign ctrl_rsp_rdata  = cur_rdata;
  assign ctrl_rsp_tag    = cur_tag;

  logic responded;
  assign responded = cur_ctrl ? ctrl_rsp_ready : host_rsp_ready;

  always_ff @(posedge clk_cpu or posedge rst_cpu) begin
    if (rst_cpu) begin
      state      <= BUS_IDLE;
      last_ctrl  <= 1'b0;
      cur_ctrl   <= 1'b0;
      cur_write  <= 1'b0;
      cur_addr   <= '0;
      cur_wdata  <= '0;
      cur_tag    <= '0;
      cur_status <= '0;
      cur_rdata  <= '0;
      scratch    <= '0;
      soft_reset <= '0;
    end else begin
      soft_reset <= '0;

      case (state)
        BUS_IDLE: begin
          if (take) begin
            cur_ctrl  <= grant_ctrl;
            last_ctrl <= grant_ctrl;
            cur_write <= grant_ctrl ? ctrl_req_write : host_req_write;
            cur_addr  <= grant_ctrl ? ctrl_req_addr  : host_req_addr;
            cur_wdata <= grant_ctrl ? ctrl_req_wdata : host_req_wdata;
            cur_tag   <= grant_ctrl ? ctrl_req_tag   : host_req_tag;
            state     <= BUS_DECODE;
          end
        end

        BUS_DECODE: begin
          cur_rdata  <= '0;
          cur_status <= STATUS_BUS_ERROR;
          state      <= BUS_RESPOND;
          if (page == 8'h00) begin
            if (local_hit) begin
              cur_status <= STATUS_DONE;
              if (!cur_write) cur_rdata <= local_rdata;
              if (cur_write && cur_addr[7:0] == 8'h0C) soft_reset <= cur_wdata[3:0];
              if (cur_write && cur_addr[7:0] == 8'h14) scratch <= cur_wdata;
            end
          end else if (core_req || sdram_req || cpu_reg_req) begin
            state <= BUS_WAIT;
          end
        end

        BUS_WAIT: begin
          if (answer_ack) begin
            cur_status <= answer_err ? STATUS_BUS_ERROR : STATUS_DONE;
            cur_rdata  <= answer_err ? '0 : answer_rdata;
            state      <= BUS_RESPOND;
          end
        end

        default: begin
          if (responded) state <= BUS_IDLE;
        end
      endcase
    end
  end

endmodule
