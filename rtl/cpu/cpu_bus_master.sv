module cpu_bus_master (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [15:2] address,
  input  logic [31:0] wdata,
  input  logic        whole_word,
  output logic        done,
  output logic [31:0] rdata,
  output logic [7:0]  status,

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

  localparam logic [7:0] STATUS_BUS_ERROR = 8'd1;

  typedef enum logic [1:0] {IDLE, REQUEST, RESPONSE} state_t;

  state_t state;

  // a response is always taken. One whose tag is not the current one belongs
  // to an access cut short by a restart of the core and is dropped.
  assign ctrl_rsp_ready = 1'b1;
  assign ctrl_req_valid = (state == REQUEST);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      ctrl_req_write <= 1'b0;
      ctrl_req_addr  <= '0;
      ctrl_req_wdata <= '0;
      ctrl_req_tag   <= '0;
      done           <= 1'b0;
      rdata          <= '0;
      status         <= '0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            ctrl_req_write <= write;
            ctrl_req_addr  <= {address, 2'b00};
            ctrl_req_wdata <= wdata;
            ctrl_req_tag   <= ctrl_req_tag + 8'd1;
            state          <= REQUEST;

            // byte and halfword stores are not carried out
            if (write && !whole_word) begin
              done   <= 1'b1;
              rdata  <= '0;
              status <= STATUS_BUS_ERROR;
              state  <= IDLE;
            end
          end
        end

        REQUEST: if (ctrl_req_ready) state <= RESPONSE;

        default: begin
          if (ctrl_rsp_valid && ctrl_rsp_tag == ctrl_req_tag) begin
            done   <= 1'b1;
            rdata  <= ctrl_rsp_rdata;
            status <= ctrl_rsp_status;
            state  <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
