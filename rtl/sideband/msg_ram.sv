module msg_ram #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 8
) (
  input  logic                     clk,

  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,

  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // block RAM even for the 64-byte boxes, because distributed RAM of that
  // depth costs more logic than the spare block RAM. A read of the address
  // written in the same cycle is undefined (no_rw_check), which spares the
  // bypass logic. No user relies on such a read: request and reply slots and
  // UP_REP halves are read while another one is written, a box is valid only
  // once its flag is set, and the up buffer is not written while a post waits.
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
