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

  typedef enum logic [2:0] {P_IDLE, P_HEADER, P_BODY, P_CHECK, P_FILL, P_POSTED} post_state_t;

  post_state_t state;
  logic [8:0]  chunk_offset, remaining, part;
  logic [5:0]  header_length, per_chunk, index, body_issue;
  logic        first, last;
  logic [3:0]  crc4;
  logic [7:0]  crc8;
  logic        body_valid, body_valid_2;
  logic [5:0]  body_index, body_index_2;
  logic [7:0]  body_byte;
  logic        box_write;
  logic [5:0]  box_address;
  logic [7:0]  box_data, header_byte;
  logic [3:0]  flags;

  // chunk geometry, held from the start of a build until its box is freed
  always_ff @(posedge clk) begin
    if (state == P_IDLE) begin
      header_length <= 6'd3 + 6'(head_lct[3:1]);
      per_chunk     <= 6'd47 - 6'd3 - 6'(head_lct[3:1]);
      remaining     <= head_reply_length - chunk_offset;
    end
  end

  assign last  = (remaining <= 9'(per_chunk));
  assign part  = last ? remaining : 9'(per_chunk);
  assign first = (chunk_offset == 9'd0);
  assign flags = {first, last, 1'b0, head_seqno};

  always_comb begin
    if (index == 6'd0) header_byte = {head_lct, 4'd0};
    else if (index == header_length - 6'd2) header_byte = {1'b0, head_path, part[5:0] + 6'd1};
    else if (index == header_length - 6'd1) header_byte = {flags, crc4_nibble(crc4, flags)};
    else header_byte = head_rad[8*(3'd7 - index[2:0]) +: 8];
  end

  assign reply_read_address = {head_reply_slot, chunk_offset + 9'(body_issue)};

  always_comb begin
    box_write   = 1'b0;
    box_address = index;
    box_data    = 8'h00;
    case (state)
      P_HEADER: begin
        box_write = 1'b1;
        box_data  = header_byte;
      end
      P_BODY: begin
        box_write   = body_valid_2;
        box_address = header_length + body_index_2;
        box_data    = body_byte;
      end
      P_CHECK: begin
        box_write   = 1'b1;
        box_address = header_length + 6'(part);
        box_data    = crc8;
      end
      P_FILL: box_write = 1'b1;
      default: ;
    endcase
  end

  msg_ram #(.DEPTH(64), .WIDTH(8)) u_down_rep (
    .clk,
    .write(box_write), .write_address(box_address), .write_data(box_data),
    .read_address(box_read_offset), .read_data(box_read_data)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= P_IDLE;
      chunk_offset <= '0;
      index        <= '0;
      body_issue   <= '0;
      body_valid   <= 1'b0;
      body_index   <= '0;
      body_valid_2 <= 1'b0;
      body_index_2 <= '0;
      body_byte    <= '0;
      crc4         <= '0;
      crc8         <= '0;
      pop          <= 1'b0;
      down_rep_set <= 1'b0;
      started      <= 1'b0;
    end else begin
      pop          <= 1'b0;
      down_rep_set <= 1'b0;
      started      <= 1'b0;
      body_valid   <= 1'b0;

      // the block RAM output is registered before the box and the check
      body_valid_2 <= body_valid;
      body_index_2 <= body_index;
      body_byte    <= reply_read_data;

      case (state)
        P_IDLE: begin
          index <= '0;
          crc4  <= '0;
          crc8  <= '0;
          if (head_valid && !down_rep_ready && !pop) state <= P_HEADER;
        end

        P_HEADER: begin
          crc4  <= crc4_nibble(crc4_nibble(crc4, header_byte[7:4]), header_byte[3:0]);
          index <= index + 6'd1;
          if (index == header_length - 6'd1) begin
            body_issue <= '0;
            state      <= P_BODY;
          end
        end

        // reply bytes are ready two cycles after their address
        P_BODY: begin
          if (9'(body_issue) != part) begin
            body_issue <= body_issue + 6'd1;
            body_valid <= 1'b1;
            body_index <= body_issue;
          end
          if (body_valid_2) crc8 <= crc8_byte(crc8, body_byte);
          if (9'(body_issue) == part && !body_valid && !body_valid_2) state <= P_CHECK;
        end

        P_CHECK: begin
          index <= header_length + 6'(part) + 6'd1;
          state <= P_FILL;
        end

        P_FILL: begin
          index <= index + 6'd1;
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
              chunk_offset <= chunk_offset + 9'(per_chunk);
            end
            state <= P_IDLE;
          end
        end
      endcase
    end
  end

endmodule
