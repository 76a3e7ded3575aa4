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
  // the strobes from the statistics unit are registered here, and the
  // increments with them, so a clear still keeps the increment that met it
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0]       increment;
  logic [COUNTERS-1:0][31:0] live, copy;
  logic [1:0]                snapshot, clear;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) increment <= '0;
    else     increment <= {count_link_down, count_alloc_error, count_alloc_write, count_act_error, count_switch,
                           count_sr, count_mtp};
  end

  // a copy of each strobe for the first four counters and one for the rest
  for (genvar k = 0; k < 2; k++) begin : g_strobe
    logic snapshot_copy, clear_copy;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        snapshot_copy <= 1'b0;
        clear_copy    <= 1'b0;
      end else begin
        snapshot_copy <= stat_snapshot;
        clear_copy    <= stat_clear;
      end
    end

    assign snapshot[k] = snapshot_copy;
    assign clear[k]    = clear_copy;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live <= '0;
      copy <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (clear[c / 4]) live[c] <= 32'(increment[c]);
        else              live[c] <= live[c] + 32'(increment[c]);
        if (snapshot[c / 4]) copy[c] <= live[c];
      end
    end
  end

  // decode
  // the source of the answer is decoded into one-hot kinds and the addressed
  // words are picked in the request cycle, so the answer is a plain and-or
  localparam int KINDS = 8;

  logic             request_1;
  logic [KINDS-1:0] kind_1;
  logic [5:0]       index;
  logic             mapped;

  assign index  = reg_addr[7:2];
  assign mapped = reg_addr[1:0] == 2'd0 && (index <= 6'h09 || index >= 6'h10 && index <= 6'h17 || index >= 6'h20);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_1 <= 1'b0;
      kind_1    <= '0;
    end else begin
      request_1 <= reg_req && reg_addr[15:8] == 8'h05;
      if (reg_req) begin
        kind_1 <= '0;
        if (mapped) begin
          case (index) inside
            6'h00:                kind_1[0] <= 1'b1;
            [6'h01:6'h06], 6'h09: kind_1[1] <= 1'b1;
            6'h07:                kind_1[2] <= 1'b1;
            6'h08:                kind_1[3] <= 1'b1;
            [6'h10:6'h13]:        kind_1[4] <= 1'b1;
            [6'h14:6'h17]:        kind_1[5] <= 1'b1;
            [6'h20:6'h2F]:        kind_1[6] <= 1'b1;
            default:              kind_1[7] <= 1'b1;
          endcase
        end
      end
    end
  end

  // words picked in the request cycle
  logic [19:0] active_row, pending_row;
  logic [23:0] pending_ids, active_ids;
  logic [31:0] counter;
  logic [2:0]  counter_index;
  logic        differ;

  assign counter_index = index[3] ? 3'd6 : index[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    active_row  <= active_owner[reg_addr[5:2]];
    pending_row <= {pending_owner[4*reg_addr[5:2] + 3], pending_owner[4*reg_addr[5:2] + 2],
                    pending_owner[4*reg_addr[5:2] + 1], pending_owner[4*reg_addr[5:2]]};
    pending_ids <= {pending_unit_id[4*reg_addr[3:2] + 3], pending_unit_id[4*reg_addr[3:2] + 2],
                    pending_unit_id[4*reg_addr[3:2] + 1], pending_unit_id[4*reg_addr[3:2]]};
    active_ids  <= {active_unit_id[4*reg_addr[3:2] + 3], active_unit_id[4*reg_addr[3:2] + 2],
                    active_unit_id[4*reg_addr[3:2] + 1], active_unit_id[4*reg_addr[3:2]]};
    counter     <= copy[counter_index];
  end

  // the table compare is registered because it spans both tables, and the
  // other status fields are registered with it, so one read shows one cycle
  logic       locked_seen, act_seen;
  logic [3:0] epoch_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      differ      <= 1'b0;
      locked_seen <= 1'b0;
      act_seen    <= 1'b0;
      epoch_seen  <= '0;
    end else begin
      differ      <= tables_differ;
      locked_seen <= lanes_locked;
      act_seen    <= act_run;
      epoch_seen  <= epoch;
    end
  end

  function automatic logic [31:0] spread_owners(input logic [19:0] row);
    return {3'd0, row[19:15], 3'd0, row[14:10], 3'd0, row[9:5], 3'd0, row[4:0]};
  endfunction

  function automatic logic [31:0] spread_ids(input logic [23:0] ids);
    return {2'd0, ids[23:18], 2'd0, ids[17:12], 2'd0, ids[11:6], 2'd0, ids[5:0]};
  endfunction

  // answer
  logic [KINDS-1:0][31:0] source;
  logic [31:0]            word;

  assign source = {spread_owners(pending_row), spread_owners(active_row), spread_ids(active_ids),
                   spread_ids(pending_ids), {16'd0, active_restart}, {16'd0, pending_restart}, counter,
                   {23'd0, differ, epoch_seen, 2'd0, act_seen, locked_seen}};

  always_comb begin
    word = '0;
    for (int k = 0; k < KINDS; k++) word = word | (kind_1[k] ? source[k] : 32'd0);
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
      reg_err   <= request_1 && kind_1 == '0;
      reg_rdata <= request_1 ? word : 32'd0;
    end
  end

endmodule
