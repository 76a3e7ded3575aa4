module host_command (
  input  logic        clk_usb,
  input  logic        rst_usb,

  output logic        rx_request,
  output logic [3:0]  rx_request_count,
  input  logic        rx_valid,
  input  logic [7:0]  rx_data,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,

  output logic        reg_req_push,
  input  logic        reg_req_full,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  output logic [7:0]  reg_req_tag,

  input  logic        reg_rsp_empty,
  output logic        reg_rsp_pop,
  input  logic [7:0]  reg_rsp_status,
  input  logic [31:0] reg_rsp_rdata,
  input  logic [7:0]  reg_rsp_tag,

  output logic        dump_req_push,
  input  logic        dump_req_full,
  output logic [23:0] dump_req_addr,
  output logic [23:0] dump_req_count,
  output logic [7:0]  dump_req_tag,

  input  logic        dump_data_empty,
  output logic        dump_data_pop,
  input  logic [33:0] dump_data,

  input  logic        sdram_in_reset
);

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_DUMP  = 8'h03;
  localparam logic [7:0] TRAILER  = 8'h84;

  localparam logic [7:0] STATUS_BUS_ERROR = 8'd1;
  localparam logic [7:0] STATUS_UNKNOWN   = 8'd2;
  localparam logic [7:0] STATUS_PADDED    = 8'd4;

  localparam logic [15:0] RESET_CONTROL = 16'h000C;
  localparam int          RESET_USB_BIT = 3;

  typedef enum logic [3:0] {
    CMD_START, CMD_OPCODE, CMD_ARGS, CMD_ISSUE, CMD_WAIT_REGISTER,
    CMD_WAIT_HEADER, CMD_DATA, CMD_SKIP, CMD_TRAILER, CMD_REPLY, CMD_HALT
  } cmd_state_t;

  cmd_state_t state;

  // request fields
  logic [7:0] opcode;
  logic [7:0] arg [7];
  logic [2:0] arg_index, arg_last;

  logic [7:0]  tag;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [23:0] dump_address, dump_count;

  assign tag          = arg[0];
  assign address      = {arg[2], arg[1]};
  assign write_data   = {arg[6], arg[5], arg[4], arg[3]};
  assign dump_address = {arg[3], arg[2], arg[1]};
  assign dump_count   = {arg[6], arg[5], arg[4]};

  assign reg_req_write = (opcode == OP_WRITE);
  assign reg_req_addr  = address;
  assign reg_req_wdata = write_data;
  assign reg_req_tag   = tag;

  assign dump_req_addr  = dump_address;
  assign dump_req_count = dump_count;
  assign dump_req_tag   = tag;

  // a write that sets the usb bit of RESET_CONTROL gets no response, and the
  // engine reads nothing more until the reset, so no later command is cut
  logic quiet_write;
  assign quiet_write = (opcode == OP_WRITE) && (address == RESET_CONTROL) && write_data[RESET_USB_BIT];

  // response serializer, first byte in bits 7:0
  logic [55:0] out_bytes;
  logic [2:0]  out_left;
  logic        out_shift, out_free;
  logic        out_load;
  logic [55:0] out_load_bytes;
  logic [2:0]  out_load_count;

  assign tx_valid  = (out_left != 3'd0);
  assign tx_data   = out_bytes[7:0];
  assign out_shift = tx_valid & tx_ready;
  assign out_free  = (out_left == 3'd0) || (out_left == 3'd1 && tx_ready);

  // dump stream
  logic        entry_first, entry_last;
  logic [7:0]  entry_status;
  logic [23:0] entry_count;
  logic [23:0] words_left;
  logic        tail_seen, abort;

  // trailer
  logic [7:0]  header_status, trailer_status;
  logic [23:0] valid_words;
  logic        padded;

  assign trailer_status = (header_status != 8'd0) ? header_status
                        : padded                  ? STATUS_PADDED : 8'd0;

  assign entry_first  = dump_data[32];
  assign entry_last   = dump_data[33];
  assign entry_status = dump_data[31:24];
  assign entry_count  = (entry_status == 8'd0) ? dump_data[23:0] : 24'd0;

  // a response always carries the word count of its header. after an sdram
  // reset or an early last flag the remaining words go out as zeros, so the
  // host keeps its framing, and the trailer tells it where the zeros began.
  logic data_slot, data_fill;
  assign data_slot = (state == CMD_DATA) && out_free && (words_left != 24'd0);
  assign data_fill = abort || tail_seen;

  always_comb begin
    rx_request       = 1'b0;
    rx_request_count = 4'd0;
    reg_req_push     = 1'b0;
    reg_rsp_pop      = 1'b0;
    dump_req_push    = 1'b0;
    dump_data_pop    = 1'b0;
    out_load         = 1'b0;
    out_load_bytes   = '0;
    out_load_count   = 3'd0;

    case (state)
      CMD_START: begin
        rx_request       = 1'b1;
        rx_request_count = 4'd1;
      end

      CMD_OPCODE: begin
        if (rx_valid) begin
          case (rx_data)
            OP_READ: begin
              rx_request       = 1'b1;
              rx_request_count = 4'd3;
            end
            OP_WRITE, OP_DUMP: begin
              rx_request       = 1'b1;
              rx_request_count = 4'd7;
            end
            default: begin
              out_load       = 1'b1;
              out_load_bytes = {32'd0, STATUS_UNKNOWN, rx_data, 8'hFF};
              out_load_count = 3'd3;
            end
          endcase
        end
      end

      CMD_ISSUE: begin
        if (opcode == OP_DUMP) begin
          if (sdram_in_reset) begin
            out_load       = 1'b1;
            out_load_bytes = {32'd0, STATUS_BUS_ERROR, tag, 8'h83};
            out_load_count = 3'd6;
          end else begin
            dump_req_push = !dump_req_full;
          end
        end else begin
          reg_req_push = !reg_req_full;
        end
      end

      CMD_WAIT_REGISTER: begin
        if (!reg_rsp_empty) begin
          reg_rsp_pop = 1'b1;
          if (!quiet_write) begin
            out_load = 1'b1;
            if (opcode == OP_READ) begin
              out_load_bytes = {reg_rsp_rdata, reg_rsp_status, reg_rsp_tag, 8'h81};
              out_load_count = 3'd7;
            end else begin
              out_load_bytes = {32'd0, reg_rsp_status, reg_rsp_tag, 8'h82};
              out_load_count = 3'd3;
            end
          end
        end
      end

      CMD_WAIT_HEADER: begin
        if (abort || sdram_in_reset) begin
          out_load       = 1'b1;
          out_load_bytes = {32'd0, STATUS_BUS_ERROR, tag, 8'h83};
          out_load_count = 3'd6;
        end else if (!dump_data_empty) begin
          dump_data_pop = 1'b1;
          if (entry_first) begin
            out_load       = 1'b1;
            out_load_bytes = {8'd0, entry_count, entry_status, tag, 8'h83};
            out_load_count = 3'd6;
          end
        end
      end

      CMD_DATA: begin
        if (data_slot) begin
          if (data_fill) begin
            out_load       = 1'b1;
            out_load_count = 3'd4;
          end else if (!dump_data_empty) begin
            dump_data_pop  = 1'b1;
            out_load       = 1'b1;
            out_load_bytes = {24'd0, dump_data[31:0]};
            out_load_count = 3'd4;
          end
        end
      end

      CMD_SKIP: begin
        dump_data_pop = !abort && !sdram_in_reset && !dump_data_empty;
      end

      CMD_TRAILER: begin
        if (out_free) begin
          out_load       = 1'b1;
          out_load_bytes = {8'd0, valid_words, trailer_status, tag, TRAILER};
          out_load_count = 3'd6;
        end
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk_usb or posedge rst_usb) begin
    if (rst_usb) begin
      state         <= CMD_START;
      opcode        <= '0;
      arg_index     <= '0;
      arg_last      <= '0;
      out_bytes     <= '0;
      out_left      <= '0;
      words_left    <= '0;
      tail_seen     <= 1'b0;
      abort         <= 1'b0;
      header_status <= '0;
      valid_words   <= '0;
      padded        <= 1'b0;
      for (int i = 0; i < 7; i++) arg[i] <= '0;
    end else begin
      // serializer
      if (out_load) begin
        out_bytes <= out_load_bytes;
        out_left  <= out_load_count;
      end else if (out_shift) begin
        out_bytes <= out_bytes >> 8;
        out_left  <= out_left - 3'd1;
      end

      // dump abort on an sdram reset
      if (state == CMD_WAIT_HEADER || state == CMD_DATA || state == CMD_SKIP) begin
        if (sdram_in_reset) abort <= 1'b1;
      end else begin
        abort <= 1'b0;
      end

      case (state)
        CMD_START: begin
          header_status <= '0;
          valid_words   <= '0;
          padded        <= 1'b0;
          state         <= CMD_OPCODE;
        end

        CMD_OPCODE: begin
          if (rx_valid) begin
            opcode    <= rx_data;
            arg_index <= '0;
            case (rx_data)
              OP_READ:           begin arg_last <= 3'd2; state <= CMD_ARGS; end
              OP_WRITE, OP_DUMP: begin arg_last <= 3'd6; state <= CMD_ARGS; end
              default:           state <= CMD_REPLY;
            endcase
          end
        end

        CMD_ARGS: begin
          if (rx_valid) begin
            arg[arg_index] <= rx_data;
            arg_index      <= arg_index + 3'd1;
            if (arg_index == arg_last) state <= CMD_ISSUE;
          end
        end

        CMD_ISSUE: begin
          if (out_load) begin
            header_status <= STATUS_BUS_ERROR;
            state         <= CMD_TRAILER;
          end else if (dump_req_push) begin
            state <= CMD_WAIT_HEADER;
          end else if (reg_req_push) begin
            state <= CMD_WAIT_REGISTER;
          end
        end

        CMD_WAIT_REGISTER: begin
          if (reg_rsp_pop) begin
            if (quiet_write) state <= CMD_HALT;
            else             state <= CMD_REPLY;
          end
        end

        CMD_WAIT_HEADER: begin
          if (out_load && (abort || sdram_in_reset)) begin
            header_status <= STATUS_BUS_ERROR;
            state         <= CMD_TRAILER;
          end else if (out_load) begin
            header_status <= entry_status;
            words_left    <= entry_count;
            tail_seen     <= entry_last;
            state         <= CMD_DATA;
          end
        end

        CMD_DATA: begin
          if (data_slot && out_load) begin
            words_left <= words_left - 24'd1;
            if (dump_data_pop) valid_words <= valid_words + 24'd1;
            else               padded      <= 1'b1;
            if (dump_data_pop && entry_last) tail_seen <= 1'b1;
          end
          if (words_left == 24'd0 && out_left == 3'd0) begin
            if (tail_seen || abort) state <= CMD_TRAILER;
            else                    state <= CMD_SKIP;
          end
        end

        CMD_SKIP: begin
          if (abort || sdram_in_reset || (dump_data_pop && entry_last)) state <= CMD_TRAILER;
        end

        CMD_TRAILER: begin
          if (out_load) state <= CMD_REPLY;
        end

        CMD_REPLY: begin
          if (out_left == 3'd0) state <= CMD_START;
        end

        default: ;
      endcase
    end
  end

endmodule
