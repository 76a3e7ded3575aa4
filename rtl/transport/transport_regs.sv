module transport_regs (
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic              reg_err,
  output logic [31:0]       reg_rdata,

  input  logic              stat_snapshot,
  input  logic              stat_clear,
  input  logic              count_mtp,
  input  logic              count_sr,
  input  logic              count_switch,
  input  logic              count_act_error,
  input  logic              count_alloc_write,
  input  logic              count_alloc_error,
  input  logic              count_link_down,

  input  logic              lanes_locked,
  input  logic              act_run,
  input  logic [3:0]        epoch,
  input  logic              tables_differ,
  input  logic [15:0]       pending_restart,
  input  logic [15:0]       active_restart,
  input  logic [15:0][5:0]  pending_unit_id,
  input  logic [15:0][5:0]  active_unit_id,
  input  logic [63:0][4:0]  pending_owner,
  input  logic [15:0][19:0] active_owner
);

  // counters and their snapshot copies, in register order from 0x0504
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0]       increment;
  logic [COUNTERS-1:0][31:0] live, copy;

  assign increment = {count_link_down, count_alloc_error, count_alloc_write, count_act_error, count_switch,
                      count_sr, count_mtp};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live <= '0;
      copy <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (stat_clear) live[c] <= 32'(increment[c]);
        else            live[c] <= live[c] + 32'(increment[c]);
        if (stat_snapshot) copy[c] <= live[c];
      end
    end
  end

  // decode
  logic       request_1, mapped_1;
  logic [5:0] index_1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_1 <= 1'b0;
      mapped_1  <= 1'b0;
      index_1   <= '0;
    end else begin
      request_1 <= reg_req && reg_addr[15:8] == 8'h05;
      if (reg_req) begin
        index_1  <= reg_addr[7:2];
        mapped_1 <= reg_addr[1:0] == 2'd0 && (reg_addr[7:2] <= 6'h09 || reg_addr[7:2] >= 6'h10 && reg_addr[7:2] <= 6'h17
                                              || reg_addr[7:2] >= 6'h20);
      end
    end
  end

  // read
  // slot rows are picked in the first cycle and placed in the second
  logic [19:0] active_row, pending_row;
  logic [23:0] pending_ids, active_ids;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    active_row  <= active_owner[reg_addr[5:2]];
    pending_row <= {pending_owner[4*reg_addr[5:2] + 3], pending_owner[4*reg_addr[5:2] + 2],
                    pending_owner[4*reg_addr[5:2] + 1], pending_owner[4*reg_addr[5:2]]};
    pending_ids <= {pending_unit_id[4*reg_addr[3:2] + 3], pending_unit_id[4*reg_addr[3:2] + 2],
                    pending_unit_id[4*reg_addr[3:2] + 1], pending_unit_id[4*reg_addr[3:2]]};
    active_ids  <= {active_unit_id[4*reg_addr[3:2] + 3], active_unit_id[4*reg_addr[3:2] + 2],
                    active_unit_id[4*reg_addr[3:2] + 1], active_unit_id[4*reg_addr[3:2]]};
  end

  function automatic logic [31:0] spread_owners(input logic [19:0] row);
    return {3'd0, row[19:15], 3'd0, row[14:10], 3'd0, row[9:5], 3'd0, row[4:0]};
  endfunction

  function automatic logic [31:0] spread_ids(input logic [23:0] ids);
    return {2'd0, ids[23:18], 2'd0, ids[17:12], 2'd0, ids[11:6], 2'd0, ids[5:0]};
  endfunction

  always_comb begin
    word = '0;
    case (index_1) inside
      6'h00:         word = {23'd0, tables_differ, epoch, 2'd0, act_run, lanes_locked};
      [6'h01:6'h06]: word = copy[index_1 - 6'h01];
      6'h07:         word = {16'd0, pending_restart};
      6'h08:         word = {16'd0, active_restart};
      6'h09:         word = copy[6];
      [6'h10:6'h13]: word = spread_ids(pending_ids);
      [6'h14:6'h17]: word = spread_ids(active_ids);
      [6'h20:6'h2F]: word = spread_owners(active_row);
      [6'h30:6'h3F]: word = spread_owners(pending_row);
      default:       word = '0;
    endcase
  end

  logic unused;

  assign unused = reg_write ^ (^reg_wdata);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= request_1;
      reg_err   <= request_1 && !mapped_1;
      reg_rdata <= request_1 && mapped_1 ? word : 32'd0;
    end
  end

endmodule
