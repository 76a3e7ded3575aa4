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
  logic [23:0] pointer, ring_left, ring_last, done_pointer, done_left;
  logic [4:0]  buffer;
  logic [7:0]  last;
  logic [6:0]  entry;
  logic [5:0]  entry_q, entry_qq;
  logic [6:0]  words_left;
  logic        header_due;
  logic [31:0] header;
  logic        reading, arriving, read_issue;
  logic [1:0]  held;
  logic [35:0] held_entry [3];
  logic [35:0] held_head, masked, read_q;
  logic        handshake, produce, use_entry;
  logic [67:0] gear, gear_loaded;
  logic [5:0]  fill;
  logic [2:0]  in_flight;

  // the ring bit is set a core cycle before running rises and held until
  // it falls, so it is never seen late
  sync_bits #(.WIDTH(2)) u_running_sync (.clk(clk_sdram), .rst(rst_sdram),
    .d({core_ring, core_running}), .q({ring, running_seen}));
  sync_bits u_ack_sync (.clk(clk_sdram), .rst(rst_sdram), .d(pointer_ack), .q(ack_seen));

  assign desc_pop   = state == W_IDLE && !desc_empty;
  // the block ram output passes a fabric register before any logic, so two
  // reads are on their way and the queue holds three entries
  assign read_issue = state == W_RECORD && entry != 7'd64
                      && 3'(held) + 3'(reading) + 3'(arriving) - 3'(use_entry) < 3'd3;
  assign held_head  = held_entry[0];
  assign handshake  = wr_valid && wr_ready;
  assign wr_addr    = pointer;

  // staging in two banks of even and odd entries
  // a buffer is read only after its record crosses the descriptor fifo,
  // and written again only after it has come back through the free fifo
  (* no_rw_check *) logic [35:0] staging_even [1024];
  (* no_rw_check *) logic [35:0] staging_odd [1024];
  logic [9:0]  stage_addr;
  logic [35:0] even_data, odd_data, read_data;
  logic        odd_q;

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

  assign read_data = odd_q ? odd_data : even_data;

  always_ff @(posedge clk_sdram) read_q <= read_data;

  // symbols past the record's count are sent as zeros
  always_comb begin
    masked = read_q;
    for (int k = 0; k < 4; k++) begin
      if ({entry_qq, 2'(k)} > last) masked[9*k +: 9] = '0;
    end
  end

  // gearbox from 36-bit entries to 32-bit words; the fill moves in steps of
  // four, so each word needs at most one entry
  assign produce     = state == W_RECORD && !header_due && words_left != '0 && (!wr_valid || handshake)
                       && (fill >= 6'd32 || held != '0);
  assign use_entry   = produce && fill < 6'd32;
  assign gear_loaded = use_entry ? gear | ({32'd0, held_head} << {fill[4:2], 2'b00}) : gear;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      state          <= W_IDLE;
      start          <= '0;
      ring_left      <= '0;
      ring_last      <= '0;
      done_pointer   <= '0;
      done_left      <= '0;
      pointer        <= '0;
      buffer         <= '0;
      last           <= '0;
      entry          <= '0;
      entry_q        <= '0;
      entry_qq       <= '0;
      arriving       <= 1'b0;
      words_left     <= '0;
      header_due     <= 1'b0;
      header         <= '0;
      reading        <= 1'b0;
      held           <= '0;
      for (int i = 0; i < 3; i++) held_entry[i] <= '0;
      gear           <= '0;
      fill           <= '0;
      wr_valid       <= 1'b0;
      wr_data        <= '0;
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
          if (!desc_empty) begin
            case (desc_data[34:33])
              KIND_START: begin
                start        <= desc_data[23:0];
                pointer      <= desc_data[23:0];
                done_pointer <= desc_data[23:0];
              end
              // the end follows the start, and the ring counts down to its
              // last word so that no wide compare sits on the pointer
              KIND_END: begin
                ring_left <= desc_data[23:0] - start - 24'd1;
                ring_last <= desc_data[23:0] - start - 24'd1;
                done_left <= desc_data[23:0] - start - 24'd1;
              end
              KIND_RECORD: begin
                buffer     <= desc_data[32:28];
                last       <= desc_data[23:16];
                header     <= {4'hA, desc_data[27:0]};
                header_due <= 1'b1;
                entry      <= '0;
                words_left <= 7'd72;
                fill       <= '0;
                gear       <= '0;
                state      <= W_RECORD;
              end
              KIND_FINISH: state <= W_FINISH;
              default: ;
            endcase
          end

        // the buffer goes back once its last entry is read
        W_RECORD:
          if (entry == 7'd64 && !reading && !arriving && held == '0 && words_left == '0 && !free_full
              && !header_due) begin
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
      entry_q  <= entry[5:0];
      entry_qq <= entry_q;
      if (read_issue) entry <= entry + 7'd1;

      // queue of three: the head leaves on use, a new entry joins behind
      // the last one still held
      for (int i = 0; i < 3; i++) begin
        logic [1:0] after;
        after = held - 2'(use_entry);
        if (arriving && 2'(i) == after) held_entry[i] <= masked;
        else if (use_entry && i < 2) held_entry[i] <= held_entry[i+1];
      end
      held <= held + 2'(arriving) - 2'(use_entry);

      // one word offered at a time, the header first
      if (handshake) wr_valid <= 1'b0;
      if (state == W_RECORD && header_due && (!wr_valid || handshake)) begin
        wr_valid   <= 1'b1;
        wr_data    <= header;
        header_due <= 1'b0;
      end else if (produce) begin
        wr_valid   <= 1'b1;
        wr_data    <= gear_loaded[31:0];
        gear       <= gear_loaded >> 32;
        fill       <= use_entry ? fill + 6'd4 : fill - 6'd32;
        words_left <= words_left - 7'd1;
      end

      // an END of the ring equal to its start means the whole memory
      if (handshake) begin
        if (ring_left == '0) begin
          pointer   <= start;
          ring_left <= ring_last;
        end else begin
          pointer   <= pointer + 24'd1;
          ring_left <= ring_left - 24'd1;
        end
      end

      in_flight <= in_flight + 3'(handshake) - 3'(wr_done && in_flight != '0);

      // the pointer shown to the host moves with the done pulses, so every
      // word below it is committed
      if (wr_done && in_flight != '0) begin
        if (done_left == '0) begin
          done_pointer <= start;
          done_left    <= ring_last;
        end else begin
          done_pointer <= done_pointer + 24'd1;
          done_left    <= done_left - 24'd1;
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
