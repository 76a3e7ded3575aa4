module readout_buffer #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,

  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_empty,

  output logic [DEPTH_LOG2:0] level
);

  localparam int PW = DEPTH_LOG2 + 1;

  // the block ram output has a long clock to out, so the head word is moved
  // into a fabric register before any logic sees it
  logic [WIDTH-1:0]      mem [1 << DEPTH_LOG2];
  logic [WIDTH-1:0]      ram_data;
  logic [DEPTH_LOG2-1:0] wr_ptr, fetch_ptr;
  logic [PW-1:0]         waiting;
  logic                  wrote, ram_valid, fetch, move, pop;
  logic [PW-1:0]         waiting_held, waiting_taken, level_held, level_taken;

  assign pop      = rd_en && !rd_empty;
  assign move     = ram_valid && (rd_empty || pop);
  assign fetch    = waiting != '0 && (!ram_valid || move);

  // both outcomes of each count are summed ahead of the pop and the fetch
  assign waiting_held  = waiting + PW'(wrote);
  assign waiting_taken = waiting + PW'(wrote) - 1'b1;
  assign level_held    = level + PW'(wr_en);
  assign level_taken   = level + PW'(wr_en) - 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_ptr    <= '0;
      fetch_ptr <= '0;
      wrote     <= 1'b0;
      waiting   <= '0;
      ram_valid <= 1'b0;
      rd_empty  <= 1'b1;
      level     <= '0;
    end else begin
      if (wr_en) wr_ptr <= wr_ptr + 1'b1;
      wrote <= wr_en;
      if (fetch) fetch_ptr <= fetch_ptr + 1'b1;
      waiting <= fetch ? waiting_taken : waiting_held;
      if (fetch) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move) rd_empty <= 1'b0;
      else if (pop) rd_empty <= 1'b1;
      level <= pop ? level_taken : level_held;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_ptr] <= wr_data;
    if (fetch) ram_data <= mem[fetch_ptr];
    if (move) rd_data <= ram_data;
  end

endmodule
