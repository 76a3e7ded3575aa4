`timescale 1ps/1ps

module x_check_sdram (
  input  [1:0]  sdram_clk,
  input         sdram_cke,
  input         sdram_cs_n,
  input         sdram_ras_n,
  input         sdram_cas_n,
  input         sdram_we_n,
  input  [1:0]  sdram_ba,
  input  [12:0] sdram_a,
  input  [3:0]  sdram_dqm,
  inout  [31:0] sdram_dq
);

  // board delays of the top-level testbench, in ps
  localparam integer CLOCK_DELAY = 3200, OUTPUT_DELAY = 3480, INPUT_DELAY = 1400, HOLD = 3000;

  reg         part_clk = 1'b0;
  reg  [23:0] command = 24'd0;
  reg  [31:0] data_at_part = 32'd0;
  reg  [31:0] data_out = 32'd0, data_at_image = 32'd0;
  reg         drive = 1'b0, drive_at_image = 1'b0;

  always @(sdram_clk[0]) part_clk <= #(CLOCK_DELAY) sdram_clk[0];
  always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or sdram_dqm)
    command <= #(OUTPUT_DELAY) {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
  always @(sdram_dq) data_at_part <= #(OUTPUT_DELAY) sdram_dq;
  always @(data_out) data_at_image <= #(INPUT_DELAY) data_out;
  always @(drive) drive_at_image <= #(INPUT_DELAY) drive;

  assign sdram_dq = drive_at_image ? data_at_image : 32'bz;

  // a released bus reads low, as through pull-downs on the board, so that
  // the controller never samples a floating level as unknown
  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_pull
      pulldown (sdram_dq[b]);
    end
  endgenerate

  // one 32-bit rank; rows above 7 alias, which the run never reaches
  reg  [31:0] memory [0:16383];
  reg  [12:0] open_row [0:3];
  reg  [31:0] pipe [0:1];
  reg  [1:0]  pipe_valid = 2'b00;
  integer     index, reads = 0, writes = 0;

  initial begin
    for (index = 0; index < 16384; index = index + 1) memory[index] = 32'd0;
    for (index = 0; index < 4; index = index + 1) open_row[index] = 13'd0;
  end

  wire        cke = command[23], cs_n = command[22], ras_n = command[21], cas_n = command[20], we_n = command[19];
  wire [1:0]  ba = command[18:17];
  wire [12:0] a = command[16:4];
  wire [3:0]  dqm = command[3:0];
  wire [13:0] address = {ba, open_row[ba][2:0], a[8:0]};

  // cas latency 3, burst length 1
  always @(posedge part_clk) begin : part
    reg [31:0] word, merged;
    reg        valid;
    integer    k;
    valid = pipe_valid[1];
    word = pipe[1];
    pipe[1] = pipe[0];
    pipe_valid[1] = pipe_valid[0];
    pipe_valid[0] = 1'b0;
    if (cke === 1'b1 && cs_n === 1'b0) begin
      if (!ras_n && cas_n && we_n) open_row[ba] = a;
      if (ras_n && !cas_n && we_n) begin
        pipe[0] = memory[address];
        pipe_valid[0] = 1'b1;
        reads = reads + 1;
      end
      if (ras_n && !cas_n && !we_n) begin
        merged = memory[address];
        for (k = 0; k < 4; k = k + 1) if (!dqm[k]) merged[8 * k +: 8] = data_at_part[8 * k +: 8];
        memory[address] = merged;
        writes = writes + 1;
      end
    end
    #(HOLD);
    drive = valid;
    if (valid) data_out = word;
  end

endmodule
