module cpu_page #(
  parameter int TICK_CYCLES = 50
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  input  logic        local_req,
  input  logic        local_write,
  input  logic [5:2]  local_address,
  input  logic [31:0] local_wdata,
  output logic [31:0] local_rdata,

  output logic        run,
  output logic        restart,
  input  logic        running,
  input  logic        waiting,
  input  logic [31:0] core_pc,

  input  logic        bus_done,
  input  logic [7:0]  bus_status,

  output logic        irq_external,
  output logic        irq_timer,
  output logic [63:0] time_value,

  output logic        host_memory_request,
  output logic        host_memory_data,
  output logic        host_memory_write,
  output logic [14:2] host_memory_address,
  output logic [31:0] host_memory_wdata,
  input  logic        host_memory_grant,
  input  logic [31:0] host_memory_rdata
);

  // host registers, page 0x09
  localparam logic [7:0] CPU_CONTROL        = 8'h00;
  localparam logic [7:0] CPU_STATUS         = 8'h04;
  localparam logic [7:0] CPU_PC             = 8'h08;
  localparam logic [7:0] CPU_FIRMWARE       = 8'h0C;
  localparam logic [7:0] MAILBOX_COMMAND    = 8'h10;
  localparam logic [7:0] MAILBOX_ARGUMENT   = 8'h14;
  localparam logic [7:0] MAILBOX_RESULT     = 8'h18;
  localparam logic [7:0] MAILBOX_STATUS     = 8'h1C;
  localparam logic [7:0] CPU_MEMORY_ADDRESS = 8'h20;
  localparam logic [7:0] CPU_MEMORY_DATA    = 8'h24;
  localparam logic [7:0] CPU_BUS_ERRORS     = 8'h28;

  // core registers, word index in the local window
  localparam logic [3:0] TIMER_COMPARE_LOW  = 4'd0;
  localparam logic [3:0] TIMER_COMPARE_HIGH = 4'd1;
  localparam logic [3:0] BUS_STATUS         = 4'd2;
  localparam logic [3:0] FIRMWARE_STATUS    = 4'd3;
  localparam logic [3:0] LOCAL_COMMAND      = 4'd4;
  localparam logic [3:0] LOCAL_ARGUMENT     = 4'd5;
  localparam logic [3:0] LOCAL_RESULT       = 4'd6;
  localparam logic [3:0] MAILBOX_CONTROL    = 4'd7;
  localparam logic [3:0] TIME_LOW           = 4'd8;
  localparam logic [3:0] TIME_HIGH          = 4'd9;

  // timer
  logic [$clog2(TICK_CYCLES)-1:0] prescale;
  logic [63:0]                    time_compare;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prescale   <= '0;
      time_value <= '0;
      irq_timer  <= 1'b0;
    end else begin
      prescale <= prescale + 1'b1;
      if (prescale == $bits(prescale)'(TICK_CYCLES - 1)) begin
        prescale   <= '0;
        time_value <= time_value + 64'd1;
      end
      irq_timer <= (time_value >= time_compare);
    end
  end

  // host side
  typedef enum logic [1:0] {HOST_IDLE, HOST_MEMORY, HOST_READ} host_state_t;

  host_state_t host_state;
  logic        firmware_write, mailbox_take, mailbox_complete, result_write;
  logic [31:0] command, argument, result, firmware;
  logic        busy, done;
  logic        bus_error_seen;
  logic [31:0] bus_errors;
  logic [7:0]  bus_last;
  logic [17:2] memory_address;
  logic        memory_valid, memory_refused;

  assign memory_valid   = (memory_address[17:16] == 2'b00 && memory_address[15:14] == 2'b00)
                       || (memory_address[17:16] == 2'b01 && memory_address[15] == 1'b0);
  assign memory_refused = !memory_valid || (memory_address[16] == 1'b0 && running);

  assign host_memory_request = (host_state == HOST_MEMORY);
  assign host_memory_data    = memory_address[16];
  assign host_memory_address = memory_address[14:2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      host_state        <= HOST_IDLE;
      reg_ack           <= 1'b0;
      reg_err           <= 1'b0;
      reg_rdata         <= '0;
      run               <= 1'b1;
      restart           <= 1'b0;
      command           <= '0;
      argument          <= '0;
      busy              <= 1'b0;
      done              <= 1'b0;
      irq_external      <= 1'b0;
      memory_address    <= '0;
      host_memory_write <= 1'b0;
      host_memory_wdata <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      restart   <= 1'b0;

      // core side of the mailbox first, so a ring in the same cycle wins
      if (mailbox_take) irq_external <= 1'b0;
      if (mailbox_complete) begin
        irq_external <= 1'b0;
        busy         <= 1'b0;
        done         <= 1'b1;
      end

      case (host_state)
        HOST_IDLE: begin
          if (reg_req && reg_addr[15:8] == 8'h09) begin
            reg_ack <= 1'b1;
            if (reg_addr[1:0] != 2'b00) reg_err <= 1'b1;
            else begin
              case (reg_addr[7:0])
                CPU_CONTROL: begin
                  reg_rdata <= {31'd0, run};
                  if (reg_write) begin
                    run     <= reg_wdata[0];
                    restart <= reg_wdata[1];
                  end
                end
                CPU_STATUS:   reg_rdata <= {29'd0, bus_error_seen, waiting, running};
                CPU_PC:       reg_rdata <= core_pc;
                CPU_FIRMWARE: reg_rdata <= firmware;
                MAILBOX_COMMAND: begin
                  reg_rdata <= command;
                  if (reg_write && busy) reg_err <= 1'b1;
                  else if (reg_write) command <= reg_wdata;
                end
                MAILBOX_ARGUMENT: begin
                  reg_rdata <= argument;
                  if (reg_write && busy) reg_err <= 1'b1;
                  else if (reg_write) argument <= reg_wdata;
                end
                MAILBOX_RESULT: reg_rdata <= result;
                MAILBOX_STATUS: begin
                  reg_rdata <= {30'd0, done, busy};
                  if (reg_write && reg_wdata[0]) begin
                    if (busy) reg_err <= 1'b1;
                    else begin
                      busy         <= 1'b1;
                      done         <= 1'b0;
                      irq_external <= 1'b1;
                    end
                  end
                end
                CPU_MEMORY_ADDRESS: begin
                  reg_rdata <= {14'd0, memory_address, 2'b00};
                  if (reg_write) memory_address <= reg_wdata[17:2];
                end
                CPU_MEMORY_DATA: begin
                  if (memory_refused) reg_err <= 1'b1;
                  else begin
                    reg_ack           <= 1'b0;
                    host_memory_write <= reg_write;
                    host_memory_wdata <= reg_wdata;
                    host_state        <= HOST_MEMORY;
                  end
                end
                CPU_BUS_ERRORS: reg_rdata <= bus_errors;
                default: reg_err <= 1'b1;
              endcase
            end
          end
        end

        HOST_MEMORY: if (host_memory_grant) host_state <= HOST_READ;

        default: begin
          reg_ack        <= 1'b1;
          reg_rdata      <= host_memory_write ? 32'd0 : host_memory_rdata;
          memory_address <= memory_address + 16'd1;
          host_state     <= HOST_IDLE;
        end
      endcase

    end
  end

  // core side
  always_comb begin
    firmware_write   = local_req && local_write && local_address == FIRMWARE_STATUS;
    result_write     = local_req && local_write && local_address == LOCAL_RESULT;
    mailbox_take     = local_req && local_write && local_address == MAILBOX_CONTROL && local_wdata[0];
    mailbox_complete = local_req && local_write && local_address == MAILBOX_CONTROL && local_wdata[1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      local_rdata    <= '0;
      time_compare   <= '1;
      firmware       <= '0;
      result         <= '0;
      bus_last       <= '0;
      bus_error_seen <= 1'b0;
      bus_errors     <= '0;
    end else begin
      if (local_req && !local_write) begin
        case (local_address)
          TIMER_COMPARE_LOW:  local_rdata <= time_compare[31:0];
          TIMER_COMPARE_HIGH: local_rdata <= time_compare[63:32];
          BUS_STATUS:         local_rdata <= {23'd0, bus_error_seen, bus_last};
          FIRMWARE_STATUS:    local_rdata <= firmware;
          LOCAL_COMMAND:      local_rdata <= command;
          LOCAL_ARGUMENT:     local_rdata <= argument;
          LOCAL_RESULT:       local_rdata <= result;
          MAILBOX_CONTROL:    local_rdata <= {30'd0, irq_external, busy};
          TIME_LOW:           local_rdata <= time_value[31:0];
          TIME_HIGH:          local_rdata <= time_value[63:32];
          default:            local_rdata <= '0;
        endcase
      end

      if (local_req && local_write) begin
        case (local_address)
          TIMER_COMPARE_LOW:  time_compare[31:0]  <= local_wdata;
          TIMER_COMPARE_HIGH: time_compare[63:32] <= local_wdata;
          default: ;
        endcase
      end
      if (firmware_write) firmware <= local_wdata;
      if (result_write) result <= local_wdata;

      // a clear in the cycle of a failed access leaves the flag set
      if (local_req && local_write && local_address == BUS_STATUS && local_wdata[8]) bus_error_seen <= 1'b0;
      if (bus_done) begin
        bus_last <= bus_status;
        if (bus_status != 8'd0) begin
          bus_error_seen <= 1'b1;
          bus_errors     <= bus_errors + 32'd1;
        end
      end
    end
  end

endmodule
