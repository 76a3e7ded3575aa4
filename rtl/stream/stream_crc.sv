module stream_crc (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [127:0] in_bytes,
  input  logic [15:0]  in_mask,
  input  logic         in_init,
  input  logic         in_done,

  output logic         result_valid,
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      side_valid <= '0;
      side_init  <= '0;
      side_done  <= '0;
    end else begin
      side_valid <= {side_valid[2:0], in_valid};
      side_init  <= {side_init[2:0], in_init};
      side_done  <= {side_done[2:0], in_done};
    end
  end

  // state byte placement for the next update
  logic [127:0] data_bytes;
  logic [3:0]   place [16];
  logic [3:0]   tail;
  logic         load_valid, load_done;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (packed_valid[15-p]) data_bytes[8*p +: 8] <= packed_reversed[8*(15-p) +: 8];
      else                    data_bytes[8*p +: 8] <= 8'h00;
      for (int k = 0; k < 4; k++) place[p][k] <= packed_count == 5'(16 + k - p);
    end
    for (int k = 0; k < 4; k++) tail[k] <= packed_count == 5'(k);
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

  // update loop, one XOR tree per register bit over a constant column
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

  logic [31:0]  crc, start, next_crc;
  logic [127:0] folded;

  always_comb begin
    start = crc;
    for (int p = 0; p < 16; p++) begin
      logic [7:0] state_byte;
      state_byte = 8'h00;
      for (int k = 0; k < 4; k++) state_byte = state_byte | (place[p][k] ? start[8*k +: 8] : 8'h00);
      folded[8*p +: 8] = data_bytes[8*p +: 8] ^ state_byte;
    end
    for (int b = 0; b < 32; b++) next_crc[b] = ^(folded & COLUMNS[128*b +: 128]);
    for (int k = 0; k < 4; k++) if (tail[k]) next_crc = next_crc ^ (start >> (8 * k));
  end

  // the initial value is set one cycle ahead, as soon as a frame start waits
  // to load, so that no multiplexer sits in the loop, and the updated value
  // is kept apart for the residue check
  logic        update_done;
  logic [31:0] checked;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc          <= 32'hFFFFFFFF;
      update_done  <= 1'b0;
      result_valid <= 1'b0;
      result_ok    <= 1'b0;
    end else begin
      if (side_valid[3] && side_init[3]) crc <= 32'hFFFFFFFF;
      else if (load_valid)               crc <= next_crc;
      update_done  <= load_valid && load_done;
      result_valid <= update_done;
      result_ok    <= checked == RESIDUE;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) checked <= next_crc;
  end

endmodule
