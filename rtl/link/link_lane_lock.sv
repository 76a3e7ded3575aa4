module link_lane_lock #(
  parameter int LEVEL_WIDTH = 10,
  parameter int WAIT_LEVEL  = 256
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     hold,

  input  logic [155:0]             fifo_data,
  input  logic [3:0]               fifo_empty,
  input  logic [4*LEVEL_WIDTH-1:0] fifo_level,
  output logic [3:0]               fifo_read,

  output logic                     core_valid,
  output logic [143:0]             core_symbols,
  output logic                     core_mtp_start,
  output logic                     core_loss,
  output logic                     marker_loss,
  output logic [1:0]               marker_lane,
  output logic                     locked,
  output logic [2:0]               markers,
  output logic                     mismatch
);

  localparam logic [8:0] SR  = 9'h11C;
  localparam logic [8:0] ACT = 9'h13C;

  // lane heads
  // each head is classified as it is loaded, to keep the block RAM outputs
  // out of the read decisions
  logic [155:0] head;
  logic [3:0]   head_valid, consume;
  logic [3:0]   start, scrambler_reset, act, loss, error;
  logic [3:0]   at_reset, waited;
  logic         locked_read;

  // read decision
  // the FIFO read enable steers the block RAM read address, so it is three
  // LUTs of registers. The kept nets hold the synthesis to that shape,
  // which it otherwise merges with the lock decision into five. It ignores
  // hold, because every hold ends in a flush that would discard the words
  // anyway.
  (* keep *) logic [3:0] others_at_reset, search_read;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      others_at_reset[i] = 1'b1;
      for (int j = 0; j < 4; j++) if (j != i) others_at_reset[i] = others_at_reset[i] & at_reset[j];
      search_read[i] = !locked && (!at_reset[i] || (waited[i] && !others_at_reset[i]));
      fifo_read[i]   = !head_valid[i] || locked_read || search_read[i];
    end
  end
  assign consume   = hold ? 4'd0 : fifo_read & head_valid;

  logic [3:0] valid_next;
  logic       locked_next, all_ready, damaged;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (hold)              valid_next[i] = 1'b0;
      else if (fifo_read[i]) valid_next[i] = !fifo_empty[i];
      else                   valid_next[i] = head_valid[i];
    end
  end

  assign all_ready = (head_valid == 4'hF);
  assign damaged   = (loss != 4'd0) || (error != 4'd0)
                  || (start != 4'd0 && start != 4'hF)
                  || (scrambler_reset != 4'd0 && scrambler_reset != 4'hF)
                  || (act != 4'd0 && act != 4'hF);

  always_comb begin
    locked_next = locked;
    if (hold)           locked_next = 1'b0;
    else if (!locked)   locked_next = (at_reset == 4'hF);
    else if (all_ready) locked_next = !damaged;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (fifo_read[i]) begin
        head[39*i +: 39]   <= fifo_data[39*i +: 39];
        start[i]           <= fifo_data[39*i + 36];
        error[i]           <= fifo_data[39*i + 37];
        loss[i]            <= fifo_data[39*i + 38];
        scrambler_reset[i] <= fifo_data[39*i + 36] && fifo_data[39*i +: 9] == SR;
        act[i]             <= fifo_data[39*i + 36] && fifo_data[39*i +: 9] == ACT;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_valid  <= '0;
      at_reset    <= '0;
      waited      <= '0;
      locked_read <= 1'b0;
    end else begin
      head_valid  <= valid_next;
      locked_read <= locked_next && valid_next == 4'hF;
      for (int i = 0; i < 4; i++) begin
        if (hold) begin
          at_reset[i] <= 1'b0;
        end else if (fifo_read[i]) begin
          at_reset[i] <= !fifo_empty[i] && fifo_data[39*i + 36] && !fifo_data[39*i + 37]
                      && fifo_data[39*i +: 9] == SR;
        end
        waited[i] <= fifo_level[LEVEL_WIDTH*i +: LEVEL_WIDTH] >= LEVEL_WIDTH'(WAIT_LEVEL);
      end
    end
  end

  // lock and output
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      locked         <= 1'b0;
      core_valid     <= 1'b0;
      core_mtp_start <= 1'b0;
      core_loss      <= 1'b0;
      marker_loss    <= 1'b0;
      marker_lane    <= '0;
      markers        <= '0;
      mismatch       <= 1'b0;
    end else begin
      locked      <= locked_next;
      core_valid  <= 1'b0;
      core_loss   <= 1'b0;
      marker_loss <= 1'b0;
      mismatch    <= 1'b0;
      markers     <= 3'(consume[0] & loss[0]) + 3'(consume[1] & loss[1])
                   + 3'(consume[2] & loss[2]) + 3'(consume[3] & loss[3]);

      if (hold) begin
        core_loss <= locked;
      end else if (locked && all_ready) begin
        if (damaged) begin
          core_loss   <= 1'b1;
          marker_loss <= loss != 4'd0;
          marker_lane <= loss[0] ? 2'd0 : (loss[1] ? 2'd1 : (loss[2] ? 2'd2 : 2'd3));
          mismatch    <= loss == 4'd0;
        end else begin
          core_valid     <= 1'b1;
          core_mtp_start <= start != 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) core_symbols[36*i +: 36] <= head[39*i +: 36];
  end

endmodule
