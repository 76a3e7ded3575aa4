module soft_reset_stretch #(
  parameter int CYCLES = 64
) (
  input  logic clk_cpu,
  input  logic rst_cpu,
  input  logic request,
  input  logic clk,
  input  logic por,
  output logic active
);

  logic start;
  logic [$clog2(CYCLES+1)-1:0] remaining;

  pulse_sync u_request (
    .src_clk(clk_cpu), .src_rst(rst_cpu), .src_pulse(request),
    .dst_clk(clk), .dst_rst(por), .dst_pulse(start)
  );

  // active drives the asynchronous input of the domain's reset synchronizer,
  // so it is a register that follows the count, not a decode of it
  always_ff @(posedge clk or posedge por) begin
    if (por) begin
      remaining <= '0;
      active    <= 1'b0;
    end else if (start) begin
      remaining <= CYCLES[$bits(remaining)-1:0];
      active    <= CYCLES != 0;
    end else if (remaining != 0) begin
      remaining <= remaining - 1'b1;
      active    <= remaining != 1;
    end
  end

endmodule
