module stream_engine_crc (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [1:0]   in_stream,
  input  logic [127:0] in_bytes,
  input  logic [15:0]  in_mask,
  input  logic         in_init,
  input  logic         in_done,

  output logic         result_valid,
  output logic [1:0]   result_stream,
  output logic         result_ok
);

  // the four received CRC bytes go through the register too, so a good frame
  // leaves the fixed residue of the reflected CRC-32
  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // masked bytes to the top end, order kept
  logic [127:0] reversed_bytes, packed_reversed;
  logic [15:0]  reversed_mask;
  logic [39:0]  packed_count;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      reversed_bytes[8*p +: 8] = in_bytes[8*(15-p) +: 8];
      reversed_mask[p]         = in_mask[15-p];
    end
  end

  // empty places come out as zero bytes, so the data share needs no mask
  stream_compact #(.WIDTH(8), .ZERO_EMPTY(1'b1), .COPIES(8)) compact (
    .clk       (clk),
    .enable    (1'b1),
    .in_data   (reversed_bytes),
    .in_keep   (reversed_mask),
    .out_data  (packed_reversed),
    .out_valid (),
    .out_count (packed_count)
  );

  logic [3:0] side_valid, side_init, side_done;
  logic [1:0] side_stream [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      side_valid  <= '0;
      side_init   <= '0;
      side_done   <= '0;
      side_stream <= '{default: '0};
    end else begin
      side_valid     <= {side_valid[2:0], in_valid};
      side_init      <= {side_init[2:0], in_init};
      side_done      <= {side_done[2:0], in_done};
      side_stream[0] <= in_stream;
      for (int i = 1; i < 4; i++) side_stream[i] <= side_stream[i-1];
    end
  end

  // update columns of the 16-byte step for the data, and the advance of the
  // state over a pass of 1 to 16 bytes (entry n for n bytes, entry 0 for 16).
  // Row b of an advance lists the state bits that make bit b, and the 16
  // entries of each bit of an advance lie together.
  typedef logic [32*128-1:0]   columns_t;
  typedef logic [16*32*32-1:0] advances_t;

  function automatic columns_t crc_columns();
    columns_t columns;
    columns = '0;
    for (int i = 0; i < 128; i++) begin
      logic [31:0] remainder;
      remainder = 32'h0;
      for (int p = 0; p < 16; p++) begin
        if (i / 8 == p) remainder[i % 8] = remainder[i % 8] ^ 1'b1;
        for (int b = 0; b < 8; b++) remainder = (remainder >> 1) ^ (remainder[0] ? POLY : 32'h0);
      end
      for (int b = 0; b < 32; b++) columns[128*b + i] = remainder[b];
    end
    return columns;
  endfunction

  function automatic advances_t crc_advances();
    advances_t advances;
    for (int n = 0; n < 16; n++) begin
      for (int j = 0; j < 32; j++) begin
        logic [31:0] state;
        state = 32'h1 << j;
        for (int b = 0; b < 8 * (n == 0 ? 16 : n); b++) state = (state >> 1) ^ (state[0] ? POLY : 32'h0);
        for (int b = 0; b < 32; b++) advances[16*(32*b + j) + n] = state[b];
      end
    end
    return advances;
  endfunction

  // groups of four of the data bits that column b takes, in bit order
  function automatic logic [32*128-1:0] crc_groups(input columns_t columns, input int b);
    logic [32*128-1:0] groups;
    int n;
    groups = '0;
    n      = 0;
    for (int i = 0; i < 128; i++)
      if (columns[128*b + i]) begin
        groups[128*(n/4) + i] = 1'b1;
        n++;
      end
    return groups;
  endfunction

  // copy of the count for each advance bit, taken from the bit's entries, so
  // that bits with equal entries still share their register
  function automatic logic [3*1024-1:0] crc_copies(input advances_t advances);
    logic [3*1024-1:0] copies;
    for (int i = 0; i < 1024; i++) begin
      logic [17:0] entries;
      entries          = {1'b0, i % 32 == i / 32, advances[16*i +: 16]};
      copies[3*i +: 3] = entries[2:0] ^ entries[5:3] ^ entries[8:6] ^ entries[11:9] ^ entries[14:12]
                         ^ entries[17:15];
    end
    return copies;
  endfunction

  localparam columns_t          COLUMNS  = crc_columns();
  localparam advances_t         ADVANCES = crc_advances();
  localparam logic [3*1024-1:0] COPY_OF  = crc_copies(ADVANCES);

  // the data's share of the update and the state's advance are both worked
  // out from the compacted pass, so the loop keeps only the state's share
  logic [127:0]      data_bytes;
  logic [31:0]       data_share;
  logic [32*32-1:0]  advance;
  logic              load_valid, load_done;
  logic [1:0]        load_stream;

  always_comb begin
    for (int p = 0; p < 16; p++) data_bytes[8*p +: 8] = packed_reversed[8*(15-p) +: 8];
  end

  // the data share is a tree of kept groups of four of the bits that each
  // column takes, because the mapper otherwise shares terms between the
  // columns and builds the 69-input sums up to seven levels deep
  for (genvar b = 0; b < 32; b++) begin : column
    localparam logic [32*128-1:0] GROUPS = crc_groups(COLUMNS, b);

    (* keep *) logic [31:0] first;
    (* keep *) logic [7:0]  second;

    always_comb begin
      for (int g = 0; g < 32; g++) first[g] = ^(data_bytes & GROUPS[128*g +: 128]);
      for (int h = 0; h < 8; h++) second[h] = ^first[4*h +: 4];
    end

    always_ff @(posedge clk) data_share[b] <= ^second;
  end

  // an empty pass leaves the state as it is, and every copy of the count
  // loads about an eighth of the advance. The entry is picked by a shift,
  // because a table lookup becomes a ROM whose register moves in front of
  // the lookup and back onto the single count.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 1024; i++) begin
      logic [4:0]  count;
      logic [15:0] entries;
      count   = packed_count[5*COPY_OF[3*i +: 3] +: 5];
      entries = ADVANCES[16*i +: 16];
      if (count == 5'd0) advance[i] <= i % 32 == i / 32;
      else               advance[i] <= 1'(entries >> count[3:0]);
    end
    load_stream <= side_stream[3];
  end

  // the stream comparisons of the loop register's next load, a cycle ahead
  logic same_stream, forward;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      load_valid  <= 1'b0;
      load_done   <= 1'b0;
      same_stream <= 1'b0;
      forward     <= 1'b0;
    end else begin
      load_valid  <= side_valid[3];
      load_done   <= side_done[3];
      same_stream <= side_valid[3] && side_stream[3] == side_stream[2];
      forward     <= load_valid && load_stream == side_stream[2];
    end
  end

  // update loop, with its sums kept in groups of two products, then of four
  // groups and of four of those, so that the mapper cannot deepen the loop
  logic [31:0] crc, next_crc;
  (* keep *) logic [32*16-1:0] loop_first;
  (* keep *) logic [32*4-1:0]  loop_second;
  (* keep *) logic [31:0]      state_share;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      for (int k = 0; k < 16; k++)
        loop_first[16*b + k] = (advance[32*b + 2*k] & crc[2*k]) ^ (advance[32*b + 2*k + 1] & crc[2*k + 1]);
      for (int h = 0; h < 4; h++) loop_second[4*b + h] = ^loop_first[16*b + 4*h +: 4];
      state_share[b] = ^loop_second[4*b +: 4];
      next_crc[b]    = state_share[b] ^ data_share[b];
    end
  end

  // the loop register holds the start value of the pass being loaded. It is
  // loaded one cycle ahead, with the initial value for a frame start, the
  // update for a pass of the same stream, or else the stream's saved value.
  // A result is saved one cycle after its update, to keep the saved copies
  // out of the loop, and is forwarded in that cycle. Every frame starts with
  // the initial value, so the register needs no reset and its set input
  // takes the frame start.
  logic [31:0] saved [4];
  logic [31:0] checked, alternative;
  logic        update_done, write_pending;
  logic [1:0]  update_stream;

  always_comb begin
    if (forward) alternative = checked;
    else         alternative = saved[side_stream[3]];
  end

  always_ff @(posedge clk) begin
    if (side_valid[3]) begin
      if (side_init[3])     crc <= 32'hFFFFFFFF;
      else if (same_stream) crc <= next_crc;
      else                  crc <= alternative;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      update_done   <= 1'b0;
      write_pending <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      update_done   <= load_valid && load_done;
      write_pending <= load_valid;
      result_valid  <= update_done;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) checked <= next_crc;
    if (write_pending) saved[update_stream] <= checked;
    update_stream <= load_stream;
    result_stream <= update_stream;
    result_ok     <= checked == RESIDUE;
  end

endmodule
