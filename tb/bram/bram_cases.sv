module bram_cases #(
  parameter INSTRUCTION_INIT = "",
  parameter DATA_INIT        = ""
) (
  input  logic        clk,

  input  logic        cpu_enable,
  input  logic [3:0]  cpu_write,
  input  logic [12:0] cpu_address,
  input  logic [31:0] cpu_wdata,
  output logic [31:0] instruction_rdata,
  output logic [31:0] data_rdata,

  input  logic        box_write,
  input  logic [10:0] box_write_address,
  input  logic [7:0]  box_write_data,
  input  logic [10:0] box_read_address,
  output logic [7:0]  box_read_data,

  input  logic        pair_write,
  input  logic [9:0]  pair_address_a,
  input  logic [9:0]  pair_address_b,
  input  logic [15:0] pair_write_data,
  output logic [15:0] pair_read_a,
  output logic [15:0] pair_read_b,

  input  logic        wide_write,
  input  logic [8:0]  wide_write_address,
  input  logic [31:0] wide_write_data,
  input  logic [8:0]  wide_read_address,
  output logic [31:0] wide_read_data
);

  // control core memories: 4-bit and 2-bit block RAM slices with contents
  cpu_memory #(.WORDS(4096), .INIT(INSTRUCTION_INIT)) u_instruction (
    .clk, .enable(cpu_enable), .write(cpu_write), .address(cpu_address[11:0]), .wdata(cpu_wdata),
    .rdata(instruction_rdata)
  );

  cpu_memory #(.WORDS(8192), .INIT(DATA_INIT)) u_data (
    .clk, .enable(cpu_enable), .write(cpu_write), .address(cpu_address), .wdata(cpu_wdata),
    .rdata(data_rdata)
  );

  // message box: 9-bit ports
  msg_ram #(.DEPTH(2048), .WIDTH(8)) u_box (
    .clk, .write(box_write), .write_address(box_write_address), .write_data(box_write_data),
    .read_address(box_read_address), .read_data(box_read_data)
  );

  // true dual port, 18-bit ports
  logic [15:0] pair [1024];

  always_ff @(posedge clk) begin
    if (pair_write) pair[pair_address_a] <= pair_write_data;
    pair_read_a <= pair[pair_address_a];
  end

  always_ff @(posedge clk) pair_read_b <= pair[pair_address_b];

  // 36-bit write and read
  logic [31:0] wide [512];

  always_ff @(posedge clk) begin
    if (wide_write) wide[wide_write_address] <= wide_write_data;
    wide_read_data <= wide[wide_read_address];
  end

endmodule
