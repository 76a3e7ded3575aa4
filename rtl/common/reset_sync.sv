module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst,
  output logic [COPIES-1:0] rst
);

  (* async_reg = "true" *) logic [1:0] hold;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) hold <= 2'b11;
    else      hold <= {hold[0], 1'b0};
  end

  // one register for each group of loads, all released in the same cycle.
  // keep stops synthesis from merging the copies back into one net.
  if (COPIES == 1) begin : single
    assign rst = hold[1];
  end else begin : fanout
    for (genvar i = 0; i < COPIES; i++) begin : copy
      (* keep *)
      always_ff @(posedge clk or posedge arst) begin
        if (arst) rst[i] <= 1'b1;
        else      rst[i] <= hold[1];
      end
    end
  end

endmodule
