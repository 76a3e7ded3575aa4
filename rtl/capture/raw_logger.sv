module raw_logger (
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic [79:0] link_word,
  input  logic        link_valid,
  input  logic        link_block_start,
  input  logic        link_data_block,

  input  logic        clk_sdram,
  input  logic        rst_sdram,

  // sdram write port
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [23:0] wr_addr,
  output logic [31:0] wr_data,
  output logic        wr_urgent,
  input  logic        wr_done,

  // dump rule
  output logic        log_busy,
  output logic        log_ring,
  output logic [23:0] log_start,
  output logic [23:0] log_words,

  // register target, page 0x03xx
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata
);

  localparam logic [12:0] BURST_DEFAULT = 13'd1408;
  localparam logic [12:0] BURST_MAX     = 13'd4096;
  localparam int          URGENT_LEVEL  = 512;

  // configuration, frozen while a capture is armed or running
  logic [1:0]  cfg_mode, cfg_group;
  logic        cfg_ring;
  logic [12:0] cfg_burst;
  logic [23:0] cfg_start;
  logic        ring;

  typedef enum logic [2:0] {C_IDLE, C_ARMED, C_CAPTURE, C_STOP, C_DRAIN} state_t;
  state_t state;

  logic        request, acked, started_ever;
  logic        end_known, abort;
  logic [15:0] end_entries;
  logic        end_overflow, end_loss;
  logic [2:0]  end_dropped;
  logic        st_done, st_overflow, st_loss;
  logic [12:0] dropped;

  // the ring bit applies to lane mode only
  assign ring = cfg_ring && !cfg_mode[0];

  // records across the two domains
  // the configuration goes to the link side with each request and the end
  // of the capture comes back, each through its own small fifo, so that no
  // register of one domain is read by the other
  logic        config_push, config_full, config_valid, config_empty, config_pop;
  logic [15:0] config_data;
  logic        end_push, end_full, end_empty, end_pop;
  logic [20:0] end_record, end_data;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(2)) u_config (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram), .wr_en(config_push), .wr_data({cfg_mode[0], cfg_group, cfg_burst}),
    .wr_full(config_full), .wr_level(),
    .rd_clk(clk_link), .rd_rst(rst_link), .rd_en(config_pop), .rd_data(config_data),
    .rd_empty(config_empty), .rd_level()
  );

  assign config_valid = !config_empty;

  async_fifo #(.WIDTH(21), .DEPTH_LOG2(2)) u_end (
    .wr_clk(clk_link), .wr_rst(rst_link), .wr_en(end_push), .wr_data(end_record),
    .wr_full(end_full), .wr_level(),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_en(end_pop), .rd_data(end_data),
    .rd_empty(end_empty), .rd_level()
  );

  // link side
  logic        request_link;
  logic        fifo_wr_en, fifo_wr_full;
  logic [79:0] fifo_wr_data;
  logic        link_active, link_started;

  sync_bits u_request_sync (.clk(clk_link), .rst(rst_link), .d(request), .q(request_link));

  log_packer u_packer (
    .clk_link, .rst_link,
    .link_word, .link_valid, .link_block_start, .link_data_block,
    .request(request_link), .config_valid, .config_data, .config_pop,
    .fifo_wr_en, .fifo_wr_data, .fifo_wr_full,
    .active(link_active), .started(link_started),
    .end_push, .end_data(end_record)
  );

  // burst buffer, also the lane mode crossing
  logic [79:0] fifo_rd_data;
  logic        fifo_rd_empty, fifo_pop;
  logic [10:0] fifo_rd_level, fifo_level;

  // the buffer's flush takes its own copy of the link reset, because the
  // logger's reset net spans the die while the flush registers sit beside the
  // block RAMs. the copy is released a cycle later, while the buffer still
  // reports full.
  logic buffer_reset;

  (* keep *)
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) buffer_reset <= 1'b1;
    else          buffer_reset <= 1'b0;
  end

  async_fifo #(.WIDTH(80), .DEPTH_LOG2(10)) u_buffer (
    .wr_clk(clk_link), .wr_rst(buffer_reset), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .wr_full(fifo_wr_full), .wr_level(),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_en(fifo_pop), .rd_data(fifo_rd_data),
    .rd_empty(fifo_rd_empty), .rd_level(fifo_rd_level)
  );

  // link state in the sdram domain
  logic active_seen, started_seen, link_down;

  sync_bits #(.WIDTH(2)) u_state_sync (.clk(clk_sdram), .rst(rst_sdram),
    .d({link_active, link_started}), .q({active_seen, started_seen}));

  // at most one configuration record is ever queued, so the fifo shows full
  // only while a reset flushes it, and so catches every link reset however
  // short
  assign link_down = config_full;

  // writer
  logic        writer_start, writer_start_gate, writer_full, writer_wrapped, writer_idle;
  logic [15:0] writer_popped;

  log_writer u_writer (
    .clk(clk_sdram), .rst(rst_sdram),
    .start(writer_start), .start_gate(writer_start_gate), .start_addr(cfg_start), .ring,
    .limit_rate(cfg_mode[0] && state != C_IDLE),
    .fifo_data(fifo_rd_data), .fifo_empty(fifo_rd_empty), .fifo_pop,
    .end_known, .end_entries, .abort,
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_done,
    .words(log_words), .popped(writer_popped), .wrapped(writer_wrapped), .full(writer_full),
    .idle(writer_idle)
  );

  // register access, decoded in a first cycle and answered in the second
  logic        access, write_control, write_burst, write_start, arm, stop;
  logic        arm_request, stop_request;
  logic        burst_zero, burst_over;
  logic [7:0]  access_addr;
  logic [23:0] access_data;
  logic [31:0] status_word;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      access        <= 1'b0;
      write_control <= 1'b0;
      arm_request   <= 1'b0;
      stop_request  <= 1'b0;
      write_burst   <= 1'b0;
      write_start   <= 1'b0;
      access_addr   <= '0;
      access_data   <= '0;
      burst_zero    <= 1'b0;
      burst_over    <= 1'b0;
    end else begin
      access        <= reg_req && reg_addr[15:8] == 8'h03;
      write_control <= reg_req && reg_write && reg_addr == 16'h0300;
      arm_request   <= reg_req && reg_write && reg_addr == 16'h0300 && reg_wdata[0] && !reg_wdata[3];
      stop_request  <= reg_req && reg_write && reg_addr == 16'h0300 && reg_wdata[1];
      write_burst   <= reg_req && reg_write && reg_addr == 16'h0304;
      write_start   <= reg_req && reg_write && reg_addr == 16'h0314;
      access_addr   <= reg_addr[7:0];
      access_data   <= reg_wdata[23:0];
      burst_zero    <= reg_wdata == '0;
      burst_over    <= reg_wdata > 32'(BURST_MAX);
    end
  end

  // arm and stop are decoded a cycle ahead, so they are one LUT from the
  // state. log_busy is registered because its loads are across the die and
  // would draw the state decode away from the control logic; a later dump
  // command follows the write's acknowledge, which leaves several cycles
  // after log_busy has followed the state
  assign arm  = arm_request && state == C_IDLE;
  assign stop = stop_request && state != C_IDLE;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) log_busy <= 1'b0;
    else           log_busy <= state != C_IDLE;
  end
  assign log_ring  = ring;
  assign log_start = cfg_start;

  // the writer clears its wrap flag a cycle after the arm, so the arm masks it
  assign status_word = {26'd0, st_loss, writer_wrapped && !writer_start, st_overflow, st_done,
                        started_ever && state != C_IDLE, !started_ever && state != C_IDLE};

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      cfg_mode  <= '0;
      cfg_group <= '0;
      cfg_ring  <= 1'b0;
      cfg_burst <= BURST_DEFAULT;
      cfg_start <= '0;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (state == C_IDLE) begin
        if (write_control) begin
          cfg_mode  <= access_data[3:2];
          cfg_group <= access_data[5:4];
          cfg_ring  <= access_data[6];
        end
        if (write_burst) begin
          if (burst_zero) cfg_burst <= 13'd1;
          else if (burst_over) cfg_burst <= BURST_MAX;
          else cfg_burst <= access_data[12:0];
        end
        if (write_start) cfg_start <= access_data[23:0];
      end

      reg_ack <= access;
      if (access) begin
        reg_err   <= 1'b0;
        reg_rdata <= '0;
        case (access_addr)
          8'h00: reg_rdata <= {25'd0, cfg_ring, cfg_group, cfg_mode, 2'b00};
          8'h04: reg_rdata <= {19'd0, cfg_burst};
          8'h08: reg_rdata <= status_word;
          8'h0C: reg_rdata <= {8'd0, log_words};
          8'h10: reg_rdata <= {19'd0, dropped};
          8'h14: reg_rdata <= {8'd0, cfg_start};
          default: reg_err <= 1'b1;
        endcase
      end
    end
  end

  // capture control
  // the write port shows ready only once SDRAM is initialized, and the
  // writer is idle whenever a capture is armed, so wr_ready then says that
  // the capture may start; it is registered first because it comes from
  // the controller across the die
  logic ready_seen;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) ready_seen <= 1'b0;
    else           ready_seen <= wr_ready;
  end

  // the writer's idle flag is taken a cycle late, which is safe because
  // once the end is known or the capture aborted the writer never leaves idle
  // again before the next arm
  logic idle_seen;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) idle_seen <= 1'b0;
    else           idle_seen <= writer_idle;
  end

  (* keep *)
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) writer_start_gate <= 1'b0;
    else           writer_start_gate <= arm;
  end

  assign config_push = state == C_ARMED && !request && !active_seen && !config_full && ready_seen;
  assign end_pop     = !end_empty && (state == C_CAPTURE || state == C_STOP);

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      state          <= C_IDLE;
      request        <= 1'b0;
      acked          <= 1'b0;
      started_ever   <= 1'b0;
      end_known      <= 1'b0;
      abort          <= 1'b0;
      end_entries    <= '0;
      end_overflow   <= 1'b0;
      end_loss       <= 1'b0;
      end_dropped    <= '0;
      st_done        <= 1'b0;
      st_overflow    <= 1'b0;
      st_loss        <= 1'b0;
      dropped        <= '0;
      wr_urgent      <= 1'b0;
      fifo_level     <= '0;
      writer_start   <= 1'b0;
    end else begin
      // writes go first through a burst and while the buffer is over half full
      writer_start <= arm;
      fifo_level   <= fifo_rd_level;
      wr_urgent    <= (cfg_mode[0] && started_ever && state != C_IDLE) || fifo_level > 11'(URGENT_LEVEL);

      if (request && active_seen) acked <= 1'b1;
      if (link_down) acked <= 1'b0;
      if (started_seen && acked && state != C_IDLE) started_ever <= 1'b1;

      if (end_pop) begin
        end_known    <= 1'b1;
        end_entries  <= end_data[20:5];
        end_overflow <= end_data[4];
        end_loss     <= end_data[3];
        end_dropped  <= end_data[2:0];
      end

      case (state)
        C_IDLE:
          if (arm) begin
            request      <= 1'b0;
            acked        <= 1'b0;
            started_ever <= 1'b0;
            end_known    <= 1'b0;
            abort        <= 1'b0;
            st_done      <= 1'b0;
            st_overflow  <= 1'b0;
            st_loss      <= 1'b0;
            dropped      <= '0;
            state        <= C_ARMED;
          end

        // a link reset flushes the configuration record, so the request is
        // withdrawn and made again with a new record once the link is back
        C_ARMED: begin
          if (config_push) request <= 1'b1;
          if (link_down) request <= 1'b0;
          if (stop) state <= C_STOP;
          else if (acked && started_seen) state <= C_CAPTURE;
        end

        C_CAPTURE:
          if (end_pop) begin
            request <= 1'b0;
            state   <= C_DRAIN;
          end else if (link_down || !active_seen) begin
            request <= 1'b0;
            abort   <= 1'b1;
            st_loss <= 1'b1;
            state   <= C_DRAIN;
          end else if (stop || writer_full) begin
            request <= 1'b0;
            state   <= C_STOP;
          end

        // a raised request is held until the link side has taken it, so that
        // the link side always answers with an end record
        C_STOP:
          if (end_pop) begin
            request <= 1'b0;
            state   <= C_DRAIN;
          end else if (link_down || (!request && !acked)) begin
            request <= 1'b0;
            abort   <= 1'b1;
            st_loss <= link_down && started_ever;
            state   <= C_DRAIN;
          end else if (acked) begin
            request <= 1'b0;
          end

        C_DRAIN: begin
          request <= 1'b0;
          if (link_down && !(end_known && writer_popped == end_entries)) begin
            abort   <= 1'b1;
            st_loss <= 1'b1;
          end
          if (idle_seen) begin
            st_done     <= 1'b1;
            st_overflow <= end_known && end_overflow;
            if (end_known && end_loss) st_loss <= 1'b1;
            dropped     <= cfg_mode[0] ? cfg_burst - writer_popped[12:0]
                                       : (end_known ? 13'(end_dropped) : 13'd0);
            state       <= C_IDLE;
          end
        end

        default: state <= C_IDLE;
      endcase
    end
  end

  logic unused;
  assign unused = end_full;

endmodule
