module capture_port (
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic [3:0]   enable,
  input  logic [3:0]   cap_valid,
  input  logic [4:0]   cap_count,
  input  logic [143:0] cap_symbols,

  input  logic [3:0]   pop,
  output logic [3:0]   ready,
  output logic [3:0]   ready_two,
  output logic         idle,
  output logic [143:0] row
);

  localparam int QUEUE_LOG2 = 7;
  localparam int PW         = QUEUE_LOG2 + 1;
  localparam logic [8:0] FILL = 9'h1FE;
  localparam logic [23:0] LOST_MAX = 24'hFFFFFF;

  // one queue of 128 rows for each stream of the engine, and the stream
  // number is the top of the row address
  // a marker has FILL in position 0, which no stream row has, and the lost
  // count in bits 32:9
  // the first 36 bits of a row, which hold a marker's lost count, are kept in
  // a block ram of their own and written a cycle after the rest, so the count
  // enters it from a register. A row is popped three cycles after its write
  // at the earliest, so the later write is still in time.
  (* no_rw_check *) logic [143:36] mem [4 << QUEUE_LOG2];
  (* no_rw_check *) logic [35:0]   mem_head [4 << QUEUE_LOG2];
  logic [143:0]          write_row, read_row;
  logic [QUEUE_LOG2+1:0] write_addr, read_addr;
  logic [QUEUE_LOG2-1:0] write_ptr [4];
  logic [QUEUE_LOG2-1:0] read_ptr [4];
  logic [PW-1:0]         level [4];
  logic [PW-1:0]         level_next [4];
  logic [3:0]            lost_any, lost_any_next, full, due, first_due, store, row_store, marker_store, lose;
  logic [23:0]           lost [4];
  logic [23:0]           lost_base, lost_sum;
  logic [24:0]           lost_add;
  logic [1:0]            count_stream;
  logic [4:0]            count_add;
  logic                  count_first, count_lose, count_marker;
  logic [35:0]           write_data;
  logic [1:0]            stream, pop_stream;
  logic                  taken, store_marker, popped, write_pending, level_zero;

  for (genvar i = 0; i < 4; i++) begin : g_full
    assign full[i] = level[i][QUEUE_LOG2];
  end

  // a row is stored, or lost while its queue is full or a marker is due;
  // a marker waits while rows of other streams arrive, and a row of its
  // own stream that arrives meanwhile is counted in it
  assign due          = lost_any & ~full;
  assign first_due    = due & ~{due[2:0], 1'b0} & ~{due[1:0], 2'b0} & ~{due[0], 3'b0};
  assign row_store    = enable & cap_valid & ~full & ~lost_any;
  assign marker_store = due & (cap_valid | (cap_valid == '0 ? first_due : 4'b0000));
  assign lose         = enable & cap_valid & (full | lost_any);
  assign store        = row_store | marker_store;
  assign store_marker = marker_store != '0;
  assign taken        = (enable & cap_valid) != '0;

  // the stream of the cycle is the one presenting a row, else the first
  // one with a marker due; the engine sets at most one cap_valid bit
  always_comb begin
    stream = '0;
    for (int i = 3; i >= 0; i--) if (first_due[i]) stream = 2'(i);
    for (int i = 0; i < 4; i++) if (cap_valid[i]) stream = 2'(i);
    pop_stream = '0;
    for (int i = 0; i < 4; i++) if (pop[i]) pop_stream = 2'(i);
  end

  // lost counts in distributed ram, read in the cycle of the loss and
  // updated a cycle later, and read as 0 at the stream's first loss because
  // a core reset leaves the memory as it was; a marker takes the sum on its
  // way into the block ram
  // a loss of the stream that is being written back in the cycle of its read
  // sees the old count, so it takes the sum of that write from sum_last
  logic [23:0] lost_read, sum_last;
  logic        count_chain;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      count_stream <= '0;
      count_add    <= '0;
      count_first  <= 1'b0;
      count_chain  <= 1'b0;
      count_lose   <= 1'b0;
      count_marker <= 1'b0;
    end else begin
      count_stream <= stream;
      count_add    <= taken ? cap_count : 5'd0;
      count_first  <= !lost_any[stream];
      count_chain  <= count_lose && !count_marker && count_stream == stream;
      count_lose   <= lose != '0;
      count_marker <= store_marker;
    end
  end

  always_ff @(posedge clk_core) begin
    lost_read <= lost[stream];
    sum_last  <= lost_sum;
    if (count_lose && !count_marker) lost[count_stream] <= lost_sum;
  end

  assign lost_base = count_first ? 24'd0 : (count_chain ? sum_last : lost_read);
  assign lost_add  = {1'b0, lost_base} + 25'(count_add);
  assign lost_sum  = lost_add[24] ? LOST_MAX : lost_add[23:0];


  always_comb begin
    level_zero = 1'b1;
    for (int i = 0; i < 4; i++) begin
      level_next[i]    = level[i] + (pop[i] ? '1 : PW'(1));
      lost_any_next[i] = (lost_any[i] || lose[i]) && !marker_store[i];
      if (level[i] != '0) level_zero = 1'b0;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      write_addr    <= '0;
      write_pending <= 1'b0;
      ready         <= '0;
      ready_two     <= '0;
      idle          <= 1'b1;
      popped        <= 1'b0;
      lost_any      <= '0;
      for (int i = 0; i < 4; i++) begin
        write_ptr[i] <= '0;
        read_ptr[i]  <= '0;
        level[i]     <= '0;
      end
    end else begin
      write_pending <= store != '0;
      write_addr    <= {stream, write_ptr[stream]};
      popped        <= pop != '0;
      // idle is a cycle late, which is safe because the capture reads it
      // only once the enables have been low for several cycles
      idle          <= level_zero && lost_any == '0;
      lost_any      <= lost_any_next;
      for (int i = 0; i < 4; i++) begin
        if (store[i]) write_ptr[i] <= write_ptr[i] + 1'b1;
        if (pop[i]) read_ptr[i] <= read_ptr[i] + 1'b1;
        if (store[i] != pop[i]) level[i] <= level_next[i];
        // a row counts as readable once written into the block ram, a cycle
        // after it is counted in the level
        ready[i]     <= pop[i] ? level[i][PW-1:1] != '0 : level[i] != '0;
        ready_two[i] <= pop[i] ? level[i][PW-1:2] != '0 || level[i][1:0] == 2'd3 : level[i][PW-1:1] != '0;
      end
    end
  end

  // the row is registered as it comes and the marker decision in a flag of
  // its own, four copies of 36 loads each; a marker row is zeroed behind the
  // register, so the decision drives no wide reset, and only the lost count
  // passes a multiplexer in front of the block ram
  logic [3:0]   row_marker;
  logic [143:0] store_row;

  always_ff @(posedge clk_core) write_row <= cap_symbols;

  for (genvar c = 0; c < 4; c++) begin : g_marker
    (* keep *)
    always_ff @(posedge clk_core) row_marker[c] <= store_marker;
  end

  for (genvar c = 0; c < 4; c++) begin : g_store_row
    assign store_row[36*c +: 36] = row_marker[c] ? (c == 0 ? {27'd0, FILL} : 36'd0) : write_row[36*c +: 36];
  end

  always_ff @(posedge clk_core) begin
    if (write_pending) mem[write_addr] <= store_row[143:36];
  end

  logic                  head_pending, head_marker;
  logic [QUEUE_LOG2+1:0] head_addr;
  logic [35:0]           head_row;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) head_pending <= 1'b0;
    else          head_pending <= write_pending;
  end

  always_ff @(posedge clk_core) begin
    head_addr   <= write_addr;
    head_row    <= store_row[35:0];
    head_marker <= count_marker;
  end

  assign write_data = {head_row[35:33], head_marker ? sum_last : head_row[32:9], head_row[8:0]};

  always_ff @(posedge clk_core) begin
    if (head_pending) mem_head[head_addr] <= write_data;
  end

  assign read_addr = {pop_stream, read_ptr[pop_stream]};

  always_ff @(posedge clk_core) begin
    read_row <= {mem[read_addr], mem_head[read_addr]};
  end

  // the output is zero unless this port was popped, so the packer can or
  // the four ports together
  always_ff @(posedge clk_core) begin
    if (!popped) row <= '0;
    else         row <= read_row;
  end

endmodule
