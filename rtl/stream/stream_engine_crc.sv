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
  logic [15:0]  reversed_mask, packed_valid;
  logic [4:0]   packed_count;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      reversed_bytes[8*p +: 8] = in_bytes[8*(15-p) +: 8];
      reversed_mask[p]         = in_mask[15-p];
    end
  end

  stream_compact #(.WIDTH(8)) compact (
    .clk       (clk),
    .enable    (1'b1),
    .in_data   (reversed_bytes),
    .in_keep   (reversed_mask),
    .out_data  (packed_reversed),
    .out_valid (packed_valid),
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

  // update columns of the 16-byte step
  typedef logic [32*128-1:0] columns_t;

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

  localparam columns_t COLUMNS = crc_columns();

  // data bytes and placement of the pass being loaded
  logic [127:0] data_bytes;
  logic [3:0]   place [16];
  logic [3:0]   tail;
  logic         load_valid, load_done;
  logic [1:0]   load_stream;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      data_bytes[8*p +: 8] <= packed_valid[15-p] ? packed_reversed[8*(15-p) +: 8] : 8'h00;
      for (int k = 0; k < 4; k++) place[p][k] <= packed_count == 5'(16 + k - p);
    end
    for (int k = 0; k < 4; k++) tail[k] <= packed_count == 5'(k);
    load_stream <= side_stream[3];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_done  <= 1'b0;
    end else begin
      load_valid <= side_valid[3];
      load_done  <= side_done[3];
    end
  end

  // update loop, with the state placed over the data so that one tree serves both
  logic [31:0]  crc, next_crc;
  logic [127:0] merged;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [7:0] state_byte;
      state_byte = 8'h00;
      for (int k = 0; k < 4; k++) state_byte = state_byte | (place[p][k] ? crc[8*k +: 8] : 8'h00);
      merged[8*p +: 8] = data_bytes[8*p +: 8] ^ state_byte;
    end
    for (int b = 0; b < 32; b++) next_crc[b] = ^(merged & COLUMNS[128*b +: 128]);
    for (int k = 0; k < 4; k++) if (tail[k]) next_crc = next_crc ^ (crc >> (8 * k));
  end

  // the loop register holds the start value of the pass being loaded. It is
  // loaded one cycle ahead, with the initial value for a frame start, the
  // update for a pass of the same stream, or else the stream's saved value.
  // A result is saved one cycle after its update, to keep the saved copies
  // out of the loop, and is forwarded in that cycle.
  logic [31:0] saved [4];
  logic [31:0] checked, alternative;
  logic        update_done, write_pending;
  logic [1:0]  update_stream;
  logic        same_stream;

  always_comb begin
    same_stream = load_valid && load_stream == side_stream[3];
    if (write_pending && update_stream == side_stream[3]) alternative = checked;
    else                                                  alternative = saved[side_stream[3]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc           <= 32'hFFFFFFFF;
      update_done   <= 1'b0;
      write_pending <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      if (side_valid[3]) begin
        if (side_init[3])     crc <= 32'hFFFFFFFF;
        else if (same_stream) crc <= next_crc;
        else                  crc <= alternative;
      end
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
