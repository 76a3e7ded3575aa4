module link_rx (
  input  logic         fe_clk_pad,
  input  logic [19:0]  fe_data_pad,
  input  logic         rst_por,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         link_soft_reset,
  output logic         clk_link,
  output logic         rst_link,

  output logic [79:0]  link_word,
  output logic         link_valid,
  output logic         link_block_start,
  output logic         link_data_block,

  output logic         core_valid,
  output logic [143:0] core_symbols,
  output logic         core_mtp_start,
  output logic         core_loss,

  output logic         aligned_core,
  output logic         lanes_locked_core,
  output logic         clock_running_core,
  output logic         link_in_reset_core,

  output logic         down_start,
  output logic [3:0]   down_cause,
  output logic [3:0]   down_group,
  output logic         lock_event,
  output logic [31:0]  realign_time,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata
);

  logic        eclk_stop, io_reset;

  // the hold is a core register that asserts the link reset and is read in
  // the core domain
  /* verilator lint_off SYNCASYNCNET */
  logic        link_hold;
  /* verilator lint_on SYNCASYNCNET */

  logic        delay_loadn, delay_direction;
  logic [19:0] delay_move;
  logic [79:0] pair_bits;

  link_io u_io (
    .fe_clk_pad      (fe_clk_pad),
    .fe_data_pad     (fe_data_pad),
    .eclk_stop       (eclk_stop),
    .io_reset        (io_reset),
    .clk_link        (clk_link),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .pair_bits       (pair_bits)
  );

  // link domain resets
  // the clock toggle is reset at power-on only, because the link reset waits
  // for it. The hold alone asserts the link reset, because the core reset
  // sets it and the power-on reset asserts the core reset.
  logic rst_link_por;

  // copies of the link reset for the receiver, each deframer and the logger,
  // released in the same cycle
  logic       link_reset;
  logic [3:0] lane_reset;

  reset_sync #(.COPIES(6)) u_link_reset (.clk(clk_link), .arst(link_hold),
    .rst({rst_link, link_reset, lane_reset}));
  reset_sync u_por_reset  (.clk(clk_link), .arst(rst_por),            .rst(rst_link_por));

  // clock toggle
  logic [2:0] toggle_count;
  logic       clock_toggle;

  always_ff @(posedge clk_link or posedge rst_link_por) begin
    if (rst_link_por) begin
      toggle_count <= '0;
      clock_toggle <= 1'b0;
    end else begin
      toggle_count <= toggle_count + 3'd1;
      if (toggle_count == 3'd7) clock_toggle <= ~clock_toggle;
    end
  end

  // retry mode, stable from before the link reset is asserted until the next
  // attempt ends, so its synchronizer is reset at power-on only
  logic retry_core, keep_eye_core, retry_seen, keep_eye_seen, retry_mode, keep_eye_mode;

  sync_bits #(.WIDTH(2)) u_mode_sync (
    .clk(clk_link), .rst(rst_link_por), .d({retry_core, keep_eye_core}), .q({retry_seen, keep_eye_seen})
  );

  // the synchronizer is drawn towards its source in the core domain, so the
  // mode is registered again beside the training logic; the extra cycle
  // falls inside the link reset that follows every mode change
  always_ff @(posedge clk_link or posedge rst_link_por) begin
    if (rst_link_por) begin
      retry_mode    <= 1'b0;
      keep_eye_mode <= 1'b0;
    end else begin
      retry_mode    <= retry_seen;
      keep_eye_mode <= keep_eye_seen;
    end
  end

  // training and alignment
  logic [79:0]  train_word;
  logic [5:0]   word_index;
  logic         aligned, train_failed, eye_found;
  logic [2:0]   train_progress;
  logic         result_write;
  logic [4:0]   result_pair;
  logic [20:0]  result_data;

  link_train u_train (
    .clk             (clk_link),
    .rst             (link_reset),
    .rst_por         (rst_link_por),
    .pair_bits       (pair_bits),
    .retry           (retry_mode),
    .keep_eye        (keep_eye_mode),
    .eye_found       (eye_found),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .word            (train_word),
    .word_index      (word_index),
    .aligned         (aligned),
    .failed          (train_failed),
    .progress        (train_progress),
    .result_write    (result_write),
    .result_pair     (result_pair),
    .result_data     (result_data)
  );

  // deframers and lane FIFOs
  logic [3:0]   block_valid, header_error, realign;
  logic [155:0] lane_data;
  logic [3:0]   lane_empty, lane_read;
  logic [39:0]  lane_level;

  for (genvar g = 0; g < 4; g++) begin : g_lane
    logic        fifo_write, fifo_full, overflow;
    logic [38:0] fifo_data;

    link_deframer u_deframer (
      .clk          (clk_link),
      .rst          (lane_reset[g]),
      .active       (aligned),
      .word         (train_word[20*g +: 20]),
      .word_index   (word_index),
      .drop         (overflow),
      .block_valid  (block_valid[g]),
      .header_error (header_error[g]),
      .realign      (realign[g]),
      .fifo_write   (fifo_write),
      .fifo_data    (fifo_data)
    );

    // a word refused by a full FIFO is replaced by a loss marker as soon as
    // there is room, and the deframer waits for the next header
    always_ff @(posedge clk_link or posedge link_reset) begin
      if (link_reset)    overflow <= 1'b0;
      else if (overflow) overflow <= fifo_full;
      else               overflow <= fifo_write && fifo_full;
    end

    async_fifo #(
      .WIDTH      (39),
      .DEPTH_LOG2 (9)
    ) u_fifo (
      .wr_clk   (clk_link),
      .wr_rst   (link_reset),
      .wr_en    (fifo_write || overflow),
      .wr_data  (overflow ? {1'b1, 38'd0} : fifo_data),
      .wr_full  (fifo_full),
      .wr_level (),
      .rd_clk   (clk_core),
      .rd_rst   (rst_core),
      .rd_en    (lane_read[g]),
      .rd_data  (lane_data[39*g +: 39]),
      .rd_empty (lane_empty[g]),
      .rd_level (lane_level[10*g +: 10])
    );
  end

  // raw link words
  logic [79:0] word_1, word_2;
  logic [5:0]  index_1, index_2;
  logic        aligned_1, aligned_2;

  always_ff @(posedge clk_link) begin
    word_1    <= train_word;
    word_2    <= word_1;
    index_1   <= word_index;
    index_2   <= index_1;
    link_word <= word_2;
  end

  always_ff @(posedge clk_link or posedge link_reset) begin
    if (link_reset) begin
      aligned_1        <= 1'b0;
      aligned_2        <= 1'b0;
      link_valid       <= 1'b0;
      link_block_start <= 1'b0;
      link_data_block  <= 1'b0;
    end else begin
      aligned_1        <= aligned;
      aligned_2        <= aligned_1;
      link_valid       <= aligned_2;
      link_block_start <= aligned_2 && index_2 == 6'd0;
      link_data_block  <= aligned_2 && block_valid == 4'hF;
    end
  end

  // restart requests
  // a retry after a failed step is kept apart from a realignment, because only
  // a realignment restarts the alignment time
  logic retry_link;

  always_ff @(posedge clk_link or posedge link_reset) begin
    if (link_reset)        retry_link <= 1'b0;
    else if (train_failed) retry_link <= 1'b1;
  end

  // link to core crossings
  // each deframer's realign flag crosses on its own and stays set until the
  // link reset, so any group seen set is one that asked for the realignment
  logic        toggle_core, retry_request_core, eye_found_core, result_empty;
  logic [3:0]  realign_core;
  logic [2:0]  progress_core;
  logic [3:0]  header_error_core;
  logic [25:0] result_record;

  sync_bits u_toggle_sync  (.clk(clk_core), .rst(rst_core), .d(clock_toggle), .q(toggle_core));
  sync_bits u_retry_sync   (.clk(clk_core), .rst(rst_core), .d(retry_link),   .q(retry_request_core));
  sync_bits u_eye_sync     (.clk(clk_core), .rst(rst_core), .d(eye_found),    .q(eye_found_core));

  sync_bits #(.WIDTH(4)) u_realign_sync (.clk(clk_core), .rst(rst_core), .d(realign), .q(realign_core));

  // training progress is Gray coded, so every sample is the old or the new step
  sync_bits #(.WIDTH(3)) u_progress_sync (
    .clk(clk_core), .rst(rst_core), .d(train_progress), .q(progress_core)
  );

  for (genvar g = 0; g < 4; g++) begin : g_header_error
    pulse_sync u_sync (
      .src_clk   (clk_link),
      .src_rst   (1'b0),
      .src_pulse (header_error[g]),
      .dst_clk   (clk_core),
      .dst_rst   (rst_core),
      .dst_pulse (header_error_core[g])
    );
  end

  // pair results as (pair, result) records
  async_fifo #(
    .WIDTH      (26),
    .DEPTH_LOG2 (5)
  ) u_result_fifo (
    .wr_clk   (clk_link),
    .wr_rst   (link_reset),
    .wr_en    (result_write),
    .wr_data  ({result_pair, result_data}),
    .wr_full  (),
    .wr_level (),
    .rd_clk   (clk_core),
    .rd_rst   (rst_core),
    .rd_en    (1'b1),
    .rd_data  (result_record),
    .rd_empty (result_empty),
    .rd_level ()
  );

  // clock watcher and restart
  logic        lanes_locked, lane_mismatch, clock_running, restarting;
  logic        restart_down, alignment_done;
  logic [2:0]  restart_cause;
  logic [31:0] alignment_time;

  link_sequencer u_sequencer (
    .clk             (clk_core),
    .rst             (rst_core),
    .clock_toggle    (toggle_core),
    .realign_request (realign_core != 4'd0),
    .retry_request   (retry_request_core),
    .lane_mismatch   (lane_mismatch),
    .soft_reset      (link_soft_reset),
    .lanes_locked    (lanes_locked),
    .eye_found       (eye_found_core),
    .link_hold       (link_hold),
    .eclk_stop       (eclk_stop),
    .io_reset        (io_reset),
    .clock_running   (clock_running),
    .restarting      (restarting),
    .retry           (retry_core),
    .keep_eye        (keep_eye_core),
    .down_start      (restart_down),
    .down_cause      (restart_cause),
    .alignment_done  (alignment_done),
    .alignment_time  (alignment_time)
  );

  // lane deskew
  logic [2:0] markers;
  logic       marker_loss;
  logic [1:0] marker_lane;

  link_lane_lock u_lock (
    .clk            (clk_core),
    .rst            (rst_core),
    .hold           (link_hold),
    .fifo_data      (lane_data),
    .fifo_empty     (lane_empty),
    .fifo_level     (lane_level),
    .fifo_read      (lane_read),
    .core_valid     (core_valid),
    .core_symbols   (core_symbols),
    .core_mtp_start (core_mtp_start),
    .core_loss      (core_loss),
    .marker_loss    (marker_loss),
    .marker_lane    (marker_lane),
    .locked         (lanes_locked),
    .markers        (markers),
    .mismatch       (lane_mismatch)
  );

  // core status
  logic [3:0] train_state, receiver_state, state_seen;
  logic       link_loss, alignment;

  always_comb begin
    case (progress_core)
      3'b001:  train_state = 4'd3;
      3'b011:  train_state = 4'd4;
      3'b010:  train_state = 4'd5;
      3'b110:  train_state = 4'd6;
      default: train_state = 4'd2;
    endcase

    // the lane lock falls with the mismatch pulse, a cycle before the
    // restart, so the pulse itself takes the state to 1
    if (!clock_running)                  receiver_state = 4'd0;
    else if (restarting || lane_mismatch) receiver_state = 4'd1;
    else if (lanes_locked)               receiver_state = 4'd7;
    else                                 receiver_state = train_state;
  end

  // a link loss is every step down from 6 or 7, and 7 to 6
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state_seen         <= '0;
      link_loss          <= 1'b0;
      alignment          <= 1'b0;
      aligned_core       <= 1'b0;
      link_in_reset_core <= 1'b1;
    end else begin
      state_seen         <= receiver_state;
      link_loss          <= (state_seen == 4'd7 && receiver_state != 4'd7)
                         || (state_seen == 4'd6 && receiver_state < 4'd6);
      alignment          <= state_seen < 4'd6 && receiver_state >= 4'd6;
      aligned_core       <= receiver_state >= 4'd6;
      link_in_reset_core <= link_hold;
    end
  end

  assign lanes_locked_core  = lanes_locked;
  assign clock_running_core = clock_running;

  // link-down and lock events
  // the header error group is registered from the sample that raised the
  // request, so it arrives together with the sequencer's registered event.
  // Causes that meet in one cycle give one event with the lowest code.
  logic       after_reset, locked_seen;
  logic [1:0] realign_group;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      after_reset   <= 1'b1;
      locked_seen   <= 1'b0;
      realign_group <= '0;
      down_start    <= 1'b0;
      down_cause    <= '0;
      down_group    <= '0;
      lock_event    <= 1'b0;
    end else begin
      after_reset   <= 1'b0;
      locked_seen   <= lanes_locked;
      lock_event    <= lanes_locked && !locked_seen;
      realign_group <= realign_core[0] ? 2'd0 : (realign_core[1] ? 2'd1 : (realign_core[2] ? 2'd2 : 2'd3));
      down_start    <= after_reset || restart_down || marker_loss;
      if (after_reset) begin
        down_cause <= 4'd5;
        down_group <= '0;
      end else if (restart_down && restart_cause < 3'd3) begin
        down_cause <= {1'b0, restart_cause};
        down_group <= (restart_cause == 3'd2) ? {2'd0, realign_group} : 4'd0;
      end else if (marker_loss) begin
        down_cause <= 4'd3;
        down_group <= {2'd0, marker_lane};
      end else begin
        down_cause <= {1'b0, restart_cause};
        down_group <= '0;
      end
    end
  end

  assign realign_time = alignment_time;

  link_regs u_regs (
    .clk            (clk_core),
    .rst            (rst_core),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .aligned        (aligned_core),
    .state          (state_seen),
    .link_loss      (link_loss),
    .alignment      (alignment),
    .alignment_done (alignment_done),
    .alignment_time (alignment_time),
    .lane_mismatch  (lane_mismatch),
    .header_error   (header_error_core),
    .markers        (markers),
    .result_write   (!result_empty),
    .result_pair    (result_record[25:21]),
    .result_data    (result_record[20:0])
  );

endmodule
