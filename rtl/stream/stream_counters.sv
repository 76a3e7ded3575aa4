module stream_counters (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] increment,
  input  logic        stat_snapshot,
  input  logic        stat_clear,

  input  logic        read,
  input  logic [4:0]  read_index,
  output logic [31:0] read_data
);

  // 32 counters share a live and a frozen distributed RAM and one sweep that
  // adds each counter's pending increments in turn. A snapshot freezes every
  // counter at once by keeping its pending part aside, and the sweep writes
  // the frozen value at the counter's next visit. Until then a read adds the
  // two. The sweep pauses for a read, a snapshot and a clear. With at most
  // two increments per cycle a pending count of 8 bits holds at least 127
  // cycles, against the 32 of a sweep. A read answers two cycles later.
  (* ram_style = "distributed" *) logic [31:0] live [32];
  (* ram_style = "distributed" *) logic [31:0] frozen [32];

  logic [7:0]  pending [32];
  logic [7:0]  held [32];
  logic [31:0] cleared, due, due_zero;
  logic [4:0]  sweep, address;
  logic        serve;
  logic [31:0] live_word, frozen_word;

  always_comb begin
    serve       = !read && !stat_snapshot && !stat_clear;
    address     = read ? read_index : sweep;
    live_word   = live[address];
    frozen_word = frozen[read_index];
  end

  // a visit takes the counter's state in one cycle and writes its words in
  // the next. The counter stays due until the write, so that a read in
  // between still adds the kept count to the old live word
  logic        update, update_due, update_cleared, update_zero;
  logic [4:0]  update_index;
  logic [7:0]  update_pending, update_held;
  logic [31:0] update_live;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      update <= 1'b0;
    end else begin
      update <= serve;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      update_index   <= sweep;
      update_due     <= due[sweep];
      update_cleared <= cleared[sweep];
      update_zero    <= due_zero[sweep];
      update_pending <= pending[sweep];
      update_held    <= held[sweep];
      update_live    <= live_word;
    end
    if (update) begin
      live[update_index] <= (update_cleared ? 32'd0 : update_live) + 32'(update_pending);
      if (update_due) frozen[update_index] <= (update_zero ? 32'd0 : update_live) + 32'(update_held);
    end
  end

  // after a reset every live value counts as cleared and every frozen value
  // as a due copy of zero, because the RAMs themselves are never reset
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending  <= '{default: '0};
      held     <= '{default: '0};
      cleared  <= '1;
      due      <= '1;
      due_zero <= '1;
      sweep    <= '0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        logic [7:0] step;
        step = 8'(increment[2*c +: 2]);
        if (stat_clear) begin
          pending[c] <= step;
          cleared[c] <= 1'b1;
        end else if (serve && sweep == 5'(c)) begin
          pending[c] <= step;
          cleared[c] <= 1'b0;
        end else begin
          pending[c] <= pending[c] + step;
        end
        if (stat_snapshot) begin
          held[c]     <= pending[c];
          due[c]      <= 1'b1;
          due_zero[c] <= cleared[c];
        end else if (update && update_index == 5'(c)) begin
          due[c] <= 1'b0;
        end
      end
      if (serve) sweep <= sweep + 5'd1;
    end
  end

  logic        read_due, read_zero;
  logic [7:0]  read_held;
  logic [31:0] read_live, read_frozen;

  always_ff @(posedge clk) begin
    read_due    <= due[read_index];
    read_zero   <= due_zero[read_index];
    read_held   <= held[read_index];
    read_live   <= live_word;
    read_frozen <= frozen_word;
    read_data   <= read_due ? (read_zero ? 32'd0 : read_live) + 32'(read_held) : read_frozen;
  end

endmodule
