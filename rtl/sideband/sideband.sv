module sideband #(
  // the next frame starts one cycle after the count is reached, so 1,798 gives
  // 1,799 idle cycles, which stay within 20 us with the oscillator 100 ppm slow
  parameter int IDLE_CYCLES = 1798
) (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        sb_in_pad,
  output logic        sb_out_pad,

  input  logic        aligned_core,

  input  logic        aux_reply_valid,
  output logic        aux_reply_ready,
  input  logic [7:0]  aux_reply_data,
  input  logic        aux_reply_last,

  output logic        aux_request_valid,
  output logic [7:0]  aux_request_data,
  output logic        aux_request_end,
  output logic        aux_request_good,
  output logic        aux_request_toggle,

  output logic [3:0]  front_end_lanes,
  input  logic        announce,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata
);

  // control
  logic       hpd;
  logic [1:0] irq_count, sent_irq_count;

  // output link
  // a changed header field waits from the check byte of a good request until
  // its reply is queued, for at most 180 cycles, so an image without an engine
  // still sends it
  logic       frame_sent;
  logic       reply_coming;
  logic [7:0] reply_wait;

  assign reply_coming = (reply_wait != 8'd0);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) reply_wait <= '0;
    else if (aux_request_end && aux_request_good) reply_wait <= 8'd180;
    else if (aux_reply_valid && aux_reply_ready && aux_reply_last) reply_wait <= '0;
    else if (reply_coming) reply_wait <= reply_wait - 8'd1;
  end

  sideband_tx #(.IDLE_CYCLES(IDLE_CYCLES)) u_tx (
    .clk(clk_core), .rst(rst_core),
    .aligned(aligned_core), .hpd, .irq_count,
    .reply_valid(aux_reply_valid), .reply_ready(aux_reply_ready),
    .reply_data(aux_reply_data), .reply_last(aux_reply_last), .reply_coming,
    .line(sb_out_pad), .frame_sent, .sent_irq_count
  );

  // input link
  logic       line_in;
  logic       frame_good, frame_bad;
  logic       status_valid, status_training, status_source;
  logic [3:0] status_lanes;

  sync_bits u_line_sync (.clk(clk_core), .rst(rst_core), .d(sb_in_pad), .q(line_in));

  sideband_rx u_rx (
    .clk(clk_core), .rst(rst_core),
    .line(line_in),
    .frame_good, .frame_bad,
    .status_valid, .status_training, .status_source, .status_lanes,
    .aux_valid(aux_request_valid), .aux_data(aux_request_data),
    .aux_end(aux_request_end), .aux_good(aux_request_good), .aux_toggle(aux_request_toggle)
  );

  // counters and front-end status
  logic [31:0] tx_frames, rx_frames, rx_errors;
  logic        training, source;
  logic [3:0]  lane_lock;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      tx_frames <= '0;
      rx_frames <= '0;
      rx_errors <= '0;
      training  <= 1'b0;
      source    <= 1'b0;
      lane_lock <= '0;
    end else begin
      if (frame_sent) tx_frames <= tx_frames + 32'd1;
      if (frame_good) rx_frames <= rx_frames + 32'd1;
      if (frame_bad)  rx_errors <= rx_errors + 32'd1;
      if (status_valid) begin
        training  <= status_training;
        source    <= status_source;
        lane_lock <= status_lanes;
      end
    end
  end

  assign front_end_lanes = lane_lock;

  // register slice, page 0x02
  logic       page_hit;
  logic       unused_wdata;
  logic       irq_write;
  logic [1:0] irq_steps, irq_room;

  assign page_hit     = (reg_addr[15:8] == 8'h02);
  assign unused_wdata = ^reg_wdata[31:2];

  // announcements of the engine and of SB_CONTROL bit 1 can meet in one cycle;
  // the count stays within three steps of the last header sent, so the front
  // end always sees it change
  assign irq_write = reg_req && page_hit && reg_write && (reg_addr[7:0] == 8'h10) && reg_wdata[1];
  assign irq_steps = 2'(announce) + 2'(irq_write);
  assign irq_room  = 2'd3 - (irq_count - sent_irq_count);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      hpd       <= 1'b0;
      irq_count <= '0;
    end else begin
      reg_ack   <= reg_req && page_hit;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      irq_count <= irq_count + ((irq_steps < irq_room) ? irq_steps : irq_room);
      if (reg_req && page_hit) begin
        case (reg_addr[7:0])
          8'h00:   reg_rdata <= {24'd0, lane_lock, 2'd0, source, training};
          8'h04:   reg_rdata <= tx_frames;
          8'h08:   reg_rdata <= rx_frames;
          8'h0C:   reg_rdata <= rx_errors;
          8'h10: begin
            reg_rdata <= {31'd0, hpd};
            if (reg_write) hpd <= reg_wdata[0];
          end
          default: reg_err <= 1'b1;
        endcase
      end
    end
  end

endmodule
