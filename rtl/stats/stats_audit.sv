module stats_audit (
  input  logic        clk,
  input  logic        rst,

  input  logic        verdict_valid,
  input  logic [3:0]  verdict_unit,
  input  logic [2:0]  verdict_code,
  input  logic [5:0]  verdict_allocated,
  input  logic [6:0]  verdict_required,

  input  logic        stat_snapshot,
  input  logic        stat_clear,

  output logic        event_valid,
  output logic [23:0] event_data,

  input  logic [3:0]  read_unit,
  output logic [22:0] read_state,
  output logic [31:0] errors
);

  localparam logic [2:0] UNDER  = 3'd3;
  localparam logic [2:0] NO_PBN = 3'd5;

  // verdict from the message engine, masked so that each flop has a LUT in
  // front and stays near its loads
  logic        valid_q;
  logic [3:0]  unit_q;
  logic [15:0] entry_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_q <= 1'b0;
      unit_q  <= '0;
      entry_q <= '0;
    end else begin
      valid_q <= verdict_valid;
      unit_q  <= verdict_valid ? verdict_unit : 4'd0;
      entry_q <= verdict_valid ? {verdict_required, verdict_allocated, verdict_code} : 16'd0;
    end
  end

  // entries, one copy for the compare and one for the register read
  // LUT RAM keeps its contents through a reset, so a flag per unit makes
  // every entry read as none with both counts 0 until it is written again
  (* ram_style = "distributed" *) logic [15:0] compare_memory [16];
  (* ram_style = "distributed" *) logic [15:0] read_memory [16];

  logic [15:0] written;
  logic [15:0] last, stored;
  logic        differs, error;

  assign last    = written[unit_q] ? compare_memory[unit_q] : 16'd0;
  assign differs = entry_q != last;
  assign error   = entry_q[2:0] == UNDER || entry_q[2:0] == NO_PBN;

  always_ff @(posedge clk) begin
    if (valid_q) begin
      compare_memory[unit_q] <= entry_q;
      read_memory[unit_q]    <= entry_q;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          written <= '0;
    else if (valid_q) written[unit_q] <= 1'b1;
  end

  assign event_valid = valid_q && differs;
  assign event_data  = {1'b0, entry_q[15:9], 2'd0, entry_q[8:3], 1'b0, entry_q[2:0], unit_q};

  assign stored     = written[read_unit] ? read_memory[read_unit] : 16'd0;
  assign read_state = {stored[15:9], 2'd0, stored[8:3], 5'd0, stored[2:0]};

  // error count
  // the increment is registered before the adder, and the snapshot and clear
  // strobes are registered once more than those of the other counters, so the
  // counter reads exactly as if it had counted in the commit cycle
  logic        count, snapshot_1, snapshot_2, clear_1, clear_2;
  logic [31:0] live;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count      <= 1'b0;
      snapshot_1 <= 1'b0;
      snapshot_2 <= 1'b0;
      clear_1    <= 1'b0;
      clear_2    <= 1'b0;
      live       <= '0;
      errors     <= '0;
    end else begin
      count      <= event_valid && error;
      snapshot_1 <= stat_snapshot;
      snapshot_2 <= snapshot_1;
      clear_1    <= stat_clear;
      clear_2    <= clear_1;
      live       <= (clear_2 ? 32'd0 : live) + 32'(count);
      if (snapshot_2) errors <= live;
    end
  end

endmodule
