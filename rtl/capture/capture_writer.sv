module capture_writer (
  input  logic        clk_sdram,
  input  logic        rst_sdram,

  // records and ring settings from the core side
  input  logic        desc_empty,
  input  logic [34:0] desc_data,
  input  logic [4:0]  desc_level,
  output logic        desc_pop,

  // staging, written by the packer in the core domain
  input  logic        clk_core,
  input  logic [3:0]  stage_even_enable,
  input  logic [9:0]  stage_even_addr,
  input  logic [3:0]  stage_odd_enable,
  input  logic [9:0]  stage_odd_addr,
  input  logic [35:0] stage_data,

  // buffers back to the core side, 31 once the end is written
  input  logic        free_full,
  output logic        free_push,
  output logic [4:0]  free_data,

  // sdram write port
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [23:0] wr_addr,
  output logic [31:0] wr_data,
  output logic        wr_urgent,
  input  logic        wr_done,

  // dump rule
  input  logic        core_running,
  input  logic        core_ring,
  output logic        busy,
  output logic        ring,
  output logic [23:0] start,
  output logic [23:0] words,

  // write pointer toward the core side
  output logic [23:0] pointer_hold,
  output logic        pointer_toggle,
  input  logic        pointer_ack
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;
  localparam logic [1:0] KIND_FINISH = 2'd3;
  localparam int URGENT_RECORDS = 4;

  typedef enum logic [1:0] {W_IDLE, W_RECORD, W_FINISH} state_t;
  state_t state;

  logic        running_seen, ack_seen;
  logic [23:0] pointer, ring_left, ring_last, done_pointer, done_left, end_addr;
  logic        end_due, end_flags_due, ring_end, done_end, last_zero;
  logic [4:0]  buffer;
  logic [7:0]  last;
  logic [6:0]  entry;
  logic [2:0]  entry_q, entry_qq;
  logic [6:0]  words_left;
  logic        words_some, held_some;
  logic        header_due;
  logic [31:0] header;
  logic        reading, arriving, read_issue;
  logic [2:0]  held, queued;
  logic [1:0]  queue_write, queue_read;
  logic [63:0] queue [4];
  logic [63:0] queue_head, shifted;
  logic [35:0] read_q;
  logic [3:0]  keep, keep_q;
  logic        produce_header, produce_data, use_entry, desc_take;
  // kept, so that synthesis builds them from registers alone and does not
  // fold the write queue's push and enable logic into them: on seed 3 of
  // 2de31e3 the port count's next value ran through such shared LUTs placed
  // 30 columns away among the queue's data registers
  (* keep *) logic produce;
  (* keep *) logic handshake;
  logic [31:0] gear, word;

  // port queue of two words, each with its address
  logic [1:0]  out_count, out_count_next;
  logic        out_full, write_slot, read_slot;
  logic [31:0] even_word, odd_word;
  logic [23:0] even_addr, odd_addr;
  logic [3:0]  phase;
  logic        phase_last;
  logic [2:0]  in_flight;

  // the ring bit is set a core cycle before running rises and held until
  // it falls, so it is never seen late
  sync_bits #(.WIDTH(2)) u_running_sync (.clk(clk_sdram), .rst(rst_sdram),
    .d({core_ring, core_running}), .q({ring, running_seen}));
  sync_bits u_ack_sync (.clk(clk_sdram), .rst(rst_sdram), .d(pointer_ack), .q(ack_seen));

  // The descriptor FIFO's head is popped in the cycle after it is taken,
  // from a register, so the FIFO's read side shares no logic with the
  // writer's state and port queue (the clk_sdram miss of seed 3 of 2de31e3
  // ran through a LUT fed by the pop decode). The head and the empty flag
  // follow the pop a cycle later, so no descriptor is taken while a pop is
  // pending. A record is not taken in the cycle after an END, while the ring
  // length is still being formed.
  logic desc_pending;

  assign desc_take  = state == W_IDLE && !desc_empty && !end_due && !desc_pending;
  assign desc_pop   = desc_pending;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) desc_pending <= 1'b0;
    else           desc_pending <= desc_take;
  end

  // the block ram output passes a fabric register before any logic, so with
  // two reads on their way the queue holds four entries, and the issue looks
  // at registers only
  assign read_issue = state == W_RECORD && !entry[6] && !queued[2];
  assign handshake  = wr_valid && wr_ready;

  // staging in two banks of even and odd entries
  // a buffer is read only after its record crosses the descriptor fifo,
  // and written again only after it has come back through the free fifo
  (* no_rw_check *) logic [35:0] staging_even [1024];
  (* no_rw_check *) logic [35:0] staging_odd [1024];
  logic [9:0]  stage_addr;
  logic [35:0] even_data, odd_data, even_held, odd_held;
  logic        odd_q, odd_qq;

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (stage_even_enable[k]) staging_even[stage_even_addr][9*k +: 9] <= stage_data[9*k +: 9];
      if (stage_odd_enable[k]) staging_odd[stage_odd_addr][9*k +: 9] <= stage_data[9*k +: 9];
    end
  end

  assign stage_addr = {buffer, entry[5:1]};

  always_ff @(posedge clk_sdram) begin
    even_data <= staging_even[stage_addr];
    odd_data  <= staging_odd[stage_addr];
    odd_q     <= entry[0];
  end

  // the block ram outputs go straight into fabric registers because their
  // clock to out leaves no time for logic. symbols past the record's count
  // are sent as zeros, with the compare made from the entry number.
  always_ff @(posedge clk_sdram) begin
    for (int k = 0; k < 4; k++) keep[k] <= {entry[5:0], 2'(k)} <= last;
    even_held <= even_data;
    odd_held  <= odd_data;
    odd_qq    <= odd_q;
    keep_q    <= keep;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) read_q[9*k +: 9] = keep_q[k] ? (odd_qq ? odd_held[9*k +: 9] : even_held[9*k +: 9]) : 9'd0;
  end

  // gearbox from 36-bit entries to 32-bit words
  // entry n of a record is used in word phase n mod 8 of each nine words,
  // when the gear holds 4 x (n mod 8) bits, so it enters the queue already
  // shifted there and a word is the gear ored with the queue head
  assign shifted = 64'(read_q) << {entry_qq[2:0], 2'b00};

  always_ff @(posedge clk_sdram) begin
    if (arriving) queue[queue_write] <= shifted;
  end

  assign queue_head     = queue[queue_read];
  // phase_last, words_some and held_some are the registers of phase == 8,
  // words_left != 0 and held != 0, so a word is decided from few flops
  assign word           = header_due ? header : (phase_last ? gear : gear | queue_head[31:0]);
  assign produce_header = state == W_RECORD && header_due && !out_full;
  assign produce_data   = state == W_RECORD && !header_due && words_some && !out_full
                          && (phase_last || held_some);
  assign produce        = produce_header || produce_data;
  assign use_entry      = produce_data && !phase_last;

  // each word takes its address when it is made, and the port's ready only
  // moves the read slot and the count, so it reaches no wide enable
  assign out_count_next = out_count + 2'(produce) - 2'(handshake);
  assign wr_data        = read_slot ? odd_word : even_word;
  assign wr_addr        = read_slot ? odd_addr : even_addr;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      out_count  <= '0;
      out_full   <= 1'b0;
      wr_valid   <= 1'b0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      even_word  <= '0;
      odd_word   <= '0;
      even_addr  <= '0;
      odd_addr   <= '0;
    end else begin
      out_count <= out_count_next;
      out_full  <= out_count_next == 2'd2;
      wr_valid  <= out_count_next != 2'd0;
      if (produce) write_slot <= !write_slot;
      if (handshake) read_slot <= !read_slot;
      if (produce && !write_slot) begin
        even_word <= word;
        even_addr <= pointer;
      end
      if (produce && write_slot) begin
        odd_word <= word;
        odd_addr <= pointer;
      end
    end
  end

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      state          <= W_IDLE;
      start          <= '0;
      ring_left      <= '0;
      ring_last      <= '0;
      done_pointer   <= '0;
      done_left      <= '0;
      end_addr       <= '0;
      end_due        <= 1'b0;
      end_flags_due  <= 1'b0;
      ring_end       <= 1'b1;
      done_end       <= 1'b1;
      last_zero      <= 1'b1;
      pointer        <= '0;
      buffer         <= '0;
      last           <= '0;
      entry          <= '0;
      entry_q        <= '0;
      entry_qq       <= '0;
      arriving       <= 1'b0;
      words_left     <= '0;
      words_some     <= 1'b0;
      held_some      <= 1'b0;
      phase_last     <= 1'b0;
      header_due     <= 1'b0;
      header         <= '0;
      reading        <= 1'b0;
      held           <= '0;
      queued         <= '0;
      queue_write    <= '0;
      queue_read     <= '0;
      gear           <= '0;
      phase          <= '0;
      in_flight      <= '0;
      words          <= '0;
      free_push      <= 1'b0;
      free_data      <= '0;
      busy           <= 1'b0;
      wr_urgent      <= 1'b0;
      pointer_hold   <= '0;
      pointer_toggle <= 1'b0;
    end else begin
      free_push <= 1'b0;

      case (state)
        W_IDLE:
          if (desc_take) begin
            case (desc_data[34:33])
              KIND_START: begin
                start        <= desc_data[23:0];
                pointer      <= desc_data[23:0];
                done_pointer <= desc_data[23:0];
              end
              // the end follows the start, and the ring counts down to its
              // last word so that no wide compare sits on the pointer
              KIND_END: begin
                end_addr <= desc_data[23:0];
                end_due  <= 1'b1;
              end
              KIND_RECORD: begin
                buffer     <= desc_data[32:28];
                last       <= desc_data[23:16];
                header     <= {4'hA, desc_data[27:0]};
                header_due <= 1'b1;
                entry      <= '0;
                words_left <= 7'd72;
                words_some <= 1'b1;
                phase      <= '0;
                phase_last <= 1'b0;
                gear       <= '0;
                state      <= W_RECORD;
              end
              KIND_FINISH: state <= W_FINISH;
              default: ;
            endcase
          end

        // the buffer goes back once its last entry is read
        W_RECORD:
          if (entry[6] && queued == '0 && !words_some && !free_full && !header_due) begin
            free_push <= 1'b1;
            free_data <= buffer;
            state     <= W_IDLE;
          end

        W_FINISH:
          if (!wr_valid && in_flight == '0 && !free_full) begin
            free_push <= 1'b1;
            free_data <= 5'd31;
            state     <= W_IDLE;
          end

        default: state <= W_IDLE;
      endcase

      // staging reads
      reading  <= read_issue;
      arriving <= reading;
      entry_q  <= entry[2:0];
      entry_qq <= entry_q;
      if (read_issue) entry <= entry + 7'd1;
      if (arriving) queue_write <= queue_write + 2'd1;
      if (use_entry) queue_read <= queue_read + 2'd1;
      held   <= held + 3'(arriving) - 3'(use_entry);
      if (arriving && !use_entry) held_some <= 1'b1;
      else if (!arriving && use_entry) held_some <= held != 3'd1;
      queued <= queued + 3'(read_issue) - 3'(use_entry);

      if (produce_header) header_due <= 1'b0;
      if (produce_data) begin
        gear       <= phase_last ? 32'd0 : queue_head[63:32];
        phase      <= phase_last ? 4'd0 : phase + 4'd1;
        phase_last <= !phase_last && phase == 4'd7;
        words_left <= words_left - 7'd1;
        words_some <= words_left != 7'd1;
      end

      // the ring length is formed in the cycle after the END record and
      // copied with its zero flags in the next, when the first record is
      // taken at the earliest, so the flags are ready for its first word
      end_flags_due <= end_due;
      if (end_due) begin
        end_due   <= 1'b0;
        ring_last <= end_addr + ~start;
      end
      if (end_flags_due) begin
        ring_left <= ring_last;
        done_left <= ring_last;
        ring_end  <= ring_last == '0;
        done_end  <= ring_last == '0;
        last_zero <= ring_last == '0;
      end

      // an END of the ring equal to its start means the whole memory
      if (produce) begin
        if (ring_end) begin
          pointer   <= start;
          ring_left <= ring_last;
          ring_end  <= last_zero;
        end else begin
          pointer   <= pointer + 24'd1;
          ring_left <= ring_left - 24'd1;
          ring_end  <= ring_left == 24'd1;
        end
      end

      in_flight <= in_flight + 3'(handshake) - 3'(wr_done && in_flight != '0);

      // the pointer shown to the host moves with the done pulses, so every
      // word below it is committed
      if (wr_done && in_flight != '0) begin
        if (done_end) begin
          done_pointer <= start;
          done_left    <= ring_last;
          done_end     <= last_zero;
        end else begin
          done_pointer <= done_pointer + 24'd1;
          done_left    <= done_left - 24'd1;
          done_end     <= done_left == 24'd1;
        end
      end

      // words are 0 before a capture's start reaches this side
      if (!busy) words <= '0;
      else if (wr_done && words != '1) words <= words + 24'd1;

      busy      <= running_seen || state != W_IDLE || !desc_empty;
      wr_urgent <= desc_level >= 5'(URGENT_RECORDS);

      if (ack_seen == pointer_toggle) begin
        pointer_hold   <= done_pointer;
        pointer_toggle <= ~pointer_toggle;
      end
    end
  end

endmodule
