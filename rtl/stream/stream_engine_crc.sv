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
  logic [4:0]   packed_count;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      reversed_bytes[8*p +: 8] = in_bytes[8*(15-p) +: 8];
      reversed_mask[p]         = in_mask[15-p];
    end
  end

  // empty places come out as zero bytes, so the data share needs no mask
  stream_compact #(.WIDTH(8), .ZERO_EMPTY(1'b1)) compact (
    .clk       (clk),
    .enable    (1'b1),
    .in_data   (reversed_bytes),
    .in_keep   (reversed_mask),
    .out_data  (packed_reversed),
    .out_valid (),
    .out_count (packed_count)
  );

  // the pass's flags follow the compactor (two stages) and the two stages of
  // the data share, so entry 4 of each chain is in step with the loop load
  logic [4:0] side_valid, side_init, side_done;
  logic [1:0] side_stream [5];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      side_valid  <= '0;
      side_init   <= '0;
      side_done   <= '0;
      side_stream <= '{default: '0};
    end else begin
      side_valid     <= {side_valid[3:0], in_valid};
      side_init      <= {side_init[3:0], in_init};
      side_done      <= {side_done[3:0], in_done};
      side_stream[0] <= in_stream;
      for (int i = 1; i < 5; i++) side_stream[i] <= side_stream[i-1];
    end
  end

  // update columns of the 16-byte step for the data, and the advance of the
  // state over a pass of 1 to 16 bytes (entry n for n bytes, entry 0 for 16).
  // Row b of an advance lists the state bits that make bit b.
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
        for (int b = 0; b < 32; b++) advances[1024*n + 32*b + j] = state[b];
      end
    end
    return advances;
  endfunction

  localparam columns_t  COLUMNS  = crc_columns();
  localparam advances_t ADVANCES = crc_advances();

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

  // The data share is worked out in two register stages: each bit's share of
  // every 16-bit group of the compacted pass (at most 16 inputs, two LUT
  // levels), then the eight group shares of each bit (two levels). The
  // compactor's 128 outputs each feed about sixteen of the 256 group terms,
  // so no register-to-register path spans the whole column. The pass's byte
  // count waits a cycle beside the first stage.
  logic [255:0] group_share;
  logic [4:0]   share_count;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++)
      for (int g = 0; g < 8; g++)
        group_share[8*b + g] <= ^(data_bytes[16*g +: 16] & COLUMNS[128*b + 16*g +: 16]);
    share_count <= packed_count;
  end

  // an empty pass leaves the state as it is
  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) data_share[b] <= ^group_share[8*b +: 8];
    if (share_count == 5'd0)
      for (int b = 0; b < 32; b++) advance[32*b +: 32] <= 32'h1 << b;
    else
      advance <= ADVANCES[1024*share_count[3:0] +: 1024];
    load_stream <= side_stream[4];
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
      load_valid  <= side_valid[4];
      load_done   <= side_done[4];
      same_stream <= side_valid[4] && side_stream[4] == side_stream[3];
      forward     <= load_valid && load_stream == side_stream[3];
    end
  end

  // update loop
  logic [31:0] crc, next_crc;

  always_comb begin
    for (int b = 0; b < 32; b++) next_crc[b] = ^(advance[32*b +: 32] & crc) ^ data_share[b];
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
    else         alternative = saved[side_stream[4]];
  end

  always_ff @(posedge clk) begin
    if (side_valid[4]) begin
      if (side_init[4])     crc <= 32'hFFFFFFFF;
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
