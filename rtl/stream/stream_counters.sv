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

  // Each counter keeps its low seven bits in flip-flops and its high 25 bits
  // in a live distributed RAM and a frozen block RAM. A carry count of two bits per counter
  // collects the overflows of the low part, and a sweep adds them to the
  // high part of one counter per cycle. A snapshot copies every low part and
  // carry count at once, and the sweep writes the frozen high part at the
  // counter's next visit. Until then a read adds the kept carries to the
  // live high part. The sweep pauses for a read, a snapshot and a clear.
  // With at most two increments per cycle the carry count holds at least 192
  // cycles, against the 32 of a sweep. A read answers two cycles later.
  localparam int LOW  = 7;
  localparam int HIGH = 32 - LOW;

  (* ram_style = "distributed" *) logic [HIGH-1:0] live [32];
  (* ram_style = "block", no_rw_check *) logic [HIGH-1:0] frozen [32];

  logic [LOW-1:0] low [32];
  logic [LOW-1:0] frozen_low [32];
  logic [1:0]     carry [32];
  logic [1:0]     held [32];
  logic [31:0]    cleared, due, due_zero;
  logic [4:0]     sweep;
  logic           serve;

  assign serve = !read && !stat_snapshot && !stat_clear;

  // a visit takes the counter's state in one cycle and writes its words in
  // the next. The counter stays due until the write, so that a read in
  // between still adds the kept carries to the old live word.
  logic            update, update_due, update_cleared, update_zero;
  logic [4:0]      update_index;
  logic [1:0]      update_carry, update_held;
  logic [HIGH-1:0] live_word, update_live, frozen_word;

  assign live_word = live[read ? read_index : sweep];

  always_ff @(posedge clk) begin
    frozen_word <= frozen[read_index];
    if (serve) begin
      update_index   <= sweep;
      update_due     <= due[sweep];
      update_cleared <= cleared[sweep];
      update_zero    <= due_zero[sweep];
      update_carry   <= carry[sweep];
      update_held    <= held[sweep];
      update_live    <= live_word;
    end
    if (update) begin
      live[update_index] <= (update_cleared ? HIGH'(0) : update_live) + HIGH'(update_carry);
      if (update_due) frozen[update_index] <= (update_zero ? HIGH'(0) : update_live) + HIGH'(update_held);
    end
  end

  // low parts and carries. The reset is synchronous, so that the clear and
  // the reset share the flip-flops' own set and reset inputs.
  always_ff @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
      sweep  <= '0;
    end else begin
      update <= serve;
      if (serve) sweep <= sweep + 5'd1;
    end
    for (int c = 0; c < 32; c++) begin
      logic [LOW:0] sum;
      sum = (LOW+1)'(low[c]) + (LOW+1)'(increment[2*c +: 2]);
      if (rst || stat_clear) begin
        low[c][LOW-1:2] <= '0;
        carry[c]        <= '0;
      end else begin
        low[c][LOW-1:2] <= sum[LOW-1:2];
        if (serve && sweep == 5'(c)) carry[c] <= 2'(sum[LOW]);
        else                         carry[c] <= carry[c] + 2'(sum[LOW]);
      end
      if (rst)             low[c][1:0] <= '0;
      else if (stat_clear) low[c][1:0] <= increment[2*c +: 2];
      else                 low[c][1:0] <= sum[1:0];
      if (rst) begin
        frozen_low[c] <= '0;
        held[c]       <= '0;
      end else if (stat_snapshot) begin
        frozen_low[c] <= low[c];
        held[c]       <= carry[c];
      end
    end
  end

  // after a reset every live value counts as cleared and every frozen value
  // as a due copy of zero, because the block RAMs themselves are never reset
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cleared  <= '1;
      due      <= '1;
      due_zero <= '1;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (stat_clear)                   cleared[c] <= 1'b1;
        else if (serve && sweep == 5'(c)) cleared[c] <= 1'b0;
        if (stat_snapshot) begin
          due[c]      <= 1'b1;
          due_zero[c] <= cleared[c];
        end else if (update && update_index == 5'(c)) begin
          due[c] <= 1'b0;
        end
      end
    end
  end

  // the frozen word of a counter that is being written is not used, because
  // the counter is still due in that cycle
  logic            read_due, read_zero;
  logic [1:0]      read_held;
  logic [LOW-1:0]  read_low;
  logic [HIGH-1:0] read_live;

  always_ff @(posedge clk) begin
    read_due  <= due[read_index];
    read_zero <= due_zero[read_index];
    read_held <= held[read_index];
    read_low  <= frozen_low[read_index];
    read_live <= live_word;
    read_data <= {read_due ? (read_zero ? HIGH'(0) : read_live) + HIGH'(read_held) : frozen_word, read_low};
  end

endmodule
