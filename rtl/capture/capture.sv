module capture (
  input  logic          clk_core,
  input  logic          rst_core,

  // stream units
  input  logic [15:0]   cap_valid,
  input  logic [79:0]   cap_count,
  input  logic [2303:0] cap_symbols,
  input  logic [15:0]   frame_start,
  input  logic [15:0]   ev_crc,
  input  logic          act_switch,
  input  logic          link_down_start,

  // register slice, page 0x07
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic          reg_err,
  output logic [31:0]   reg_rdata,

  // event ports 8 (triggered) and 9 (records dropped)
  output logic [1:0]    event_valid,
  output logic [15:0]   event_code,
  output logic [47:0]   event_data,

  input  logic          clk_sdram,
  input  logic          rst_sdram,

  // sdram write port
  output logic          wr_valid,
  input  logic          wr_ready,
  output logic [23:0]   wr_addr,
  output logic [31:0]   wr_data,
  output logic          wr_urgent,
  input  logic          wr_done,

  // dump rule
  output logic          cap_busy,
  output logic          cap_ring,
  output logic [23:0]   cap_start,
  output logic [23:0]   cap_words,

  // the raw logger, whose arm is masked while a capture runs
  input  logic          log_busy,
  input  logic [15:0]   log_reg_addr,
  input  logic [31:0]   log_reg_wdata,
  output logic [31:0]   log_reg_wdata_masked
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;
  localparam logic [1:0] KIND_FINISH = 2'd3;

  localparam logic [24:0] RECORD  = 25'd73;

  // settings
  logic [15:0] cfg_select, cfg_set;
  logic [3:0]  cfg_source, cfg_unit;
  logic [31:0] cfg_post;
  logic [23:0] cfg_start, cfg_end;
  logic        cfg_ring;

  typedef enum logic [2:0] {S_IDLE, S_ARM_START, S_ARM_END, S_RUN, S_DRAIN, S_FLUSH, S_FINISH, S_CLEAN} state_t;
  state_t state;

  logic        armed, taking, triggered, done, wrapped, dropped_any, force_pending;
  logic        room_q, discard;
  logic [24:0] remaining, ring_less, ring_size;
  logic [23:0] ring_pointer, wrap_step;
  logic [31:0] post_left;
  logic [23:0] trigger_pointer, write_pointer;
  logic [31:0] records, dropped;
  logic [2:0]  settle;
  logic        running, running_late;

  // other domains
  logic log_busy_seen, sdram_down;

  // the sdram reset is read as a level like any other, and reads as down
  // while the core reset holds its synchronizer
  sync_bits u_log_sync (.clk(clk_core), .rst(rst_core), .d(log_busy), .q(log_busy_seen));
  sync_bits #(.RESET_VALUE(1'b1)) u_sdram_down (.clk(clk_core), .rst(rst_core), .d(rst_sdram), .q(sdram_down));

  // ports, one for each stream engine
  // unit n is stream n / 4 of engine n mod 4, and an engine drives the same
  // count and symbols to its four units, so the copy of unit e is taken
  logic [15:0]  port_enable, port_pop, port_ready, port_ready_two;
  logic [3:0]   port_idle;
  logic [575:0] port_row;
  logic         unused;

  for (genvar e = 0; e < 4; e++) begin : g_port
    logic [3:0] enable_e, valid_e, pop_e, ready_e, ready_two_e;

    for (genvar i = 0; i < 4; i++) begin : g_stream
      assign enable_e[i]             = port_enable[e + 4*i];
      assign valid_e[i]              = cap_valid[e + 4*i];
      assign pop_e[i]                = port_pop[e + 4*i];
      assign port_ready[e + 4*i]     = ready_e[i];
      assign port_ready_two[e + 4*i] = ready_two_e[i];
    end

    capture_port u_port (
      .clk_core, .rst_core,
      .enable(enable_e), .cap_valid(valid_e), .cap_count(cap_count[5*e +: 5]),
      .cap_symbols(cap_symbols[144*e +: 144]),
      .pop(pop_e), .ready(ready_e), .ready_two(ready_two_e), .idle(port_idle[e]),
      .row(port_row[144*e +: 144])
    );
  end

  assign unused = ^{cap_count[79:20], cap_symbols[2303:576]};

  // packer
  logic        pack_clear, pack_flush, pack_flushed, pack_empty;
  logic [3:0]  stage_even_enable, stage_odd_enable;
  logic [9:0]  stage_even_addr, stage_odd_addr;
  logic [35:0] stage_write_data;
  logic        queue_push, record_written, ring_full;
  logic [32:0] queue_record;
  logic        free_valid;
  logic [4:0]  free_buffer;
  logic [24:0] dropped_add;
  logic        drop_event;
  logic [3:0]  drop_unit;
  logic [15:0] drop_sequence;
  logic        desc_full;

  capture_pack u_pack (
    .clk_core, .rst_core,
    .clear_in(pack_clear), .flush(pack_flush), .flushed(pack_flushed), .empty(pack_empty),
    .port_ready, .port_ready_two, .port_pop, .port_row,
    .stage_even_enable, .stage_even_addr, .stage_odd_enable, .stage_odd_addr,
    .stage_data(stage_write_data),
    .room(room_q), .queue_full(desc_full), .queue_push, .queue_record,
    .free_valid, .free_buffer,
    .record_written, .full(ring_full), .dropped_add, .drop_event, .drop_unit, .drop_sequence
  );

  // descriptors toward the sdram side
  logic        desc_push, desc_empty, desc_pop;
  logic [34:0] desc_write, desc_read;
  logic [4:0]  desc_level;
  logic        control_push;
  logic [34:0] control_desc;

  assign desc_push  = queue_push || control_push;
  assign desc_write = queue_push ? {KIND_RECORD, queue_record} : control_desc;

  async_fifo #(.WIDTH(35), .DEPTH_LOG2(4)) u_desc (
    .wr_clk(clk_core), .wr_rst(rst_core), .wr_en(desc_push), .wr_data(desc_write),
    .wr_full(desc_full), .wr_level(),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_en(desc_pop), .rd_data(desc_read),
    .rd_empty(desc_empty), .rd_level(desc_level)
  );

  // buffers coming back
  logic       free_full, free_push, free_empty;
  logic [4:0] free_write, free_read;
  logic       end_written;

  async_fifo #(.WIDTH(5), .DEPTH_LOG2(4)) u_free (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram), .wr_en(free_push), .wr_data(free_write),
    .wr_full(free_full), .wr_level(),
    .rd_clk(clk_core), .rd_rst(rst_core), .rd_en(!free_empty), .rd_data(free_read),
    .rd_empty(free_empty), .rd_level()
  );

  assign free_valid  = !free_empty && free_read != 5'd31;
  assign free_buffer = free_read;
  assign end_written = !free_empty && free_read == 5'd31;

  // sdram side, also held in reset by a core reset so that it never reads a
  // buffer that the core side may fill again. The controller reads the
  // writer's port and is reset only with the sdram domain, so the core reset
  // reaches the writer through a synchronizer and a register, on an edge.
  logic        writer_rst, core_down;
  logic [23:0] pointer_hold;

  sync_bits #(.RESET_VALUE(1'b1)) u_core_down (.clk(clk_sdram), .rst(rst_sdram), .d(rst_core), .q(core_down));

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) writer_rst <= 1'b1;
    else           writer_rst <= core_down;
  end

  logic        pointer_toggle, pointer_toggle_seen, pointer_ack;

  capture_writer u_writer (
    .clk_sdram, .rst_sdram(writer_rst),
    .desc_empty, .desc_data(desc_read), .desc_level, .desc_pop,
    .clk_core, .stage_even_enable, .stage_even_addr, .stage_odd_enable, .stage_odd_addr,
    .stage_data(stage_write_data),
    .free_full, .free_push, .free_data(free_write),
    .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_urgent, .wr_done,
    .core_running(running_late), .core_ring(cfg_ring),
    .busy(cap_busy), .ring(cap_ring), .start(cap_start), .words(cap_words),
    .pointer_hold, .pointer_toggle, .pointer_ack
  );

  // the logger arm is cleared from its control write while a capture runs
  assign log_reg_wdata_masked = {log_reg_wdata[31:1],
                                 log_reg_wdata[0] && !(cap_busy && log_reg_addr == 16'h0300)};

  // the running flag toward the sdram side rises a cycle after the arm, once
  // the ring bit of the same write is in place
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) running_late <= 1'b0;
    else          running_late <= running;
  end

  // write pointer, handed over with a toggle and held until acknowledged
  sync_bits u_pointer_sync (.clk(clk_core), .rst(rst_core), .d(pointer_toggle), .q(pointer_toggle_seen));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      pointer_ack   <= 1'b0;
      write_pointer <= '0;
    end else if (pointer_toggle_seen != pointer_ack) begin
      pointer_ack   <= pointer_toggle_seen;
      write_pointer <= pointer_hold;
    end
  end

  // triggers
  // the set is applied as the strobes are registered. It changes only while
  // idle and S_RUN comes two cycles after an arm, so it is in place by then.
  logic [15:0] fs_q, crc_q, crc_set, trigger_units;
  logic        act_q, down_q, source_hit;
  (* keep *) logic set_hit;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      fs_q    <= '0;
      crc_q   <= '0;
      crc_set <= '0;
      act_q   <= 1'b0;
      down_q  <= 1'b0;
    end else begin
      fs_q    <= frame_start;
      crc_q   <= ev_crc;
      crc_set <= ev_crc & cfg_set;
      act_q   <= act_switch;
      down_q  <= link_down_start;
    end
  end

  assign set_hit = crc_set != '0;

  always_comb begin
    case (cfg_source)
      4'd1:    source_hit = fs_q[cfg_unit];
      4'd2:    source_hit = crc_q[cfg_unit];
      4'd3:    source_hit = down_q;
      4'd4:    source_hit = act_q;
      4'd5:    source_hit = set_hit;
      default: source_hit = 1'b0;
    endcase
  end

  // register access, decoded in a first cycle and answered in the second
  logic        access, write_control, write_select, write_trigger, write_set, write_post, write_start, write_end;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic        arm, stop, force_trigger;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      access        <= 1'b0;
      write_control <= 1'b0;
      write_select  <= 1'b0;
      write_trigger <= 1'b0;
      write_set     <= 1'b0;
      write_post    <= 1'b0;
      write_start   <= 1'b0;
      write_end     <= 1'b0;
      access_addr   <= '0;
      access_data   <= '0;
    end else begin
      access        <= reg_req && reg_addr[15:8] == 8'h07;
      write_control <= reg_req && reg_write && reg_addr == 16'h0700;
      write_select  <= reg_req && reg_write && reg_addr == 16'h0704;
      write_trigger <= reg_req && reg_write && reg_addr == 16'h0708;
      write_set     <= reg_req && reg_write && reg_addr == 16'h072C;
      write_post    <= reg_req && reg_write && reg_addr == 16'h070C;
      write_start   <= reg_req && reg_write && reg_addr == 16'h0710;
      write_end     <= reg_req && reg_write && reg_addr == 16'h0714;
      access_addr   <= reg_addr[7:0];
      access_data   <= reg_wdata;
    end
  end

  assign running       = state != S_IDLE;
  assign arm           = write_control && access_data[0] && state == S_IDLE && !log_busy_seen && !sdram_down;
  assign stop          = write_control && access_data[1] && state == S_RUN;
  assign force_trigger = write_control && access_data[2];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      cfg_select <= '0;
      cfg_set    <= '0;
      cfg_source <= '0;
      cfg_unit   <= '0;
      cfg_post   <= '0;
      cfg_start  <= '0;
      cfg_end    <= '0;
      cfg_ring   <= 1'b0;
      reg_ack    <= 1'b0;
      reg_err    <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      if (state == S_IDLE) begin
        if (write_control) cfg_ring <= access_data[3];
        if (write_select)  cfg_select <= access_data[15:0];
        if (write_trigger) begin
          cfg_source <= access_data[3:0];
          cfg_unit   <= access_data[11:8];
        end
        if (write_set)   cfg_set <= access_data[15:0];
        if (write_post)  cfg_post <= access_data;
        if (write_start) cfg_start <= access_data[23:0];
        if (write_end)   cfg_end <= access_data[23:0];
      end

      reg_ack <= access;
      if (access) begin
        reg_err   <= 1'b0;
        reg_rdata <= '0;
        case (access_addr)
          8'h00: reg_rdata <= {28'd0, cfg_ring, 3'd0};
          8'h04: reg_rdata <= {16'd0, cfg_select};
          8'h08: reg_rdata <= {20'd0, cfg_unit, 4'd0, cfg_source};
          8'h0C: reg_rdata <= cfg_post;
          8'h10: reg_rdata <= {8'd0, cfg_start};
          8'h14: reg_rdata <= {8'd0, cfg_end};
          8'h18: reg_rdata <= {26'd0, dropped_any, wrapped, done, triggered,
                               running && !(armed && !cfg_ring), armed};
          8'h1C: reg_rdata <= {8'd0, write_pointer};
          8'h20: reg_rdata <= {8'd0, trigger_pointer};
          8'h24: reg_rdata <= records;
          8'h28: reg_rdata <= dropped;
          8'h2C: reg_rdata <= {16'd0, cfg_set};
          8'h30: reg_rdata <= {16'd0, trigger_units};
          default: reg_err <= 1'b1;
        endcase
      end
    end
  end

  // ring bookkeeping
  // records are 73 words and are placed in the order they finish, so the
  // sdram side follows the same pointer; the pointer and the words left
  // before the wrap are both kept so that no step needs more than one adder
  logic fire, end_now, wrap_now, pointer_due, remaining_low, post_last, at_wrap;

  assign ring_size     = {cfg_end == cfg_start, cfg_end - cfg_start};
  assign remaining_low = remaining[24:7] == '0;
  assign wrap_now      = record_written && at_wrap;
  assign fire          = state == S_RUN && armed && (force_trigger || force_pending || source_hit);

  // the words still due after the trigger count down a record at a time
  assign post_last = post_left[31:7] == '0 && post_left[6:0] <= RECORD[6:0];

  always_comb begin
    end_now = 1'b0;
    if (state == S_RUN) begin
      if (stop) end_now = 1'b1;
      if (fire && cfg_ring && cfg_post == '0) end_now = 1'b1;
      if (triggered && cfg_ring && record_written && post_last) end_now = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state           <= S_IDLE;
      armed           <= 1'b0;
      taking          <= 1'b0;
      triggered       <= 1'b0;
      done            <= 1'b0;
      wrapped         <= 1'b0;
      dropped_any     <= 1'b0;
      force_pending   <= 1'b0;
      remaining       <= '0;
      ring_less       <= '0;
      ring_pointer    <= '0;
      wrap_step       <= '0;
      pointer_due     <= 1'b0;
      room_q          <= 1'b0;
      at_wrap         <= 1'b0;
      discard         <= 1'b0;
      post_left       <= '0;
      trigger_pointer <= '0;
      trigger_units   <= '0;
      records         <= '0;
      dropped         <= '0;
      settle          <= '0;
      port_enable     <= '0;
      pack_clear      <= 1'b0;
      pack_flush      <= 1'b0;
      control_push    <= 1'b0;
      control_desc    <= '0;
      event_valid     <= '0;
      event_data      <= '0;
    end else begin
      control_push <= 1'b0;
      pack_clear   <= 1'b0;
      event_valid  <= {drop_event, pointer_due};
      event_data   <= {4'd0, drop_unit, drop_sequence, ring_pointer};

      // the packer keeps finished records three cycles apart, so the room
      // and wrap flags a cycle late are never stale when read
      if (wrap_now) begin
        ring_pointer <= ring_pointer + wrap_step;
        remaining    <= remaining + ring_less;
        wrapped      <= 1'b1;
      end else if (record_written) begin
        ring_pointer <= ring_pointer + 24'(RECORD);
        remaining    <= remaining - RECORD;
      end
      room_q  <= cfg_ring || !remaining_low || remaining[6:0] >= RECORD[6:0];
      at_wrap <= cfg_ring && remaining_low && remaining[6:0] <= RECORD[6:0];
      if (record_written && triggered) post_left <= post_left - 32'(RECORD);

      // the trigger pointer is taken a cycle late, once a record finished in
      // the trigger cycle is counted in the pointer
      pointer_due <= fire;
      if (pointer_due) trigger_pointer <= ring_pointer;
      if (record_written) records <= records + 32'd1;
      dropped <= dropped + 32'(dropped_add);
      if (drop_event) dropped_any <= 1'b1;

      port_enable <= taking ? cfg_select : '0;

      case (state)
        S_IDLE:
          if (arm) begin
            armed           <= 1'b1;
            taking          <= access_data[3];
            triggered       <= 1'b0;
            done            <= 1'b0;
            wrapped         <= 1'b0;
            dropped_any     <= 1'b0;
            force_pending   <= access_data[2];
            discard         <= 1'b0;
            ring_pointer    <= cfg_start;
            trigger_pointer <= '0;
            trigger_units   <= '0;
            records         <= '0;
            dropped         <= '0;
            remaining       <= ring_size;
            ring_less       <= ring_size - RECORD;
            wrap_step       <= 24'(RECORD) - ring_size[23:0];
            room_q          <= 1'b1;
            pack_clear      <= 1'b1;
            state           <= S_ARM_START;
          end

        S_ARM_START:
          if (!desc_full) begin
            control_push <= 1'b1;
            control_desc <= {KIND_START, 9'd0, cfg_start};
            state        <= S_ARM_END;
          end

        S_ARM_END:
          if (!desc_full) begin
            control_push <= 1'b1;
            control_desc <= {KIND_END, 9'd0, cfg_end};
            state        <= S_RUN;
          end

        S_RUN: begin
          if (fire) begin
            force_pending   <= 1'b0;
            armed           <= 1'b0;
            triggered       <= 1'b1;
            post_left       <= cfg_post;
            if (cfg_source == 4'd5) trigger_units <= crc_set;
            if (!cfg_ring) taking <= 1'b1;
          end
          if (end_now || ring_full) begin
            armed   <= 1'b0;
            taking  <= 1'b0;
            settle  <= '0;
            discard <= ring_full;
            state   <= S_DRAIN;
          end
        end

        // ports see the enable fall two cycles later; after a full ring what
        // is left in the ports and the open records is thrown away uncounted
        S_DRAIN: begin
          if (ring_full) discard <= 1'b1;
          pack_clear <= discard || ring_full;
          if (settle != 3'd4) settle <= settle + 3'd1;
          else if (&port_idle && pack_empty && !discard && !ring_full) begin
            pack_flush <= 1'b1;
            state      <= S_FLUSH;
          end else if (&port_idle && pack_empty && discard && pack_clear) begin
            state <= S_FLUSH;
          end
        end

        // the last record of the flush may still be on its way into the
        // descriptor fifo, which has no room for two entries in a cycle
        S_FLUSH:
          if ((pack_flushed || discard) && !queue_push && !desc_full) begin
            pack_flush   <= 1'b0;
            control_push <= 1'b1;
            control_desc <= {KIND_FINISH, 33'd0};
            state        <= S_FINISH;
          end

        S_FINISH:
          if (end_written) begin
            done  <= 1'b1;
            state <= S_IDLE;
          end

        // after an sdram reset the rows left in the ports are thrown away
        S_CLEAN: begin
          pack_clear <= 1'b1;
          if (settle != 3'd4) settle <= settle + 3'd1;
          else if (&port_idle && pack_empty) begin
            done  <= 1'b1;
            state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase

      // an sdram reset ends the capture at once
      if (sdram_down && state != S_IDLE && state != S_CLEAN) begin
        armed      <= 1'b0;
        taking     <= 1'b0;
        pack_flush <= 1'b0;
        pack_clear <= 1'b1;
        settle     <= '0;
        state      <= S_CLEAN;
      end
    end
  end

  assign event_code = {8'h31, 8'h30};

endmodule
