module msg_up (
  input  logic        clk,
  input  logic        rst,

  input  logic        data_write,
  input  logic        data_read,
  input  logic [5:0]  data_address,
  input  logic [31:0] data_wdata,
  output logic        data_done,
  output logic [31:0] data_rdata,

  input  logic        post,
  input  logic [5:0]  post_length,
  input  logic        up_request_enable,

  input  logic        box_write,
  input  logic [5:0]  box_offset,
  input  logic [7:0]  box_data,
  input  logic        body_valid,
  input  logic [5:0]  body_index,
  input  logic        body_nak,
  input  logic        chunk_end,
  input  logic        chunk_good,

  input  logic [5:0]  box_read_offset,
  output logic [7:0]  box_read_data,
  input  logic        up_req_ready,
  output logic        up_req_set,
  output logic        posted,
  output logic [6:0]  posted_id,

  output logic [3:0]  status
);

  // UP_DATA accesses, one byte per cycle
  logic [2:0]  step;
  logic        reading, writing;
  logic [5:0]  byte_address;
  logic        current, incoming;
  logic [7:0]  copy_rdata;
  logic        buffer_write;

  assign byte_address = data_address + 6'(step[1:0]);
  assign buffer_write = writing && !step[2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step       <= '0;
      reading    <= 1'b0;
      writing    <= 1'b0;
      data_done  <= 1'b0;
      data_rdata <= '0;
    end else begin
      data_done <= 1'b0;
      if (data_write || data_read) begin
        step    <= '0;
        writing <= data_write;
        reading <= data_read;
      end else if (writing || reading) begin
        step <= step + 3'd1;
        // read data of step s arrives in step s + 1
        if (reading && step != 3'd0) data_rdata[8*(step - 3'd1) +: 8] <= copy_rdata;
        if (step == 3'd4) begin
          writing   <= 1'b0;
          reading   <= 1'b0;
          data_done <= 1'b1;
        end
      end
    end
  end

  // up buffer
  logic [5:0] copy_index;
  logic [7:0] buffer_rdata;

  msg_ram #(.DEPTH(64), .WIDTH(8)) u_buffer (
    .clk,
    .write(buffer_write), .write_address(byte_address), .write_data(data_wdata[8*step[1:0] +: 8]),
    .read_address(copy_index), .read_data(buffer_rdata)
  );

  // UP_REP copy: a chunk is written into one half while the other is read
  msg_ram #(.DEPTH(128), .WIDTH(8)) u_up_rep (
    .clk,
    .write(box_write), .write_address({incoming, box_offset}), .write_data(box_data),
    .read_address({current, byte_address}), .read_data(copy_rdata)
  );

  // posting into UP_REQ
  logic       pending, copying, copy_valid, refused, received, nak, nak_incoming;
  logic [5:0] length, copy_written, header_length;
  logic       up_box_write;
  logic [7:0] up_box_data;

  assign up_box_write = copy_valid;
  assign up_box_data  = (copy_written < length) ? buffer_rdata : 8'h00;

  msg_ram #(.DEPTH(64), .WIDTH(8)) u_up_req (
    .clk,
    .write(up_box_write), .write_address(copy_written), .write_data(up_box_data),
    .read_address(box_read_offset), .read_data(box_read_data)
  );

  assign status = {refused, nak, received, pending || up_req_set || up_req_ready};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending       <= 1'b0;
      copying       <= 1'b0;
      copy_valid    <= 1'b0;
      copy_index    <= '0;
      copy_written  <= '0;
      length        <= '0;
      header_length <= '0;
      refused       <= 1'b0;
      received      <= 1'b0;
      nak           <= 1'b0;
      nak_incoming  <= 1'b0;
      current       <= 1'b0;
      incoming      <= 1'b1;
      up_req_set    <= 1'b0;
      posted        <= 1'b0;
      posted_id     <= '0;
    end else begin
      up_req_set <= 1'b0;
      posted     <= 1'b0;

      if (post) begin
        if (!up_request_enable || post_length == 6'd0 || post_length > 6'd48 || pending) begin
          refused <= 1'b1;
        end else begin
          refused  <= 1'b0;
          pending  <= 1'b1;
          length   <= post_length;
          received <= 1'b0;
          nak      <= 1'b0;
        end
      end

      // copy 48 bytes, zero past the chunk
      copy_valid <= copying && copy_index != 6'd48;
      if (pending && !copying && !up_req_ready) begin
        copying    <= 1'b1;
        copy_index <= '0;
      end else if (copying && copy_index != 6'd48) begin
        copy_index <= copy_index + 6'd1;
      end
      if (copy_valid) begin
        copy_written <= copy_written + 6'd1;
        if (copy_written == 6'd0) header_length <= 6'd3 + 6'(buffer_rdata[7:5]);
        if (copy_written == header_length && copy_written != 6'd0) posted_id <= buffer_rdata[6:0];
      end else if (!copying) begin
        copy_written <= '0;
      end
      if (copying && copy_index == 6'd48 && !copy_valid) begin
        copying    <= 1'b0;
        pending    <= 1'b0;
        up_req_set <= 1'b1;
        posted     <= 1'b1;
      end

      // UP_REP checked like a request, then readable through UP_DATA. The NAK
      // bit is cleared by every chunk start, so a chunk without body bytes
      // never takes it from a dropped chunk.
      if (box_write && box_offset == 6'd0) nak_incoming <= 1'b0;
      else if (body_valid && body_index == 6'd0) nak_incoming <= body_nak;
      if (chunk_end && chunk_good) begin
        current  <= incoming;
        incoming <= current;
        received <= 1'b1;
        nak      <= nak_incoming;
      end
    end
  end

endmodule
