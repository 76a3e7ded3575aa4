module sideband_rx (
  input  logic       clk,
  input  logic       rst,

  input  logic       line,

  output logic       frame_good,
  output logic       frame_bad,

  output logic       status_valid,
  output logic       status_training,
  output logic       status_source,
  output logic [3:0] status_lanes,

  output logic       aux_valid,
  output logic [7:0] aux_data,
  output logic       aux_end,
  output logic       aux_good,
  output logic       aux_toggle
);

  localparam int MAX_PAYLOAD = 20;

  localparam logic [2:0] TYPE_STATUS  = 3'd0;
  localparam logic [2:0] TYPE_REQUEST = 3'd1;

  // bit recovery
  // a transition six or more cycles after the last accepted one is the next
  // mid-cell transition, so the decoder re-times on every bit and skips the
  // cell boundary transitions, which come about four cycles after it
  logic       line_q;
  logic [3:0] since;
  logic       bit_valid, bit_value, idle;

  assign bit_valid = (line != line_q) && (since >= 4'd6);
  assign bit_value = line;
  assign idle      = (since >= 4'd12);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      line_q <= 1'b0;
      since  <= 4'd15;
    end else begin
      line_q <= line;
      if (bit_valid)           since <= 4'd0;
      else if (since != 4'd15) since <= since + 4'd1;
    end
  end

  // framing
  // last four preamble bits and the start byte, oldest bit in bit 0
  localparam logic [11:0] SYNC = 12'hD55;

  typedef enum logic [1:0] {RX_SEARCH, RX_FRAME, RX_WAIT_IDLE} rx_state_t;

  rx_state_t   state;
  logic [10:0] window;
  logic [6:0]  shifter;
  logic [7:0]  byte_value;
  logic [2:0]  bit_count;
  logic [4:0]  byte_index;
  logic [4:0]  remaining;
  logic [5:0]  header;
  logic [7:0]  crc, crc_next;
  logic        byte_done;
  logic        in_payload, in_check;
  logic        header_bad, length_bad;

  assign byte_value = {bit_value, shifter};
  assign byte_done  = (state == RX_FRAME) && bit_valid && (bit_count == 3'd7);
  assign in_payload = (byte_index >= 5'd2) && (remaining != 5'd0);
  assign in_check   = (byte_index >= 5'd2) && (remaining == 5'd0);

  assign header_bad = (byte_value[2:0] != TYPE_STATUS) && (byte_value[2:0] != TYPE_REQUEST);
  assign length_bad = (byte_value > 8'(MAX_PAYLOAD)) ||
                      ((header[2:0] == TYPE_STATUS) && (byte_value != 8'd1));

  sideband_crc8 u_crc (.crc_in(crc), .data(byte_value), .crc_out(crc_next));

  assign aux_toggle = header[5];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= RX_SEARCH;
      window          <= '0;
      shifter         <= '0;
      bit_count       <= '0;
      byte_index      <= '0;
      remaining       <= '0;
      header          <= '0;
      crc             <= '0;
      frame_good      <= 1'b0;
      frame_bad       <= 1'b0;
      status_valid    <= 1'b0;
      status_training <= 1'b0;
      status_source   <= 1'b0;
      status_lanes    <= '0;
      aux_valid       <= 1'b0;
      aux_data        <= '0;
      aux_end         <= 1'b0;
      aux_good        <= 1'b0;
    end else begin
      frame_good   <= 1'b0;
      frame_bad    <= 1'b0;
      status_valid <= 1'b0;
      aux_valid    <= 1'b0;
      aux_end      <= 1'b0;

      case (state)
        RX_SEARCH: begin
          if (idle) begin
            window <= '0;
          end else if (bit_valid) begin
            window <= {bit_value, window[10:1]};
            if ({bit_value, window} == SYNC) begin
              state      <= RX_FRAME;
              bit_count  <= '0;
              byte_index <= '0;
              crc        <= '0;
            end
          end
        end

        RX_FRAME: begin
          if (idle) begin
            // line went quiet inside a frame
            frame_bad <= 1'b1;
            aux_end   <= (byte_index != 5'd0) && (header[2:0] == TYPE_REQUEST);
            aux_good  <= 1'b0;
            state     <= RX_SEARCH;
            window    <= '0;
          end else if (bit_valid) begin
            shifter   <= byte_value[7:1];
            bit_count <= bit_count + 3'd1;
          end

          if (!idle && byte_done) begin
            byte_index <= byte_index + 5'd1;
            crc        <= crc_next;

            if (byte_index == 5'd0) begin
              header <= byte_value[5:0];
              if (header_bad) begin
                frame_bad <= 1'b1;
                state     <= RX_WAIT_IDLE;
              end
            end else if (byte_index == 5'd1) begin
              remaining <= byte_value[4:0];
              if (length_bad) begin
                frame_bad <= 1'b1;
                aux_end   <= (header[2:0] == TYPE_REQUEST);
                aux_good  <= 1'b0;
                state     <= RX_WAIT_IDLE;
              end
            end else if (in_payload) begin
              remaining <= remaining - 5'd1;
              if (byte_index == 5'd2) status_lanes <= byte_value[3:0];
              aux_valid <= (header[2:0] == TYPE_REQUEST);
              aux_data  <= byte_value;
            end else if (in_check) begin
              frame_good      <= (byte_value == crc);
              frame_bad       <= (byte_value != crc);
              status_valid    <= (byte_value == crc) && (header[2:0] == TYPE_STATUS);
              status_training <= header[3];
              status_source   <= header[4];
              aux_end         <= (header[2:0] == TYPE_REQUEST);
              aux_good        <= (byte_value == crc);
              state           <= RX_WAIT_IDLE;
            end
          end
        end

        default: begin
          if (idle) begin
            state  <= RX_SEARCH;
            window <= '0;
          end
        end
      endcase
    end
  end

endmodule
