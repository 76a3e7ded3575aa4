module aux_engine (
  input  logic        clk,
  input  logic        rst,

  input  logic        aux_request_valid,
  input  logic [7:0]  aux_request_data,
  input  logic        aux_request_end,
  input  logic        aux_request_good,
  input  logic        aux_request_toggle,

  output logic        aux_reply_valid,
  input  logic        aux_reply_ready,
  output logic [7:0]  aux_reply_data,
  output logic        aux_reply_last,

  output logic        access_request,
  output logic        access_write,
  output logic [19:0] access_address,
  output logic [7:0]  access_wdata,
  input  logic [7:0]  access_rdata,
  output logic        alloc_apply,

  input  logic        box_busy,
  output logic        reply_sent
);

  localparam logic [3:0] NATIVE_WRITE = 4'h8;
  localparam logic [3:0] NATIVE_READ  = 4'h9;

  typedef enum logic [2:0] {AUX_IDLE, AUX_ACCESS, AUX_SETTLE, AUX_SEND} aux_state_t;

  // request capture
  logic [7:0] request [20];
  logic [4:0] request_count, frame_count;
  logic       start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_count <= '0;
      frame_count   <= '0;
      start         <= 1'b0;
    end else begin
      start <= aux_request_end && aux_request_good;
      if (aux_request_end) frame_count <= request_count;
      if (aux_request_end) request_count <= '0;
      else if (aux_request_valid && request_count != 5'd20) request_count <= request_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (aux_request_valid && request_count != 5'd20) request[request_count] <= aux_request_data;
  end

  // decode
  logic [3:0]  command;
  logic [19:0] address;
  logic [4:0]  length, data_count, write_count;

  assign command      = request[0][7:4];
  assign address      = {request[0][3:0], request[1], request[2]};
  assign length       = 5'(request[3][3:0]) + 5'd1;
  assign data_count   = (frame_count > 5'd4) ? frame_count - 5'd4 : 5'd0;
  assign write_count  = (data_count < length) ? data_count : length;

  // execution
  aux_state_t state;
  logic       executed, last_toggle;
  logic [7:0] reply [17];
  logic [4:0] reply_length, issue_index, issue_total, capture_index, send_index;

  // the access address counts from the request's address, so the last one
  // written is access_pointer - 1 when the accesses end
  logic [20:0] access_pointer;
  logic        starts_low;
  logic        issue_write, issue_phase, includes_alloc;
  logic [2:0] in_flight;
  logic [2:0] settle;

  assign access_request = (state == AUX_ACCESS) && (issue_index != issue_total) && issue_phase;
  assign access_write   = issue_write;
  assign access_address = access_pointer[19:0];
  assign access_wdata   = request[5'd4 + issue_index];

  assign aux_reply_valid = (state == AUX_SEND);
  assign aux_reply_data  = reply[send_index];
  assign aux_reply_last  = (send_index == reply_length - 5'd1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= AUX_IDLE;
      executed       <= 1'b0;
      last_toggle    <= 1'b0;
      reply_length   <= 5'd1;
      issue_index    <= '0;
      issue_total    <= '0;
      issue_write    <= 1'b0;
      issue_phase    <= 1'b0;
      access_pointer <= '0;
      starts_low     <= 1'b0;
      includes_alloc <= 1'b0;
      capture_index  <= '0;
      in_flight      <= '0;
      settle         <= '0;
      send_index     <= '0;
      alloc_apply    <= 1'b0;
      reply_sent     <= 1'b0;
      for (int i = 0; i < 17; i++) reply[i] <= '0;
    end else begin
      alloc_apply <= 1'b0;
      reply_sent  <= 1'b0;
      in_flight   <= {in_flight[1:0], access_request && !access_write};

      // read data returns three cycles after its request
      if (in_flight[2]) begin
        reply[5'd1 + capture_index] <= access_rdata;
        capture_index <= capture_index + 5'd1;
      end

      case (state)
        AUX_IDLE: begin
          if (start) begin
            send_index <= '0;
            // a repeated toggle means the front end lost the reply
            if (executed && aux_request_toggle == last_toggle) begin
              state <= AUX_SEND;
            end else begin
              executed       <= 1'b1;
              last_toggle    <= aux_request_toggle;
              reply[0]       <= 8'h00;
              reply_length   <= 5'd1;
              issue_index    <= '0;
              issue_phase    <= 1'b1;
              access_pointer <= 21'(address);
              starts_low     <= (address <= 20'h001C2);
              capture_index  <= '0;
              state          <= AUX_SEND;
              if (frame_count >= 5'd4 && command == NATIVE_READ) begin
                issue_write  <= 1'b0;
                issue_total  <= 5'(request[3][3:0]) + 5'd1;
                reply_length <= 5'(request[3][3:0]) + 5'd2;
                state        <= AUX_ACCESS;
              end else if (frame_count >= 5'd4 && command == NATIVE_WRITE) begin
                issue_write <= 1'b1;
                issue_total <= '0;
                state       <= AUX_ACCESS;
              end else if (frame_count >= 5'd4 && !command[3]) begin
                // no I2C device behind the branch
                reply[0] <= 8'h40;
              end
            end
          end
        end

        AUX_ACCESS: begin
          // the write count needs the captured frame length, one cycle late
          if (issue_write && issue_index == 5'd0 && issue_phase && issue_total == 5'd0) begin
            issue_total <= write_count;
            issue_phase <= 1'b0;
          end else begin
            issue_phase <= !issue_phase;
            if (access_request) begin
              issue_index    <= issue_index + 5'd1;
              access_pointer <= access_pointer + 21'd1;
            end
            if (issue_index == issue_total && in_flight == 3'd0 && !access_request) begin
              settle <= '0;
              state  <= AUX_SETTLE;
            end
          end
        end

        AUX_SETTLE: begin
          // a completed chunk is copied out of DOWN_REQ before the reply leaves
          if (settle == 3'd0) includes_alloc <= issue_write && (issue_total != 5'd0) && starts_low &&
                                                (access_pointer >= 21'h001C3);
          if (settle == 3'd1) alloc_apply <= includes_alloc;
          if (settle != 3'd4) settle <= settle + 3'd1;
          else if (!box_busy) state <= AUX_SEND;
        end

        default: begin
          if (aux_reply_ready) begin
            send_index <= send_index + 5'd1;
            if (aux_reply_last) begin
              reply_sent <= 1'b1;
              state      <= AUX_IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
