module msg_post (
  input  logic        clk,
  input  logic        rst,

  input  logic        head_valid,
  input  logic        head_reply_slot,
  input  logic [3:0]  head_lct,
  input  logic [55:0] head_rad,
  input  logic        head_path,
  input  logic        head_seqno,
  input  logic [8:0]  head_reply_length,
  output logic        pop,

  output logic [9:0]  reply_read_address,
  input  logic [7:0]  reply_read_data,

  input  logic        down_rep_ready,
  input  logic        down_rep_cleared,
  output logic        down_rep_set,
  output logic        started,

  input  logic [5:0]  box_read_offset,
  output logic [7:0]  box_read_data
);

  import msg_pkg::*;

  typedef enum logic [2:0] {P_IDLE, P_SIZE, P_HEADER, P_BODY, P_CHECK, P_FILL, P_POSTED} post_state_t;

  post_state_t state;
  logic [8:0]  chunk_offset, source, remaining;
  logic [5:0]  per_chunk, part, body_left, index;
  logic [7:0]  length_byte;
  logic [3:0]  header_left;
  logic        first, last;
  logic [3:0]  crc4;
  logic [7:0]  crc8;
  logic        body_valid, body_valid_2;
  logic [7:0]  body_byte;
  logic [7:0]  header_byte, plain_byte, rad_byte;
  logic [2:0]  rad_next;
  logic [3:0]  flags;

  // box writes leave from registers, one cycle after their step
  logic        box_write;
  logic [5:0]  box_address;
  logic [7:0]  box_data;

  assign first = (chunk_offset == 9'd0);
  assign flags = {first, last, 1'b0, head_seqno};

  // header bytes counted down to the CRC-4 byte. The CRC-4 takes in only the
  // bytes before that one, so it is fed the byte without the check nibble.
  always_comb begin
    if (index == 6'd0) plain_byte = {head_lct, 4'd0};
    else if (header_left == 4'd1) plain_byte = length_byte;
    else plain_byte = rad_byte;
    header_byte = (index != 6'd0 && header_left == 4'd0) ? {flags, crc4_nibble(crc4, flags)} : plain_byte;
  end

  // the RAD byte of the next header step is picked a cycle early, away from
  // the distributed RAM reads behind head_rad
  assign rad_next = index[2:0] + 3'd1;

  assign reply_read_address = {head_reply_slot, source};

  msg_ram #(.DEPTH(64), .WIDTH(8)) u_down_rep (
    .clk,
    .write(box_write), .write_address(box_address), .write_data(box_data),
    .read_address(box_read_offset), .read_data(box_read_data)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= P_IDLE;
      chunk_offset <= '0;
      source       <= '0;
      remaining    <= '0;
      per_chunk    <= '0;
      part         <= '0;
      last         <= 1'b0;
      body_left    <= '0;
      length_byte  <= '0;
      index        <= '0;
      header_left  <= '0;
      body_valid   <= 1'b0;
      body_valid_2 <= 1'b0;
      body_byte    <= '0;
      rad_byte     <= '0;
      crc4         <= '0;
      crc8         <= '0;
      box_write    <= 1'b0;
      box_address  <= '0;
      box_data     <= '0;
      pop          <= 1'b0;
      down_rep_set <= 1'b0;
      started      <= 1'b0;
    end else begin
      pop          <= 1'b0;
      down_rep_set <= 1'b0;
      started      <= 1'b0;
      box_write    <= 1'b0;

      // reply bytes are ready two cycles after their address
      body_valid   <= 1'b0;
      body_valid_2 <= body_valid;
      body_byte    <= reply_read_data;
      rad_byte     <= head_rad[8*(3'd7 - rad_next) +: 8];

      case (state)
        P_IDLE: begin
          per_chunk <= 6'd44 - 6'(head_lct[3:1]);
          remaining <= head_reply_length - chunk_offset;
          source    <= chunk_offset;
          index     <= '0;
          crc4      <= '0;
          crc8      <= '0;
          if (head_valid && !down_rep_ready && !pop) state <= P_SIZE;
        end

        // chunk size, a cycle away from the box writes
        P_SIZE: begin
          last        <= (remaining <= 9'(per_chunk));
          part        <= (remaining <= 9'(per_chunk)) ? remaining[5:0] : per_chunk;
          header_left <= 4'd2 + 4'(head_lct[3:1]);
          state       <= P_HEADER;
        end

        P_HEADER: begin
          box_write   <= 1'b1;
          box_address <= index;
          box_data    <= header_byte;
          crc4        <= crc4_nibble(crc4_nibble(crc4, plain_byte[7:4]), plain_byte[3:0]);
          index       <= index + 6'd1;
          header_left <= header_left - 4'd1;
          body_left   <= part;
          length_byte <= {1'b0, head_path, part + 6'd1};
          if (header_left == 4'd0) state <= P_BODY;
        end

        P_BODY: begin
          if (body_left != 6'd0) begin
            source     <= source + 9'd1;
            body_left  <= body_left - 6'd1;
            body_valid <= 1'b1;
          end
          if (body_valid_2) begin
            box_write   <= 1'b1;
            box_address <= index;
            box_data    <= body_byte;
            index       <= index + 6'd1;
            crc8        <= crc8_byte(crc8, body_byte);
          end
          if (body_left == 6'd0 && !body_valid && !body_valid_2) state <= P_CHECK;
        end

        P_CHECK: begin
          box_write   <= 1'b1;
          box_address <= index;
          box_data    <= crc8;
          index       <= index + 6'd1;
          state       <= P_FILL;
        end

        P_FILL: begin
          box_write   <= 1'b1;
          box_address <= index;
          box_data    <= 8'h00;
          index       <= index + 6'd1;
          if (index >= 6'd47) begin
            down_rep_set <= 1'b1;
            started      <= first;
            state        <= P_POSTED;
          end
        end

        default: begin
          if (down_rep_cleared) begin
            if (last) begin
              pop          <= 1'b1;
              chunk_offset <= '0;
            end else begin
              chunk_offset <= source;
            end
            state <= P_IDLE;
          end
        end
      endcase
    end
  end

endmodule
