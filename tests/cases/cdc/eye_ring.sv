module cdc_eye_train #(
  parameter int PLANT = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_por,
  output logic [7:0] span,
  output logic [7:0] other
);

  // enables cleared by the link reset
  logic [3:0] count;
  logic       enable, clear;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count  <= '0;
      enable <= 1'b0;
      clear  <= 1'b0;
    end else begin
      count  <= count + 4'd1;
      enable <= count[3] || count == 4'd0;
      clear  <= count == 4'd0;
    end
  end

  // ring and head term reset at power-on only
  logic [7:0] eye [4];
  logic [7:0] head_span_copy;

  for (genvar i = 0; i < 4; i++) begin : g_record
    always_ff @(posedge clk or posedge rst_por) begin
      if (rst_por)     eye[i] <= '0;
      else if (enable) eye[i] <= clear ? 8'(i) : eye[(i + 1) % 4] + 8'd1;
    end
  end

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por)     head_span_copy <= '0;
    else if (enable) head_span_copy <= eye[1];
  end

  assign span = head_span_copy;

  // another power-on register on the same enable, which the exception must not take
  if (PLANT == 6) begin : g_other
    logic [7:0] other_count;

    always_ff @(posedge clk or posedge rst_por) begin
      if (rst_por)     other_count <= '0;
      else if (enable) other_count <= other_count + eye[0];
    end

    assign other = other_count;
  end else begin : g_no_other
    assign other = '0;
  end

endmodule

module cdc_eye_link #(
  parameter int PLANT = 0
) (
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       go,
  input  logic       clk_link,
  input  logic       arst_link,
  output logic [7:0] span,
  output logic [7:0] other
);

  // core register straight into the link reset synchronizer
  logic hold, rst_link, rst_por;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) hold <= 1'b1;
    else          hold <= go;
  end

  reset_sync u_link_reset (.clk(clk_link), .arst(hold),      .rst(rst_link));
  reset_sync u_por_reset  (.clk(clk_link), .arst(arst_link), .rst(rst_por));

  cdc_eye_train #(.PLANT(PLANT)) u_train (
    .clk     (clk_link),
    .rst     (rst_link),
    .rst_por (rst_por),
    .span    (span),
    .other   (other)
  );

endmodule

module cdc_eye #(
  // 0 good, 6 another power-on register reads what the link reset clears
  parameter int PLANT = 0
) (
  input  logic       clk_core,
  input  logic       arst_core,
  input  logic       go,
  input  logic       clk_sdram,
  input  logic       arst_sdram,
  output logic [7:0] span,
  output logic [7:0] other
);

  logic rst_core;

  reset_sync u_rst_core (.clk(clk_core), .arst(arst_core), .rst(rst_core));

  cdc_eye_link #(.PLANT(PLANT)) u_link_rx (
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .go        (go),
    .clk_link  (clk_sdram),
    .arst_link (arst_sdram),
    .span      (span),
    .other     (other)
  );

endmodule
