`timescale 1ps/1ps

module x_check_usb (
  output reg       usb_clk,
  inout      [7:0] usb_data,
  output reg       usb_rxf_n,
  output reg       usb_txe_n,
  input            usb_rd_n,
  input            usb_wr_n,
  input            usb_oe_n
);

  // board delays of the top-level testbench, in ps
  localparam integer CLOCK_DELAY = 3850, OUTPUT_DELAY = 3370, INPUT_DELAY = 1300, VALID = 4000;

  reg        bridge_clk = 1'b0;
  reg  [7:0] bridge_data = 8'd0, data_to_image = 8'd0, data_from_image = 8'd0;
  reg        bridge_rxf_n = 1'b1, bridge_drive = 1'b0, drive_to_image = 1'b0;
  reg        rd_n = 1'b1, wr_n = 1'b1, oe_n = 1'b1;

  initial begin
    usb_clk = 1'b0;
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b0;
  end

  always #8333 bridge_clk = ~bridge_clk;

  always @(bridge_clk) usb_clk <= #(CLOCK_DELAY) bridge_clk;
  always @(bridge_rxf_n) usb_rxf_n <= #(INPUT_DELAY) bridge_rxf_n;
  always @(bridge_drive) drive_to_image <= #(INPUT_DELAY) bridge_drive;
  always @(bridge_data) data_to_image <= #(INPUT_DELAY) bridge_data;
  always @(usb_rd_n) rd_n <= #(OUTPUT_DELAY) usb_rd_n;
  always @(usb_wr_n) wr_n <= #(OUTPUT_DELAY) usb_wr_n;
  always @(usb_oe_n) oe_n <= #(OUTPUT_DELAY) usb_oe_n;
  always @(usb_data) if (!drive_to_image) data_from_image <= #(OUTPUT_DELAY) usb_data;

  assign usb_data = drive_to_image ? data_to_image : 8'bz;

  // byte queues of the host
  reg  [7:0] to_image [0:4095];
  reg  [7:0] from_image [0:4095];
  integer    to_head = 0, to_tail = 0, from_head = 0, from_tail = 0;
  reg        oe_seen = 1'b0;

  task put(input [7:0] value);
    begin
      to_image[to_tail % 4096] = value;
      to_tail = to_tail + 1;
    end
  endtask

  task take(output [7:0] value);
    begin
      value = from_image[from_head % 4096];
      from_head = from_head + 1;
    end
  endtask

  always @(posedge bridge_clk) begin : bridge
    reg oe_now;
    if (wr_n === 1'b0) begin
      from_image[from_tail % 4096] = data_from_image;
      from_tail = from_tail + 1;
    end
    if (rd_n === 1'b0 && oe_seen && !bridge_rxf_n) to_head = to_head + 1;
    oe_now = (oe_n === 1'b0);
    oe_seen = oe_now;
    #(VALID);
    bridge_rxf_n = (to_head == to_tail);
    bridge_data = (to_head == to_tail) ? 8'h00 : to_image[to_head % 4096];
    bridge_drive = oe_now;
  end

endmodule
