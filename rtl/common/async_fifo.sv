module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // flush handshake
  // Each side holds its reset until it has seen the far side flushed, so the
  // far side sees a reset however short. A side takes the far reset only
  // through a synchronizer and its flush register, so a far reset moves its
  // flags on its own edges, and it stays flushed until it has seen the far
  // side flushed too.
  logic wr_hold, rd_hold;
  logic rd_hold_at_wr, wr_hold_at_rd;
  logic wr_flush, rd_flush;
  logic wr_seen, rd_seen, wr_clear, rd_clear;
  logic wr_ready, rd_ready;
  logic rd_ready_at_wr, wr_ready_at_rd;
  logic wr_go, rd_go;

  sync_bits #(.RESET_VALUE(1'b1)) u_rd_hold_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_hold), .q(rd_hold_at_wr));
  sync_bits #(.RESET_VALUE(1'b1)) u_wr_hold_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_hold), .q(wr_hold_at_rd));

  // the far ready flag is also taken while the side's own reset holds it
  sync_bits u_rd_ready_sync (.clk(wr_clk), .rst(1'b0), .d(rd_ready), .q(rd_ready_at_wr));
  sync_bits u_wr_ready_sync (.clk(rd_clk), .rst(1'b0), .d(wr_ready), .q(wr_ready_at_rd));

  assign wr_clear = wr_flush && (wr_seen || !rd_ready_at_wr);
  assign rd_clear = rd_flush && (rd_seen || !wr_ready_at_rd);

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_hold  <= 1'b1;
      wr_flush <= 1'b1;
      wr_seen  <= 1'b0;
    end else begin
      wr_hold  <= wr_hold && !wr_clear;
      wr_flush <= rd_hold_at_wr || (wr_flush && !wr_clear);
      wr_seen  <= wr_clear;
    end
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_hold  <= 1'b1;
      rd_flush <= 1'b1;
      rd_seen  <= 1'b0;
    end else begin
      rd_hold  <= rd_hold && !rd_clear;
      rd_flush <= wr_hold_at_rd || (rd_flush && !rd_clear);
      rd_seen  <= rd_clear;
    end
  end

  always_ff @(posedge wr_clk or posedge wr_flush) begin
    if (wr_flush) wr_ready <= 1'b0;
    else          wr_ready <= 1'b1;
  end

  always_ff @(posedge rd_clk or posedge rd_flush) begin
    if (rd_flush) rd_ready <= 1'b0;
    else          rd_ready <= 1'b1;
  end

  // the go flags are registered, so that a synchronizer output never
  // reaches the block RAM address; a side resumes a cycle later
  always_ff @(posedge wr_clk or posedge wr_flush) begin
    if (wr_flush) wr_go <= 1'b0;
    else          wr_go <= wr_ready & rd_ready_at_wr;
  end

  always_ff @(posedge rd_clk or posedge rd_flush) begin
    if (rd_flush) rd_go <= 1'b0;
    else          rd_go <= rd_ready & wr_ready_at_rd;
  end

  // stop flags, the inverse of the go flags, hold the far pointer copies at
  // 0, and the pointer clears act only once the far side is seen flushed.
  // Each is a register of its own, because an inverter or a clear term on
  // these reset and clock enable pins moved the pointer registers across the
  // die in placement.
  logic wr_stop, rd_stop, wr_gray_clear, rd_gray_clear;

  always_ff @(posedge wr_clk or posedge wr_flush) begin
    if (wr_flush) wr_stop <= 1'b1;
    else          wr_stop <= !(wr_ready & rd_ready_at_wr);
  end

  always_ff @(posedge rd_clk or posedge rd_flush) begin
    if (rd_flush) rd_stop <= 1'b1;
    else          rd_stop <= !(rd_ready & wr_ready_at_rd);
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_gray_clear <= 1'b0;
    else        wr_gray_clear <= wr_flush && !rd_ready_at_wr;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) rd_gray_clear <= 1'b0;
    else        rd_gray_clear <= rd_flush && !wr_ready_at_rd;
  end

  // storage
  logic [WIDTH-1:0] mem [DEPTH];

  // pointers
  // each side keeps its pointer and the pointer one ahead in both codes, and
  // registers full and empty for the state after this cycle's push or pop,
  // so the flag feeds the enable with no compare or increment in between
  logic [PW-1:0] wr_bin, wr_gray, wr_bin_ahead, wr_gray_ahead, rd_gray_at_wr;
  logic [PW-1:0] rd_bin, rd_gray, rd_bin_ahead, rd_gray_ahead, wr_gray_at_rd;
  logic [PW-1:0] rd_bin_far, rd_bin_at_wr, wr_bin_at_rd;

  // write side
  logic full_reg, push;

  sync_bits #(.WIDTH(PW)) u_rd_ptr_sync (.clk(wr_clk), .rst(wr_stop), .d(rd_gray), .q(rd_gray_at_wr));

  assign rd_bin_far  = {~rd_bin_at_wr[PW-1], rd_bin_at_wr[PW-2:0]};
  assign wr_full     = full_reg | ~wr_go;
  assign push        = wr_en & ~wr_full;
  assign wr_level    = wr_bin - rd_bin_at_wr;

  // the levels take the far pointer in binary a cycle after its synchronizer,
  // so the Gray decode and the subtraction are two short paths. A level is
  // therefore a cycle old in the far pointer, which errs towards full on the
  // write side and towards empty on the read side. The full flag takes the
  // same copy, because the placer can put the synchronizer's last stage far
  // from the write side, and then agrees with the write level.
  logic [PW-1:0] rd_bin_decoded;

  gray_decode #(.WIDTH(PW)) u_rd_decode (.gray(rd_gray_at_wr), .binary(rd_bin_decoded));

  always_ff @(posedge wr_clk or posedge wr_stop) begin
    if (wr_stop) rd_bin_at_wr <= '0;
    else         rd_bin_at_wr <= rd_bin_decoded;
  end

  always_ff @(posedge wr_clk or posedge wr_flush) begin
    if (wr_flush) begin
      wr_bin        <= '0;
      wr_bin_ahead  <= PW'(1);
      wr_gray_ahead <= to_gray(PW'(1));
      full_reg      <= 1'b0;
    end else begin
      if (push) begin
        wr_bin        <= wr_bin_ahead;
        wr_bin_ahead  <= wr_bin_ahead + 1'b1;
        wr_gray_ahead <= to_gray(wr_bin_ahead + 1'b1);
      end
      full_reg <= push ? (wr_bin_ahead == rd_bin_far) : (wr_bin == rd_bin_far);
    end
  end

  // the pointer that the read side takes is cleared only once the read side
  // is seen flushed, so a read side that has not yet seen the write reset
  // never sees it jump
  always_ff @(posedge wr_clk or posedge wr_gray_clear) begin
    if (wr_gray_clear) wr_gray <= '0;
    else if (push)     wr_gray <= wr_gray_ahead;
  end

  always_ff @(posedge wr_clk) begin
    if (push) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // read side
  // the head entry is read every cycle, so rd_data follows the head with no
  // read enable and the array maps to block RAM with a registered read port
  logic          empty_reg, pop;
  logic [DEPTH_LOG2-1:0] rd_addr_next;
  (* keep *) logic [DEPTH_LOG2-1:0] read_address;

  sync_bits #(.WIDTH(PW)) u_wr_ptr_sync (.clk(rd_clk), .rst(rd_stop), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_empty    = empty_reg | ~rd_go;
  assign pop         = rd_en & ~rd_empty;
  // the read enable arrives late, so it picks between addresses prepared
  // from registers, and the kept net stops synthesis from moving it deeper
  assign read_address = rd_empty ? rd_bin[DEPTH_LOG2-1:0] : rd_bin_ahead[DEPTH_LOG2-1:0];
  assign rd_addr_next = rd_en ? read_address : rd_bin[DEPTH_LOG2-1:0];
  assign rd_level    = wr_bin_at_rd - rd_bin;

  logic [PW-1:0] wr_bin_decoded;

  gray_decode #(.WIDTH(PW)) u_wr_decode (.gray(wr_gray_at_rd), .binary(wr_bin_decoded));

  always_ff @(posedge rd_clk or posedge rd_stop) begin
    if (rd_stop) wr_bin_at_rd <= '0;
    else         wr_bin_at_rd <= wr_bin_decoded;
  end

  always_ff @(posedge rd_clk or posedge rd_flush) begin
    if (rd_flush) begin
      rd_bin        <= '0;
      rd_bin_ahead  <= PW'(1);
      rd_gray_ahead <= to_gray(PW'(1));
      empty_reg     <= 1'b1;
    end else begin
      if (pop) begin
        rd_bin        <= rd_bin_ahead;
        rd_bin_ahead  <= rd_bin_ahead + 1'b1;
        rd_gray_ahead <= to_gray(rd_bin_ahead + 1'b1);
      end
      empty_reg <= pop ? (rd_gray_ahead == wr_gray_at_rd) : (rd_gray == wr_gray_at_rd);
    end
  end

  always_ff @(posedge rd_clk or posedge rd_gray_clear) begin
    if (rd_gray_clear) rd_gray <= '0;
    else if (pop)      rd_gray <= rd_gray_ahead;
  end

  always_ff @(posedge rd_clk) begin
    rd_data <= mem[rd_addr_next];
  end

endmodule
