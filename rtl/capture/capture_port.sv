module capture_port (
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         enable,
  input  logic         cap_valid,
  input  logic [4:0]   cap_count,
  input  logic [143:0] cap_symbols,

  input  logic         pop,
  output logic         ready,
  output logic         ready_two,
  output logic         idle,
  output logic [143:0] row
);

  localparam int DEPTH_LOG2 = 9;
  localparam int PW         = DEPTH_LOG2 + 1;
  localparam logic [8:0] FILL = 9'h1FE;
  localparam logic [23:0] LOST_MAX = 24'hFFFFFF;

  // rows, and a marker row for symbols lost while full
  // a marker has FILL in position 0, which no stream row has, and the lost
  // count in bits 32:9
  (* no_rw_check *) logic [143:0] mem [1 << DEPTH_LOG2];
  logic [143:0]  write_row, read_row;
  logic [DEPTH_LOG2-1:0] write_ptr, write_addr, read_ptr;
  logic [PW-1:0] level, level_next, readable, readable_next;
  logic          write_pending, popped;
  logic [23:0]   lost, lost_sum;
  logic [24:0]   lost_add;
  logic          take, store_row, store_marker, store, full, lost_any;

  assign full         = level[DEPTH_LOG2];
  assign take         = enable && cap_valid;
  assign store_row    = take && !full && !lost_any;
  assign store_marker = !full && lost_any;
  assign store        = store_row || store_marker;
  assign lost_add     = {1'b0, lost} + 25'(cap_count);
  assign lost_sum     = !(take && (full || lost_any)) ? lost : (lost_add[24] ? LOST_MAX : lost_add[23:0]);

  assign level_next    = level + PW'(store) - PW'(pop);
  // rows count as readable once written into the block ram
  assign readable_next = readable + PW'(write_pending) - PW'(pop);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      write_ptr     <= '0;
      write_addr    <= '0;
      read_ptr      <= '0;
      level         <= '0;
      readable      <= '0;
      write_pending <= 1'b0;
      lost          <= '0;
      lost_any      <= 1'b0;
      ready         <= 1'b0;
      ready_two     <= 1'b0;
      idle          <= 1'b1;
      popped        <= 1'b0;
    end else begin
      write_pending <= store;
      if (store) begin
        write_ptr  <= write_ptr + 1'b1;
        write_addr <= write_ptr;
      end
      if (pop) read_ptr <= read_ptr + 1'b1;
      level     <= level_next;
      readable  <= readable_next;
      lost      <= store_marker ? '0 : lost_sum;
      lost_any  <= !store_marker && (lost_any || (take && full));
      ready     <= readable_next != '0;
      ready_two <= readable_next[PW-1:1] != '0;
      idle      <= level_next == '0 && !lost_any && !(take && full);
      popped    <= pop;
    end
  end

  // marker fields are loaded through the register reset, so the row path
  // has no multiplexer in front of the block ram
  always_ff @(posedge clk_core) begin
    if (store_marker) begin
      write_row <= {111'd0, lost_sum, FILL};
    end else begin
      write_row <= cap_symbols;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_pending) mem[write_addr] <= write_row;
  end

  always_ff @(posedge clk_core) begin
    read_row <= mem[read_ptr];
  end

  // the output is zero unless this port was popped, so the capture can or
  // the sixteen ports together
  always_ff @(posedge clk_core) begin
    if (!popped) row <= '0;
    else         row <= read_row;
  end

endmodule
