module cdc_resets #(
  // 0 good, 1 reset read as data, 2 reset clears registers of a running domain,
  // 3 logic in front of a synchronizer, 4 logic in front of a reset synchronizer,
  // 5 own reset freezing a count
  parameter int PLANT = 0
) (
  input  logic       clk_core,
  input  logic       arst_core,
  input  logic       soft_core,
  input  logic       go,
  output logic       running_seen,
  output logic [7:0] core_count,
  output logic [7:0] hold_count,

  input  logic       clk_sdram,
  input  logic       arst_sdram,
  output logic [7:0] sdram_count,
  output logic [7:0] writer_count,
  output logic [7:0] remote_count,
  output logic       pulse_toggle
);

  // each domain's own reset, with a soft reset of the core domain
  logic rst_core, rst_sdram, soft_hold;

  always_ff @(posedge clk_core or posedge arst_core) begin
    if (arst_core) soft_hold <= 1'b0;
    else           soft_hold <= soft_core;
  end

  reset_sync u_rst_core  (.clk(clk_core),  .arst(arst_core | soft_hold), .rst(rst_core));
  reset_sync u_rst_sdram (.clk(clk_sdram), .arst(arst_sdram),            .rst(rst_sdram));

  // core state
  logic [2:0] state;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)    state <= 3'd0;
    else if (go)     state <= state + 3'd1;
  end

  // synchronous uses of the core reset: a clear, and a one-bit toggle held in reset
  always_ff @(posedge clk_core) begin
    if (rst_core && PLANT != 5) core_count <= '0;
    else if (!rst_core)         core_count <= core_count + 8'd1;
  end

  logic toggle = 1'b0;

  always_ff @(posedge clk_core) begin
    if (go && !rst_core) toggle <= ~toggle;
  end

  assign pulse_toggle = toggle;

  // run flag toward the sdram side
  logic running, running_sync;

  assign running = PLANT == 3 ? (state != 3'd0) : state[0];

  sync_bits u_running_sync (.clk(clk_sdram), .rst(rst_sdram), .d(running), .q(running_sync));

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) running_seen <= 1'b0;
    else           running_seen <= running_sync;
  end

  // sdram reset toward the core side
  logic sdram_down, sdram_down_sync;
  logic [7:0] core_hold;

  if (PLANT == 1) begin : g_down_reset
    reset_sync u_sdram_down (.clk(clk_core), .arst(rst_sdram), .rst(sdram_down));
  end else begin : g_down_sync
    sync_bits u_sdram_down (.clk(clk_core), .rst(rst_core), .d(rst_sdram), .q(sdram_down));
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) sdram_down_sync <= 1'b0;
    else          sdram_down_sync <= sdram_down;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)             core_hold <= '0;
    else if (sdram_down_sync) core_hold <= '0;
    else if (go)              core_hold <= core_hold + 8'd1;
  end

  // writer in the sdram domain, also reset by a core reset
  logic writer_rst, core_seen;
  logic [7:0] writer;

  sync_bits u_core_seen (.clk(clk_sdram), .rst(rst_sdram), .d(rst_core), .q(core_seen));

  if (PLANT == 2) begin : g_writer_direct
    reset_sync u_writer_reset (.clk(clk_sdram), .arst(rst_core), .rst(writer_rst));
  end else begin : g_writer_sync
    reset_sync u_writer_reset (.clk(clk_sdram), .arst(rst_sdram | core_seen), .rst(writer_rst));
  end

  always_ff @(posedge clk_sdram or posedge writer_rst) begin
    if (writer_rst) writer <= '0;
    else            writer <= writer + {7'd0, running_sync};
  end

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) sdram_count <= '0;
    else           sdram_count <= sdram_count + writer;
  end

  assign writer_count = writer;
  assign hold_count   = core_hold;

  // a block of the sdram domain that a core register resets whole, read by nothing else
  logic remote_rst, remote_request;
  logic [7:0] remote;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) remote_request <= 1'b1;
    else          remote_request <= go;
  end

  if (PLANT == 4) begin : g_remote_logic
    reset_sync u_remote_reset (.clk(clk_sdram), .arst(remote_request | rst_sdram), .rst(remote_rst));
  end else begin : g_remote_direct
    reset_sync u_remote_reset (.clk(clk_sdram), .arst(remote_request), .rst(remote_rst));
  end

  always_ff @(posedge clk_sdram or posedge remote_rst) begin
    if (remote_rst) remote <= '0;
    else            remote <= remote + 8'd3;
  end

  assign remote_count = remote;

endmodule
