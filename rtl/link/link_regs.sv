module link_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  input  logic        aligned,
  input  logic [3:0]  state,
  input  logic        link_loss,
  input  logic        alignment,
  input  logic        alignment_done,
  input  logic [31:0] alignment_time,
  input  logic        lane_mismatch,
  input  logic [3:0]  header_error,
  input  logic [2:0]  markers,

  input  logic        result_write,
  input  logic [4:0]  result_pair,
  input  logic [20:0] result_data
);

  // counter entries
  localparam int LINK_LOSS     = 0;
  localparam int REALIGN_COUNT = 1;
  localparam int REALIGN_TIME  = 2;
  localparam int LANE_MISMATCH = 3;
  localparam int HEADER_ERRORS = 4;
  localparam int LOSS_MARKERS  = 8;
  localparam int ENTRIES       = 9;

  // the counters share one distributed RAM and one adder. Each entry keeps
  // the events it still owes in a small count, and the entry picked next
  // goes round the pending ones. The picked count is read in the next cycle
  // and written back with the sum in the one after, and a bus read takes the
  // read port between updates. An update takes 4 cycles at most with a read,
  // so an entry waits under 50 cycles, also behind the clearing after reset,
  // and 8 bits hold its events of that time (up to 4 markers a cycle). No
  // event is lost or merged, whatever the reads.
  (* ram_style = "distributed" *) logic [31:0] counters [16];

  logic [ENTRIES-1:0]      pending, pick, lowest, arrived, after, ahead;
  logic [ENTRIES-1:0][7:0] owed, amount;
  logic [7:0]              pick_owed, pick_amount;
  logic [3:0]              clear_index;
  logic                    clearing;
  logic                    reading;
  logic                    picked, updating, writing;
  logic [3:0]              pick_entry, update_entry, write_entry, read_entry, port_address;
  logic [31:0]             port_data, update_base, update_step;

  assign clearing = (clear_index != 4'(ENTRIES));

  always_comb begin
    amount                = '0;
    amount[LINK_LOSS]     = 8'(link_loss);
    amount[REALIGN_COUNT] = 8'(alignment);
    amount[REALIGN_TIME]  = 8'(alignment_done);
    amount[LANE_MISMATCH] = 8'(lane_mismatch);
    for (int g = 0; g < 4; g++) amount[HEADER_ERRORS+g] = 8'(header_error[g]);
    amount[LOSS_MARKERS]  = 8'(markers);
    for (int e = 0; e < ENTRIES; e++) arrived[e] = amount[e] != 8'd0;

    // the first pending entry after the last one picked, else the first
    ahead      = pending & after;
    lowest     = (ahead != '0) ? (ahead & (~ahead + 1'b1)) : (pending & (~pending + 1'b1));
    pick_entry = '0;
    pick_owed  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lowest[e]) pick_entry = 4'(e);
      if (lowest[e]) pick_owed = pick_owed | owed[e];
    end
    picked     = (pending != '0) && !(clearing || reading || updating || writing);
    pick       = picked ? lowest : '0;
  end

  assign port_address = updating ? update_entry : read_entry;
  assign port_data    = counters[port_address];

  always_ff @(posedge clk) begin
    if (clearing)     counters[clear_index] <= '0;
    else if (writing) counters[write_entry] <= update_base + update_step;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending      <= '0;
      owed         <= '0;
      after        <= '0;
      pick_amount  <= '0;
      clear_index  <= '0;
      updating     <= 1'b0;
      update_entry <= '0;
      writing      <= 1'b0;
      write_entry  <= '0;
      update_base  <= '0;
      update_step  <= '0;
    end else begin
      if (clearing) clear_index <= clear_index + 4'd1;
      pending <= (pending & ~pick) | arrived;
      for (int e = 0; e < ENTRIES; e++) owed[e] <= (pick[e] ? 8'd0 : owed[e]) + amount[e];
      if (picked) after <= ~(lowest | (lowest - 1'b1));
      pick_amount  <= pick_owed;
      updating     <= picked;
      update_entry <= pick_entry;
      writing      <= updating;
      write_entry  <= update_entry;
      update_base  <= (update_entry == 4'(REALIGN_TIME)) ? alignment_time : port_data;
      update_step  <= (update_entry == 4'(REALIGN_TIME)) ? 32'd0 : 32'(pick_amount);
    end
  end

  // pair results, copied from the link domain
  (* ram_style = "distributed" *) logic [20:0] results [32];
  logic [4:0]  result_address;
  logic [20:0] result;

  always_ff @(posedge clk) begin
    if (result_write) results[result_pair] <= result_data;
  end

  assign result = results[result_address];

  // decode
  logic       request_1, mapped_1, counter_1, pair_1;
  function automatic logic [3:0] counter_entry(input logic [5:0] offset);
    case (offset)
      6'd1:    return 4'(LINK_LOSS);
      6'd2:    return 4'(REALIGN_COUNT);
      6'd3:    return 4'(REALIGN_TIME);
      6'd4:    return 4'(LANE_MISMATCH);
      6'd8:    return 4'(HEADER_ERRORS);
      6'd9:    return 4'(HEADER_ERRORS + 1);
      6'd10:   return 4'(HEADER_ERRORS + 2);
      6'd11:   return 4'(HEADER_ERRORS + 3);
      default: return 4'(LOSS_MARKERS);
    endcase
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_1      <= 1'b0;
      mapped_1       <= 1'b0;
      counter_1      <= 1'b0;
      pair_1         <= 1'b0;
      read_entry     <= '0;
      result_address <= '0;
    end else begin
      request_1 <= reg_req && reg_addr[15:8] == 8'h01;
      if (reg_req) begin
        read_entry     <= counter_entry(reg_addr[7:2]);
        result_address <= 5'(reg_addr[7:2] - 6'd16);
        counter_1      <= (reg_addr[7:2] >= 6'd1 && reg_addr[7:2] <= 6'd4)
                       || (reg_addr[7:2] >= 6'd8 && reg_addr[7:2] <= 6'd12);
        pair_1         <= reg_addr[7:2] >= 6'd16 && reg_addr[7:2] < 6'd36;
        mapped_1       <= reg_addr[1:0] == 2'd0
                       && (reg_addr[7:2] <= 6'd4 || (reg_addr[7:2] >= 6'd8 && reg_addr[7:2] <= 6'd12)
                        || (reg_addr[7:2] >= 6'd16 && reg_addr[7:2] < 6'd36));
      end
    end
  end

  // read
  // counters answer once the clearing after reset is over. Pair results read
  // as 0 while the pairs are not aligned. The status flags are decoded from
  // the registered state, and the aligned flag is registered with it, so one
  // read never mixes two cycles.
  logic waiting;
  logic unused;

  assign reading = waiting && counter_1 && mapped_1 && !updating && !writing;
  assign unused  = reg_write ^ (^reg_wdata);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      if (request_1) waiting <= 1'b1;
      if (waiting && !(counter_1 && mapped_1 && (clearing || updating || writing))) begin
        waiting   <= 1'b0;
        reg_ack   <= 1'b1;
        reg_err   <= !mapped_1;
        if (mapped_1) begin
          if (counter_1)    reg_rdata <= port_data;
          else if (pair_1)  reg_rdata <= aligned ? {4'd0, 3'd0, result[20:16], 2'd0, result[15:14],
                                                    1'b0, result[13:7], 1'b0, result[6:0]} : 32'd0;
          else              reg_rdata <= {24'd0, state, 1'b0, state != 4'd0, state == 4'd7, aligned};
        end
      end
    end
  end

endmodule
