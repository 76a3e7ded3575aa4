module sdram_write_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  // in_source selects the capture's word over the logger's
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_source,
  input  logic [23:0] logger_addr,
  input  logic [31:0] logger_data,
  input  logic [23:0] capture_addr,
  input  logic [31:0] capture_data,

  output logic        out_valid,
  output logic [23:0] out_addr,
  output logic [31:0] out_data,
  output logic        out_same_row,
  output logic        out_row_tail,
  output logic        out_source,
  input  logic        out_pop
);

  // two entries, so in_ready and out_valid are registers and the port still
  // takes a word every cycle, and each entry notes whether it shares the row
  // before it
  logic [1:0]  count, count_next;
  logic [23:0] tail_addr;
  logic [31:0] tail_data;
  logic        tail_same_row, tail_row_tail, tail_source;
  logic        last_valid;
  logic [14:0] last_row;
  logic        push, pop, in_same_row, in_row_tail;
  logic [23:0] in_addr;
  logic [31:0] in_data;

  assign push        = in_valid & in_ready;
  assign pop         = out_pop & out_valid;
  assign in_addr     = in_source ? capture_addr : logger_addr;
  assign in_data     = in_source ? capture_data : logger_data;

  // both ports are compared and the source then selects, so the row
  // compare does not wait for the port mux
  assign in_same_row = last_valid && (in_source ? capture_addr[23:9] == last_row : logger_addr[23:9] == last_row);

  // the last 32 columns of a row, where the controller looks ahead
  assign in_row_tail = in_source ? &capture_addr[8:5] : &logger_addr[8:5];

  always_comb begin
    count_next = count;
    if (push && !pop) count_next = count + 2'd1;
    else if (pop && !push) count_next = count - 2'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count      <= 2'd0;
      out_valid  <= 1'b0;
      in_ready   <= 1'b0;
      last_valid <= 1'b0;
      last_row   <= '0;
    end else begin
      count     <= count_next;
      out_valid <= count_next != 2'd0;
      in_ready  <= enable && count_next != 2'd2;
      if (push) begin
        last_valid <= 1'b1;
        last_row   <= in_addr[23:9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      out_addr     <= in_addr;
      out_data     <= in_data;
      out_same_row <= in_same_row;
      out_row_tail <= in_row_tail;
      out_source   <= in_source;
    end else if (pop) begin
      out_addr     <= tail_addr;
      out_data     <= tail_data;
      out_same_row <= tail_same_row;
      out_row_tail <= tail_row_tail;
      out_source   <= tail_source;
    end
    if (push && count == 2'd1 && !pop) begin
      tail_addr     <= in_addr;
      tail_data     <= in_data;
      tail_same_row <= in_same_row;
      tail_row_tail <= in_row_tail;
      tail_source   <= in_source;
    end
  end

endmodule
