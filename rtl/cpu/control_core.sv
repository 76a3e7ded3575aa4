module control_core #(
  parameter string INSTRUCTION_INIT = "",
  parameter string DATA_INIT        = "",
  parameter int    TICK_CYCLES      = 50
) (
  input  logic        clk_cpu,
  input  logic        rst_cpu,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        ctrl_req_valid,
  input  logic        ctrl_req_ready,
  output logic        ctrl_req_write,
  output logic [15:0] ctrl_req_addr,
  output logic [31:0] ctrl_req_wdata,
  output logic [7:0]  ctrl_req_tag,
  input  logic        ctrl_rsp_valid,
  output logic        ctrl_rsp_ready,
  input  logic [7:0]  ctrl_rsp_status,
  input  logic [31:0] ctrl_rsp_rdata,
  input  logic [7:0]  ctrl_rsp_tag
);

  localparam logic [1:0] REGION_INSTRUCTION = 2'd0;
  localparam logic [1:0] REGION_DATA        = 2'd1;
  localparam logic [1:0] REGION_LOCAL       = 2'd2;
  localparam logic [1:0] REGION_BUS         = 2'd3;

  // core reset
  // the halt is registered before it resets the core, so the core leaves
  // reset on a clock edge
  logic run, restart, core_reset;

  always_ff @(posedge clk_cpu or posedge rst_cpu) begin
    if (rst_cpu) core_reset <= 1'b1;
    else         core_reset <= !run || restart;
  end

  // core
  logic        fetch_enable;
  logic [31:0] fetch_address, fetch_data;
  logic        data_req, data_write, data_ack;
  logic [31:0] data_address, data_wdata, data_rdata;
  logic [3:0]  data_strobe;
  logic        irq_external, irq_timer, waiting;
  logic [63:0] time_value;
  logic [31:0] core_pc;

  cpu_core u_core (
    .clk(clk_cpu), .rst(core_reset),
    .fetch_enable, .fetch_address, .fetch_data,
    .data_req, .data_write, .data_address, .data_wdata, .data_strobe, .data_ack, .data_rdata,
    .irq_external, .irq_timer, .time_value,
    .pc_value(core_pc), .waiting
  );

  // data side decode
  logic [1:0] region, region_held;
  logic       local_req, bus_start, bus_done, simple_ack;
  logic [31:0] bus_rdata, local_rdata;
  logic [7:0]  bus_status;

  assign region    = data_address[17:16];
  assign local_req = data_req && (region == REGION_LOCAL);
  assign bus_start = data_req && (region == REGION_BUS);

  always_ff @(posedge clk_cpu or posedge rst_cpu) begin
    if (rst_cpu) begin
      region_held <= REGION_INSTRUCTION;
      simple_ack  <= 1'b0;
    end else begin
      simple_ack <= data_req && (region != REGION_BUS);
      if (data_req) region_held <= region;
    end
  end

  assign data_ack = simple_ack || bus_done;

  // memories and their owners
  logic        host_memory_request, host_memory_data, host_memory_write, host_memory_grant;
  logic [14:2] host_memory_address;
  logic [31:0] host_memory_wdata, host_memory_rdata;
  logic        host_data_held;
  logic        data_enable, instruction_enable, core_data;
  logic [12:0] data_word;
  logic [11:0] instruction_word;
  logic [3:0]  data_write_lanes, instruction_write_lanes;
  logic [31:0] data_memory_wdata, data_memory_rdata;

  assign core_data = data_req && (region == REGION_DATA);

  // the core has the data memory whenever it asks, and never asks in two
  // cycles running, so a host access waits at most one cycle. The host has
  // the instruction memory only while the core is held in reset.
  assign host_memory_grant = host_memory_request && (host_memory_data ? !core_data : core_reset);

  always_comb begin
    data_enable       = core_data || (host_memory_grant && host_memory_data);
    data_word         = core_data ? data_address[14:2] : host_memory_address[14:2];
    data_write_lanes  = core_data ? (data_write ? data_strobe : 4'd0)
                                  : {4{host_memory_write}};
    data_memory_wdata = core_data ? data_wdata : host_memory_wdata;

    instruction_enable      = core_reset ? (host_memory_grant && !host_memory_data) : fetch_enable;
    instruction_word        = core_reset ? host_memory_address[13:2] : fetch_address[13:2];
    instruction_write_lanes = {4{core_reset && host_memory_grant && !host_memory_data && host_memory_write}};
  end

  cpu_memory #(.WORDS(4096), .INIT(INSTRUCTION_INIT)) u_instruction_memory (
    .clk(clk_cpu), .enable(instruction_enable), .write(instruction_write_lanes),
    .address(instruction_word), .wdata(host_memory_wdata), .rdata(fetch_data)
  );

  cpu_memory #(.WORDS(8192), .INIT(DATA_INIT)) u_data_memory (
    .clk(clk_cpu), .enable(data_enable), .write(data_write_lanes),
    .address(data_word), .wdata(data_memory_wdata), .rdata(data_memory_rdata)
  );

  always_ff @(posedge clk_cpu or posedge rst_cpu) begin
    if (rst_cpu) host_data_held <= 1'b0;
    else if (host_memory_grant) host_data_held <= host_memory_data;
  end

  assign host_memory_rdata = host_data_held ? data_memory_rdata : fetch_data;

  always_comb begin
    case (region_held)
      REGION_DATA:  data_rdata = data_memory_rdata;
      REGION_LOCAL: data_rdata = local_rdata;
      REGION_BUS:   data_rdata = bus_rdata;
      default:      data_rdata = 32'd0;
    endcase
  end

  // register bus master
  cpu_bus_master u_bus_master (
    .clk(clk_cpu), .rst(core_reset),
    .start(bus_start), .write(data_write), .address(data_address[15:2]), .wdata(data_wdata),
    .whole_word(data_strobe == 4'b1111), .done(bus_done), .rdata(bus_rdata), .status(bus_status),
    .ctrl_req_valid, .ctrl_req_ready, .ctrl_req_write, .ctrl_req_addr, .ctrl_req_wdata, .ctrl_req_tag,
    .ctrl_rsp_valid, .ctrl_rsp_ready, .ctrl_rsp_status, .ctrl_rsp_rdata, .ctrl_rsp_tag
  );

  // page 0x09 and the core's own registers
  cpu_page #(.TICK_CYCLES(TICK_CYCLES)) u_page (
    .clk(clk_cpu), .rst(rst_cpu),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .local_req, .local_write(data_write), .local_address(data_address[5:2]), .local_wdata(data_wdata),
    .local_rdata,
    .run, .restart, .running(!core_reset), .waiting, .core_pc,
    .bus_done, .bus_status,
    .irq_external, .irq_timer, .time_value,
    .host_memory_request, .host_memory_data, .host_memory_write, .host_memory_address,
    .host_memory_wdata, .host_memory_grant, .host_memory_rdata
  );

endmodule
