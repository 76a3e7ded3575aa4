module host_drain (
  input  logic clk,
  input  logic rst,

  input  logic usb_in_reset,
  input  logic usb_in_reset_next,
  input  logic request_taken,

  input  logic in_valid,
  output logic in_ready,
  input  logic in_last,

  output logic out_push,
  input  logic out_full
);

  // responses owed to requests that were taken before a usb reset are
  // consumed here and never reach the response fifo, so the usb side never
  // sees a stale response after its own reset
  // dropping is the register of usb_in_reset || stale != 0, taken from the
  // reset flag's next value, so the port's ready and push are one LUT
  logic [2:0] outstanding, outstanding_next;
  logic [2:0] stale, stale_next;
  logic       dropping, done;

  assign in_ready = dropping || !out_full;
  assign out_push = in_valid && !dropping && !out_full;
  assign done     = in_valid && in_ready && in_last;

  assign outstanding_next = outstanding + 3'(request_taken) - 3'(done);

  always_comb begin
    stale_next = stale;
    if (usb_in_reset)             stale_next = outstanding_next;
    else if (done && stale != '0) stale_next = stale - 3'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      outstanding <= '0;
      stale       <= '0;
      dropping    <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      stale       <= stale_next;
      dropping    <= usb_in_reset_next || stale_next != 3'd0;
    end
  end

endmodule
