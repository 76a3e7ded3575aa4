module link_deframer (
  input  logic        clk,
  input  logic        rst,
  input  logic        active,
  input  logic [19:0] word,
  input  logic [5:0]  word_index,
  input  logic        drop,

  output logic        block_valid,
  output logic        header_error,
  output logic        realign,
  output logic        fifo_write,
  output logic [38:0] fifo_data
);

  localparam logic [8:0]  MTPH          = 9'h1BC;
  localparam logic [8:0]  SR            = 9'h11C;
  localparam logic [8:0]  ACT           = 9'h13C;
  localparam logic [5:0]  HEADER_SYNC   = 6'b110100;
  localparam logic [19:0] TRAINING_WORD = 20'hFFFFF;

  function automatic logic [3:0] header_check(input logic [9:0] value);
    logic [3:0] crc;
    crc = 4'd0;
    for (int i = 9; i >= 0; i--) begin
      crc = {crc[2:0], 1'b0} ^ ((crc[3] ^ value[i]) ? 4'h3 : 4'h0);
    end
    return crc;
  endfunction

  // input and header check
  // nine words hold 20 slots, and in phase n the first slot of a word starts
  // 8 - (2n mod 9) bits above bit 12 of the previous word
  logic [19:0] word_1;
  logic [7:0]  previous_1;
  logic        training_1, header_ok_1, data_ok_1;
  logic        first_1;
  logic        active_1;
  logic [3:0]  phase_1, shift_1;
  logic        three_1;

  // first_1 and three_1 are decoded a cycle early because they steer the
  // word counts of all four lanes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first_1  <= 1'b1;
      active_1 <= 1'b0;
      phase_1  <= '0;
      three_1  <= 1'b0;
    end else begin
      first_1  <= (word_index == 6'd0);
      active_1 <= active;
      three_1  <= (word_index != 6'd1) && (phase_1 == 4'd3 || phase_1 == 4'd7);
      if (word_index == 6'd1)   phase_1 <= '0;
      else if (phase_1 == 4'd8) phase_1 <= '0;
      else                      phase_1 <= phase_1 + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    word_1      <= word;
    previous_1  <= word_1[19:12];
    training_1  <= (word == TRAINING_WORD);
    header_ok_1 <= word[19:14] == HEADER_SYNC
                && word[13:10] == header_check(word[9:0])
                && ((word[9:8] == 2'd0 && word[7:0] <= 8'd140) || (word[9:8] == 2'd1 && word[7:0] == 8'd0));
    data_ok_1   <= word[19:14] == HEADER_SYNC
                && word[13:10] == header_check(word[9:0])
                && word[9:8] == 2'd0 && word[7:0] <= 8'd140;
  end

  always_comb begin
    case (phase_1)
      4'd0:    shift_1 = 4'd8;
      4'd1:    shift_1 = 4'd6;
      4'd2:    shift_1 = 4'd4;
      4'd3:    shift_1 = 4'd2;
      4'd4:    shift_1 = 4'd0;
      4'd5:    shift_1 = 4'd7;
      4'd6:    shift_1 = 4'd5;
      4'd7:    shift_1 = 4'd3;
      default: shift_1 = 4'd1;
    endcase
  end

  // header decision and coarse shift
  logic [27:0] window_1;

  assign window_1 = {word_1, previous_1};

  logic [20:0] low_2;
  logic [8:0]  third_2;
  logic [1:0]  shift_2;
  logic [2:0]  valid_2;
  logic        marker_2;
  logic [7:0]  remaining;
  logic        data_seen;
  logic [2:0]  error_run;

  always_ff @(posedge clk) begin
    low_2   <= 21'(window_1[25:0] >> {shift_1[3:2], 2'b00});
    third_2 <= shift_1[0] ? window_1[27:19] : window_1[26:18];
    shift_2 <= shift_1[1:0];
  end

  // a training or idle block that follows data blocks is not a header error,
  // but the front end restarts the lane's symbols after it at an MTP header of
  // its own choosing, so it leaves a loss marker
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_valid  <= 1'b0;
      remaining    <= '0;
      data_seen    <= 1'b0;
      error_run    <= '0;
      header_error <= 1'b0;
      realign      <= 1'b0;
      marker_2     <= 1'b0;
      valid_2      <= '0;
    end else begin
      header_error <= 1'b0;
      marker_2     <= 1'b0;
      valid_2      <= '0;

      if (first_1) begin
        block_valid <= active_1 && header_ok_1;
        remaining   <= (active_1 && data_ok_1) ? word_1[7:0] : 8'd0;
        if (active_1) begin
          if (training_1 || (header_ok_1 && !data_ok_1)) begin
            error_run <= '0;
            marker_2  <= data_seen;
            data_seen <= 1'b0;
          end else if (header_ok_1) begin
            error_run <= '0;
            data_seen <= 1'b1;
          end else begin
            header_error <= 1'b1;
            marker_2     <= 1'b1;
            data_seen    <= 1'b1;
            if (error_run == 3'd3) realign <= 1'b1;
            else                   error_run <= error_run + 3'd1;
          end
        end
      end else begin
        valid_2 <= {three_1 && remaining > 8'd2, remaining > 8'd1, remaining > 8'd0};
        if (three_1) remaining <= (remaining > 8'd3) ? remaining - 8'd3 : 8'd0;
        else         remaining <= (remaining > 8'd2) ? remaining - 8'd2 : 8'd0;
      end
    end
  end

  // fine shift
  logic [26:0] symbols_3;
  logic [2:0]  valid_3;
  logic        marker_3;

  always_ff @(posedge clk) symbols_3 <= {third_2, 18'(low_2 >> shift_2)};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_3  <= '0;
      marker_3 <= 1'b0;
    end else begin
      valid_3  <= valid_2;
      marker_3 <= marker_2;
    end
  end

  // packing controls
  logic [26:0] symbols_4;
  logic [2:0]  header_3;
  logic [1:0]  count, last_header;
  logic [2:0]  joining;
  logic        marker_4, any_header, several;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      header_3[k] = valid_3[k] && (symbols_3[9*k +: 9] == MTPH || symbols_3[9*k +: 9] == SR
                                || symbols_3[9*k +: 9] == ACT);
    end
  end

  always_ff @(posedge clk) symbols_4 <= symbols_3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marker_4    <= 1'b0;
      count       <= '0;
      last_header <= '0;
      any_header  <= 1'b0;
      several     <= 1'b0;
      joining     <= '0;
    end else begin
      marker_4    <= marker_3;
      count       <= valid_3[2] ? 2'd3 : (valid_3[1] ? 2'd2 : (valid_3[0] ? 2'd1 : 2'd0));
      last_header <= header_3[2] ? 2'd2 : (header_3[1] ? 2'd1 : 2'd0);
      any_header  <= header_3 != 3'd0;
      several     <= header_3 == 3'b011 || header_3 == 3'b101 || header_3 == 3'b110 || header_3 == 3'b111;
      if (header_3[2])      joining <= 3'd2;
      else if (header_3[1]) joining <= 3'd1;
      else if (header_3[0]) joining <= 3'd0;
      else                  joining <= valid_3[2] ? 3'd3 : (valid_3[1] ? 3'd2 : (valid_3[0] ? 3'd1 : 3'd0));
    end
  end

  // packing
  // a header symbol starts a new word at slot 0 and the word it cuts short is
  // written with the error flag set. A second write in the same cycle is
  // dropped and its error moves to the new word.
  logic [8:0]  slot [4];
  logic [1:0]  fill;
  logic [5:0]  mtp_slot;
  logic        in_mtp, word_start, word_error;

  logic [8:0]  symbol [3];
  logic [8:0]  joined [4];
  logic [8:0]  restarted [3];
  logic [1:0]  offset;
  logic [2:0]  total;
  logic        complete, partial, restart, missing;
  logic [1:0]  fill_next;
  logic [2:0]  valid_next;
  logic        in_mtp_next, restart_next;

  always_comb begin
    for (int k = 0; k < 3; k++) symbol[k] = symbols_4[9*k +: 9];

    total       = {1'b0, fill} + joining;
    complete    = in_mtp && total >= 3'd4;
    partial     = in_mtp && any_header && total != 3'd0 && total != 3'd4;

    // a header due in this cycle that did not come always falls at the
    // start of a word, because words restart at every header
    missing     = in_mtp && !any_header
               && ((mtp_slot == 6'd0 && count != 2'd0) || (mtp_slot == 6'd63 && count >= 2'd2)
                || (mtp_slot == 6'd62 && count == 2'd3));
    offset      = any_header ? last_header : 2'(3'd4 - {1'b0, fill});

    // current word topped up
    for (int s = 0; s < 4; s++) begin
      if (s < int'(fill)) joined[s] = slot[s];
      else                joined[s] = symbol[(s - int'(fill)) > 2 ? 2 : s - int'(fill)];
    end

    // new word from offset
    for (int s = 0; s < 3; s++) begin
      restarted[s] = symbol[(s + int'(offset)) > 2 ? 2 : s + int'(offset)];
    end
  end

  // restart has 32 loads, so it is registered from next-cycle values rather
  // than decoded from the fill and header registers, which also feed the lane
  // FIFO's write data and pulled the decode there. Without a header in the
  // next cycle, joining is the count of valid symbols.
  always_comb begin
    fill_next   = fill;
    in_mtp_next = in_mtp;
    if (marker_4 || drop) begin
      fill_next   = '0;
      in_mtp_next = 1'b0;
    end else if (any_header) begin
      fill_next   = 2'(count - last_header);
      in_mtp_next = 1'b1;
    end else if (in_mtp) begin
      fill_next   = total[1:0];
    end

    valid_next   = valid_3[2] ? 3'd3 : (valid_3[1] ? 3'd2 : (valid_3[0] ? 3'd1 : 3'd0));
    restart_next = header_3 != 3'd0 || (in_mtp_next && {1'b0, fill_next} + valid_next >= 3'd4);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) slot[s] <= restart ? restarted[s] : joined[s];
    slot[3] <= joined[3];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill       <= '0;
      mtp_slot   <= '0;
      in_mtp     <= 1'b0;
      word_start <= 1'b0;
      word_error <= 1'b0;
      fifo_write <= 1'b0;
      fifo_data  <= '0;
      restart    <= 1'b0;
    end else begin
      restart    <= restart_next;
      fifo_write <= marker_4 || (!drop && (complete || (partial && total < 3'd4)));
      fifo_data  <= {marker_4, !marker_4 && (!complete || word_error), !marker_4 && word_start,
                     joined[3], joined[2], joined[1], joined[0]};

      in_mtp     <= in_mtp_next;
      fill       <= fill_next;

      if (!marker_4 && !drop && any_header) begin
        word_start <= 1'b1;
        word_error <= (in_mtp && mtp_slot + 6'(last_header) != 6'd0) || (partial && total > 3'd4)
                   || several;
        mtp_slot   <= 6'(count - last_header);
      end else if (!marker_4 && !drop && in_mtp) begin
        mtp_slot <= mtp_slot + 6'(count);
        if (complete) begin
          word_start <= 1'b0;
          word_error <= 1'b0;
        end
        if (missing) word_error <= 1'b1;
      end
    end
  end

endmodule
