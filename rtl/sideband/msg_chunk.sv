module msg_chunk (
  input  logic        clk,
  input  logic        rst,

  input  logic        write_valid,
  input  logic [5:0]  write_offset,
  input  logic [7:0]  write_data,

  output logic        header_valid,
  output logic [3:0]  lct,
  output logic [55:0] rad,
  output logic        broadcast,
  output logic        path,
  output logic [5:0]  body_length,
  output logic        somt,
  output logic        eomt,
  output logic        seqno,

  output logic        body_valid,
  output logic [5:0]  body_index,
  output logic [7:0]  body_data,

  output logic        chunk_end,
  output logic        chunk_good,

  output logic        header_error,
  output logic        write_error
);

  import msg_pkg::*;

  typedef enum logic [1:0] {CHUNK_IDLE, CHUNK_HEADER, CHUNK_BODY, CHUNK_DROPPED} chunk_state_t;

  chunk_state_t state;
  logic [5:0]   next_offset, header_length, chunk_last;
  logic [3:0]   header_last, length_offset;
  logic [3:0]   crc4, crc4_byte, crc4_first;
  logic [7:0]   crc8;
  logic [3:0]   lct_in;
  logic         in_sequence;

  assign lct_in      = write_data[7:4];
  assign in_sequence = (write_offset == next_offset);
  assign crc4_byte   = crc4_nibble(crc4_nibble(crc4, write_data[7:4]), write_data[3:0]);
  assign crc4_first  = crc4_nibble(crc4_nibble(4'd0, write_data[7:4]), write_data[3:0]);

  // flat enables for the header fields and the body, apart from the state
  // decisions below
  logic start, header_byte, body_byte;

  assign start       = write_valid && write_offset == 6'd0;
  assign header_byte = write_valid && write_offset != 6'd0 && state == CHUNK_HEADER && in_sequence &&
                       write_offset != 6'(header_last);
  assign body_byte   = write_valid && write_offset != 6'd0 && state == CHUNK_BODY && in_sequence &&
                       write_offset != chunk_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rad         <= '0;
      broadcast   <= 1'b0;
      path        <= 1'b0;
      body_length <= '0;
      body_valid  <= 1'b0;
      body_index  <= '0;
      body_data   <= '0;
    end else begin
      body_valid <= body_byte;
      if (header_byte && write_offset == 6'(length_offset)) begin
        broadcast   <= write_data[7];
        path        <= write_data[6];
        body_length <= write_data[5:0];
      end
      if (header_byte && write_offset != 6'(length_offset)) rad[8*(3'd7 - write_offset[2:0]) +: 8] <= write_data;
      if (body_byte) begin
        body_index <= write_offset - header_length;
        body_data  <= write_data;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= CHUNK_IDLE;
      next_offset   <= '0;
      header_length <= '0;
      header_last   <= '0;
      length_offset <= '0;
      chunk_last    <= '0;
      crc4          <= '0;
      crc8          <= '0;
      lct           <= '0;
      somt          <= 1'b0;
      eomt          <= 1'b0;
      seqno         <= 1'b0;
      header_valid  <= 1'b0;
      chunk_end     <= 1'b0;
      chunk_good    <= 1'b0;
      header_error  <= 1'b0;
      write_error   <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      chunk_end    <= 1'b0;
      header_error <= 1'b0;
      write_error  <= 1'b0;

      if (write_valid) begin
        next_offset <= write_offset + 6'd1;

        // a write at offset 0 always starts a new chunk
        if (start) begin
          state         <= CHUNK_HEADER;
          lct           <= lct_in;
          header_length <= 6'd3 + 6'(lct_in[3:1]);
          header_last   <= 4'd2 + 4'(lct_in[3:1]);
          length_offset <= 4'd1 + 4'(lct_in[3:1]);
          crc4          <= crc4_first;
          crc8          <= '0;
        end else if (state == CHUNK_DROPPED) begin
          state <= CHUNK_DROPPED;
        end else if (state == CHUNK_IDLE || !in_sequence) begin
          write_error <= 1'b1;
          state       <= CHUNK_DROPPED;
        end else if (state == CHUNK_HEADER) begin
          if (write_offset == 6'(header_last)) begin
            somt  <= write_data[7];
            eomt  <= write_data[6];
            seqno <= write_data[4];
            chunk_last <= header_length + body_length - 6'd1;
            if (crc4_nibble(crc4, write_data[7:4]) != write_data[3:0] || lct == 4'd0 || body_length == 6'd0) begin
              header_error <= 1'b1;
              state        <= CHUNK_DROPPED;
            end else if (7'(header_length) + 7'(body_length) > 7'd48) begin
              write_error <= 1'b1;
              state       <= CHUNK_DROPPED;
            end else begin
              header_valid <= 1'b1;
              state        <= CHUNK_BODY;
            end
          end else begin
            crc4 <= crc4_byte;
          end
        end else begin
          if (write_offset == chunk_last) begin
            chunk_end  <= 1'b1;
            chunk_good <= (crc8 == write_data);
            state      <= CHUNK_IDLE;
          end else begin
            crc8 <= crc8_byte(crc8, write_data);
          end
        end
      end
    end
  end

endmodule
