module log_writer (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        start_gate,
  input  logic [23:0] start_addr,
  input  logic        ring,
  input  logic        limit_rate,

  // entries of 80 bits, two to a line
  input  logic [79:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_pop,

  // the last entry is known once the link side has ended
  input  logic        end_known,
  input  logic [15:0] end_entries,
  input  logic        abort,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [23:0] wr_addr,
  output logic [31:0] wr_data,
  input  logic        wr_done,

  output logic [23:0] words,
  output logic [15:0] popped,
  output logic        wrapped,
  output logic        full,
  output logic        idle
);

  // a capture covers 3,355,443 lines, the whole memory but one word, so that
  // lines keep their places from the start address when the ring wraps
  localparam logic [23:0] RING_WORDS = 24'd16777215;

  // burst drain credit of 7 writes every 10 cycles from the first complete
  // line, with up to 24 writes banked, more than a refresh and a row change
  // hold back together
  localparam logic [7:0] CREDIT_STEP = 8'd7;
  localparam logic [7:0] CREDIT_COST = 8'd10;
  localparam logic [7:0] CREDIT_MAX  = 8'd240;

  // each entry passes two plain registers. The first takes the block RAM
  // output, which leaves the RAM late, beside the buffer, and the second keeps
  // the fifo flags away from any wide clock enable.
  logic [79:0]  fetched, entry;
  logic         fetched_valid, entry_valid;
  logic [159:0] line_next;
  logic [127:0] line_out;
  logic         next_half, next_valid;
  logic [2:0]   out_left;
  logic         out_any;
  logic [31:0]  word_out;
  logic [23:0]  offset;
  logic         offset_last, words_last;
  logic [7:0]   credit;
  logic         pacing;
  logic [2:0]   in_flight;
  logic         all_popped, handshake, move, pop_ok;

  // next values of the flags that the pop and the write offer are decoded
  // from, so both leave registers
  logic       fetched_next, entry_valid_next, next_half_next, next_valid_next, credit_ok_next;
  logic       line_room_next;
  logic [2:0] out_next;

  // the link side writes exactly end_entries entries and a link reset
  // empties the fifo, so the pop needs neither the count nor the abort,
  // which are compared a cycle late. start_gate is a copy of start with few
  // loads, because start clears the whole writer.
  assign fifo_pop  = pop_ok && !fifo_empty && !start_gate;
  // a line moves out only once the last one has gone, which gives five
  // words in six cycles and keeps the handshake off the wide registers
  assign wr_data   = word_out;
  assign handshake = wr_valid && wr_ready;
  assign move      = next_valid && !full && !out_any;
  assign idle      = all_popped && fifo_empty && !fetched_valid && !entry_valid && !next_half && !next_valid
                     && !out_any && in_flight == 3'd0;

  // line assembly
  // a pop is allowed while the line, its open half and the entries on their
  // way hold at most one entry, so the popped entry completes the line at
  // most. A half line is closed only with no entry on its way.
  always_comb begin
    fetched_next     = fifo_pop && !full;
    entry_valid_next = fetched_valid && !full;
    next_half_next   = next_half;
    next_valid_next  = next_valid;
    if (entry_valid && !full) begin
      next_half_next  = !next_half;
      next_valid_next = next_half;
    end else if (all_popped && next_half && !entry_valid && !fetched_valid) begin
      next_half_next  = 1'b0;
      next_valid_next = 1'b1;
    end
    if (move || full) next_valid_next = 1'b0;
    line_room_next = !next_valid_next && 2'(next_half_next) + 2'(entry_valid_next) + 2'(fetched_next) <= 2'd1;

    out_next = out_left;
    if (move) out_next = 3'd5;
    else if (handshake) out_next = out_left - 3'd1;
    if (full) out_next = '0;
  end

  // the upper half's clear takes its own copy of the flags it is decoded
  // from, because its 80 loads otherwise draw the shared decode away from
  // the flag logic
  logic [3:0] flags [2];
  logic       clear_popped, clear_fetched, clear_entry, clear_half;

  for (genvar i = 0; i < 2; i++) begin : flag_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst)        flags[i] <= '0;
      else if (start) flags[i] <= '0;
      else            flags[i] <= {abort || (end_known && popped == end_entries), fetched_next, entry_valid_next,
                                   next_half_next};
    end
  end

  assign {all_popped, fetched_valid, entry_valid, next_half}      = flags[0];
  assign {clear_popped, clear_fetched, clear_entry, clear_half} = flags[1];

  // rate credit, each outcome compared from the register alone
  always_comb begin
    if (!limit_rate) credit_ok_next = 1'b1;
    else if (!pacing) credit_ok_next = 1'b0;
    else if (handshake) credit_ok_next = credit >= CREDIT_COST + CREDIT_COST - CREDIT_STEP;
    else if (credit < CREDIT_MAX) credit_ok_next = credit >= CREDIT_COST - CREDIT_STEP;
    else credit_ok_next = credit >= CREDIT_COST;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_valid  <= 1'b0;
      pop_ok      <= 1'b1;
      out_left    <= '0;
      out_any     <= 1'b0;
      wr_valid    <= 1'b0;
      offset      <= '0;
      offset_last <= 1'b0;
      wr_addr     <= '0;
      words       <= '0;
      words_last  <= 1'b0;
      popped      <= '0;
      wrapped     <= 1'b0;
      full        <= 1'b0;
      credit      <= '0;
      pacing      <= 1'b0;
      in_flight   <= '0;
    end else if (start) begin
      next_valid  <= 1'b0;
      pop_ok      <= 1'b1;
      out_left    <= '0;
      out_any     <= 1'b0;
      wr_valid    <= 1'b0;
      offset      <= '0;
      offset_last <= 1'b0;
      wr_addr     <= start_addr;
      words       <= '0;
      words_last  <= 1'b0;
      popped      <= '0;
      wrapped     <= 1'b0;
      full        <= 1'b0;
      credit      <= '0;
      pacing      <= 1'b0;
    end else begin
      if (fifo_pop) popped <= popped + 16'd1;
      next_valid  <= next_valid_next;
      out_left    <= out_next;
      out_any     <= out_next != 3'd0;
      wr_valid    <= out_next != 3'd0 && credit_ok_next;

      pop_ok <= full || (handshake && offset_last && !ring) || line_room_next;

      // the end of the ring is flagged a word ahead, from the registers alone
      if (handshake) begin
        offset_last <= offset == RING_WORDS - 24'd2;
        if (offset_last) begin
          offset <= '0;
          if (ring) begin
            wr_addr <= start_addr;
            wrapped <= 1'b1;
          end else begin
            full <= 1'b1;
          end
        end else begin
          offset  <= offset + 24'd1;
          wr_addr <= wr_addr + 24'd1;
        end
      end

      // committed words, from the controller's issue of each write
      if (wr_done) begin
        words_last <= words == RING_WORDS - 24'd2;
        words      <= (ring && words_last) ? 24'd0 : words + 24'd1;
      end
      in_flight <= in_flight + 3'(handshake) - 3'(wr_done);

      if (move) pacing <= 1'b1;
      if (!limit_rate || !pacing) credit <= '0;
      else if (handshake) credit <= credit + CREDIT_STEP - CREDIT_COST;
      else if (credit < CREDIT_MAX) credit <= credit + CREDIT_STEP;
    end
  end

  // words leave from the bottom of the line, which shifts down a word at
  // each handshake. The top word of the line takes the next line through
  // kept LUTs, because its shift is a synchronous clear and would otherwise
  // leave those registers fed only through their bypass input, which the
  // static placer scattered across the die.
  logic [31:0] top_through;

  for (genvar i = 0; i < 32; i++) begin : g_top
    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) u_through (.A(line_next[128 + i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(top_through[i]));
  end

  always_ff @(posedge clk) begin
    fetched <= fifo_data;
    entry   <= fetched;
    if (entry_valid && !next_half) line_next[79:0] <= entry;
    if (entry_valid && next_half) line_next[159:80] <= entry;
    if (!clear_entry && !clear_fetched && clear_popped && clear_half) line_next[159:80] <= '0;
    if (move) begin
      line_out <= {top_through, line_next[127:32]};
      word_out <= line_next[31:0];
    end else if (handshake) begin
      line_out <= {32'd0, line_out[127:32]};
      word_out <= line_out[31:0];
    end
  end

endmodule
