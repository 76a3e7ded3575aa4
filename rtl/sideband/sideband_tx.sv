module sideband_tx #(
  parameter int IDLE_CYCLES = 1800
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       aligned,
  input  logic       hpd,
  input  logic [1:0] irq_count,

  input  logic       reply_valid,
  output logic       reply_ready,
  input  logic [7:0] reply_data,
  input  logic       reply_last,
  input  logic       reply_coming,

  output logic       line,
  output logic       frame_sent,
  output logic [1:0] sent_irq_count
);

  localparam int GAP_CYCLES  = 16;
  localparam int MAX_PAYLOAD = 20;
  localparam int GW          = $clog2(IDLE_CYCLES + 1);

  localparam logic [2:0] TYPE_STATUS = 3'd0;
  localparam logic [2:0] TYPE_REPLY  = 3'd1;

  // reply queue
  // payload bytes beyond the frame limit are dropped at the input, so a
  // reply never runs into the next one
  logic [7:0] payload [32];
  logic [4:0] payload_head, payload_tail;
  logic [5:0] payload_count;
  logic [4:0] length_fifo [4];
  logic [1:0] length_head, length_tail;
  logic [2:0] length_count;
  logic [4:0] frame_bytes;
  logic       accept, store, payload_pop, length_pop;

  assign reply_ready = (payload_count != 6'd32) && (length_count != 3'd4);
  assign accept      = reply_valid && reply_ready;
  assign store       = accept && (frame_bytes != 5'(MAX_PAYLOAD));

  always_ff @(posedge clk) begin
    if (store) payload[payload_tail] <= reply_data;
    if (accept && reply_last) length_fifo[length_tail] <= store ? frame_bytes + 5'd1 : frame_bytes;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      payload_head  <= '0;
      payload_tail  <= '0;
      payload_count <= '0;
      length_head   <= '0;
      length_tail   <= '0;
      length_count  <= '0;
      frame_bytes   <= '0;
    end else begin
      payload_head  <= payload_head + 5'(payload_pop);
      payload_tail  <= payload_tail + 5'(store);
      payload_count <= payload_count + 6'(store) - 6'(payload_pop);
      length_head   <= length_head + 2'(length_pop);
      length_tail   <= length_tail + 2'(accept && reply_last);
      length_count  <= length_count + 3'(accept && reply_last) - 3'(length_pop);
      if (accept) frame_bytes <= reply_last ? 5'd0 : frame_bytes + 5'(store);
    end
  end

  // framer
  typedef enum logic [2:0] {
    TX_IDLE, TX_START, TX_HEADER, TX_LENGTH, TX_PAYLOAD, TX_CHECK, TX_END
  } tx_state_t;

  tx_state_t     state;
  logic [2:0]    phase, bit_index;
  logic [7:0]    shifter;
  logic [7:0]    crc, crc_next;
  logic [7:0]    next_byte;
  logic [4:0]    remaining;
  logic          reply_frame;
  logic [GW-1:0] gap;
  logic          fresh;
  logic [3:0]    sent_fields;
  logic [3:0]    fields;
  logic          byte_end, start_reply, start_status;

  assign fields         = {irq_count, hpd, aligned};
  assign sent_irq_count = sent_fields[3:2];
  assign byte_end     = (state != TX_IDLE) && (phase == 3'd7) && (bit_index == 3'd7);
  assign start_reply  = (state == TX_IDLE) && (gap >= GW'(GAP_CYCLES)) && (length_count != 3'd0);

  // a changed header field goes out in a status frame as soon as the gap
  // allows, so a new irq_count or alignment state never waits for the idle timer
  // while a reply is being prepared only the idle interval starts a status
  // frame, so the reply follows its request at once and the interval holds
  assign start_status = (state == TX_IDLE) && (gap >= GW'(GAP_CYCLES)) &&
                        ((gap == GW'(IDLE_CYCLES)) || !reply_coming) &&
                        ((gap == GW'(IDLE_CYCLES)) || fresh || (fields != sent_fields));

  // next byte, chosen at the end of the current one
  // each state names the byte that is loaded next
  always_comb begin
    next_byte   = 8'hD5;
    payload_pop = 1'b0;
    case (state)
      TX_HEADER:  next_byte = {1'b0, reply_frame ? TYPE_REPLY : TYPE_STATUS, fields};
      TX_LENGTH:  next_byte = reply_frame ? {3'd0, length_fifo[length_head]} : 8'd0;
      TX_PAYLOAD: begin
        next_byte   = payload[payload_head];
        payload_pop = byte_end;
      end
      TX_CHECK:   next_byte = crc;
      default:    ;
    endcase
  end

  assign length_pop = byte_end && (state == TX_END) && reply_frame;

  sideband_crc8 u_crc (.crc_in(crc), .data(next_byte), .crc_out(crc_next));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= TX_IDLE;
      phase       <= '0;
      bit_index   <= '0;
      shifter     <= '0;
      crc         <= '0;
      remaining   <= '0;
      reply_frame <= 1'b0;
      gap         <= '0;
      fresh       <= 1'b1;
      sent_fields <= '0;
      line        <= 1'b0;
      frame_sent  <= 1'b0;
    end else begin
      frame_sent <= 1'b0;

      // a 1 is sent low then high, a 0 high then low
      line <= (state != TX_IDLE) && (phase[2] ? shifter[0] : !shifter[0]);

      if (state == TX_IDLE) begin
        if (gap != GW'(IDLE_CYCLES)) gap <= gap + 1'b1;
        if (start_reply || start_status) begin
          state       <= TX_START;
          reply_frame <= start_reply;
          shifter     <= 8'h55;
          crc         <= '0;
          phase       <= '0;
          bit_index   <= '0;
        end
      end else begin
        phase <= phase + 3'd1;
        if (phase == 3'd7) begin
          bit_index <= bit_index + 3'd1;
          shifter   <= {1'b0, shifter[7:1]};
        end

        if (byte_end) begin
          shifter <= next_byte;
          case (state)
            TX_START:   state <= TX_HEADER;
            TX_HEADER: begin
              crc         <= crc_next;
              sent_fields <= fields;
              fresh       <= 1'b0;
              state       <= TX_LENGTH;
            end
            TX_LENGTH: begin
              crc       <= crc_next;
              remaining <= next_byte[4:0];
              if (next_byte == 8'd0) state <= TX_CHECK;
              else                   state <= TX_PAYLOAD;
            end
            TX_PAYLOAD: begin
              crc       <= crc_next;
              remaining <= remaining - 5'd1;
              if (remaining == 5'd1) state <= TX_CHECK;
            end
            TX_CHECK:   state <= TX_END;
            default: begin
              state      <= TX_IDLE;
              gap        <= '0;
              frame_sent <= 1'b1;
            end
          endcase
        end
      end
    end
  end

endmodule
