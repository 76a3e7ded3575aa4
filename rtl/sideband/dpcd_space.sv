module dpcd_space (
  input  logic        clk,
  input  logic        rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [19:0] access_address,
  input  logic [7:0]  access_wdata,
  output logic [7:0]  access_rdata,
  input  logic        alloc_apply,

  output logic        topology_valid,
  output logic        topology_write,
  output logic [10:0] topology_word,
  output logic [3:0]  topology_byte_enable,
  output logic [31:0] topology_wdata,
  input  logic [31:0] topology_rdata,

  input  logic [3:0]  front_end_lanes,
  input  logic [5:0]  sink_count,
  input  logic [3:0]  output_ports,

  output logic        box_write,
  output logic        box_up,
  output logic [5:0]  box_offset,
  output logic [7:0]  box_data,
  output logic [5:0]  box_read_offset,
  input  logic [7:0]  down_rep_rdata,
  input  logic [7:0]  up_req_rdata,

  input  logic        down_rep_set,
  input  logic        up_req_set,
  output logic        down_rep_ready,
  output logic        up_req_ready,
  output logic        down_rep_cleared,
  output logic        up_req_cleared,
  output logic        announce,

  output logic        mst_enable,
  output logic        up_request_enable,

  output logic        alloc_valid,
  output logic [7:0]  alloc_id,
  output logic [7:0]  alloc_start,
  output logic [7:0]  alloc_count,
  input  logic        alloc_done,
  output logic        alloc_busy,
  input  logic        act_switch,
  output logic [5:0]  pending_id_slot,
  input  logic [5:0]  pending_id
);

  typedef enum logic [2:0] {
    FROM_VALUE, FROM_TOPOLOGY, FROM_DOWN_REP, FROM_UP_REQ, FROM_PENDING
  } source_t;

  logic [19:0] a;
  logic        read, write;
  logic [7:0]  link_config [8];
  logic [2:0]  mstm_ctrl;
  logic        updated, handled;
  logic [1:0]  alloc_outstanding;
  logic [1:0]  announce_pending, announce_next;
  logic [7:0]  value;
  source_t     source;
  logic        in_guid, in_link_config, in_payload_table, in_box, vector_write;

  assign a     = access_address;
  assign read  = access_valid && !access_write;
  assign write = access_valid && access_write;

  assign in_guid          = (a[19:4] == 16'h0003);
  assign in_link_config   = (a[19:3] == 17'h00020);
  assign in_payload_table = (a[19:6] == 14'h000B);
  assign in_box           = (a[5:0] < 6'd48);
  assign vector_write     = write && ((a == 20'h00201) || (a == 20'h02003));

  assign mst_enable        = mstm_ctrl[0];
  assign up_request_enable = mstm_ctrl[1];

  // node 0's GUID lives in its topology record, bytes 4 to 19
  assign topology_valid       = access_valid && in_guid;
  assign topology_write       = access_write;
  assign topology_word        = 11'(a[3:2]) + 11'd1;
  assign topology_byte_enable = 4'b0001 << a[1:0];
  assign topology_wdata       = {4{access_wdata}};

  assign pending_id_slot = a[5:0];
  assign box_read_offset = a[5:0];

  // read value and source
  // the register values are picked by the low twelve address bits and
  // gated by the page, which keeps the wide compares off the value path.
  // Every value address lies outside the GUID, LINK_CONFIG, payload table
  // and box ranges, so no priority is needed between them.
  logic [7:0] base_value, event_value;
  logic       base_page, event_page;

  assign base_page  = (a[19:12] == 8'h00);
  assign event_page = (a[19:12] == 8'h02);

  always_comb begin
    case (a[11:0])
      12'h000: base_value = 8'h12;
      12'h001: base_value = 8'h0A;
      12'h002: base_value = 8'h84;
      12'h003: base_value = 8'h01;
      12'h005: base_value = 8'h01;
      12'h007: base_value = {4'd0, output_ports};
      12'h021: base_value = 8'h01;
      12'h111: base_value = {5'd0, mstm_ctrl};
      12'h1C0: base_value = alloc_id;
      12'h1C1: base_value = alloc_start;
      12'h1C2: base_value = alloc_count;
      12'h200: base_value = {2'd0, sink_count};
      12'h201: base_value = {2'd0, up_req_ready, down_rep_ready, 4'd0};
      12'h202: base_value = {(front_end_lanes[1] ? 4'h7 : 4'h0), (front_end_lanes[0] ? 4'h7 : 4'h0)};
      12'h203: base_value = {(front_end_lanes[3] ? 4'h7 : 4'h0), (front_end_lanes[2] ? 4'h7 : 4'h0)};
      12'h204: base_value = {7'd0, &front_end_lanes};
      12'h205: base_value = 8'h01;
      12'h2C0: base_value = {6'd0, handled, updated};
      default: base_value = (a[11:3] == 9'h020) ? link_config[a[2:0]] : 8'h00;
    endcase

    case (a[11:0])
      12'h002: event_value = {2'd0, sink_count};
      12'h003: event_value = {2'd0, up_req_ready, down_rep_ready, 4'd0};
      12'h00C: event_value = {(front_end_lanes[1] ? 4'h7 : 4'h0), (front_end_lanes[0] ? 4'h7 : 4'h0)};
      12'h00D: event_value = {(front_end_lanes[3] ? 4'h7 : 4'h0), (front_end_lanes[2] ? 4'h7 : 4'h0)};
      12'h00E: event_value = {7'd0, &front_end_lanes};
      12'h00F: event_value = 8'h01;
      default: event_value = 8'h00;
    endcase

    value = (base_page ? base_value : 8'h00) | (event_page ? event_value : 8'h00);

    source = FROM_VALUE;
    if (in_guid) source = FROM_TOPOLOGY;
    else if (in_payload_table && a[5:0] != 6'd0) source = FROM_PENDING;
    else if (a[19:6] == 14'h0050 && in_box) source = FROM_DOWN_REP;
    else if (a[19:6] == 14'h0058 && in_box) source = FROM_UP_REQ;
  end

  // read pipeline, two cycles
  // the sources are kept as one flag each, so the block RAM's late output
  // meets a single AND-OR
  logic [7:0] value_q;
  logic [3:0] take_lane;
  logic       take_down_rep, take_up_req, take_pending, take_value;

  always_ff @(posedge clk) begin
    if (read) begin
      value_q       <= value;
      take_lane     <= (source == FROM_TOPOLOGY) ? 4'b0001 << a[1:0] : 4'b0000;
      take_down_rep <= (source == FROM_DOWN_REP);
      take_up_req   <= (source == FROM_UP_REQ);
      take_pending  <= (source == FROM_PENDING);
      take_value    <= (source == FROM_VALUE);
    end
    access_rdata <= ({8{take_lane[0]}} & topology_rdata[7:0]) | ({8{take_lane[1]}} & topology_rdata[15:8]) |
                    ({8{take_lane[2]}} & topology_rdata[23:16]) | ({8{take_lane[3]}} & topology_rdata[31:24]) |
                    ({8{take_down_rep}} & down_rep_rdata) | ({8{take_up_req}} & up_req_rdata) |
                    ({8{take_pending}} & {2'd0, pending_id}) | ({8{take_value}} & value_q);
  end

  // writes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) link_config[i] <= '0;
      mstm_ctrl   <= '0;
      alloc_id    <= '0;
      alloc_start <= '0;
      alloc_count <= '0;
      box_write   <= 1'b0;
      box_up      <= 1'b0;
      box_offset  <= '0;
      box_data    <= '0;
    end else begin
      box_write <= write && in_box && (a[19:6] == 14'h0040 || a[19:6] == 14'h0048);
      box_up     <= a[9];
      box_offset <= a[5:0];
      box_data   <= access_wdata;
      if (write) begin
        if (in_link_config) link_config[a[2:0]] <= access_wdata;
        case (a)
          20'h00111: mstm_ctrl   <= access_wdata[2:0];
          20'h001C0: alloc_id    <= access_wdata;
          20'h001C1: alloc_start <= access_wdata;
          20'h001C2: alloc_count <= access_wdata;
          default: ;
        endcase
      end
    end
  end

  assign alloc_busy = (alloc_outstanding != 2'd0);

  // payload table status
  // updated waits for the last allocation received, so one that lands while a
  // later write is outstanding never sets it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      alloc_valid       <= 1'b0;
      alloc_outstanding <= '0;
      updated           <= 1'b0;
      handled           <= 1'b0;
    end else begin
      alloc_valid       <= alloc_apply;
      alloc_outstanding <= alloc_outstanding + 2'(alloc_apply) - 2'(alloc_done && alloc_outstanding != 2'd0);

      if (write && a == 20'h002C0) begin
        if (access_wdata[0]) updated <= 1'b0;
        if (access_wdata[0] || access_wdata[1]) handled <= 1'b0;
      end
      if (alloc_done && alloc_outstanding == 2'd1 && !alloc_apply) updated <= 1'b1;
      if (act_switch) handled <= 1'b1;
      if (alloc_apply) begin
        updated <= 1'b0;
        handled <= 1'b0;
      end
    end
  end

  // service flags and announcements
  assign announce_next = announce_pending + 2'(down_rep_set) + 2'(up_req_set);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      down_rep_ready   <= 1'b0;
      up_req_ready     <= 1'b0;
      down_rep_cleared <= 1'b0;
      up_req_cleared   <= 1'b0;
      announce         <= 1'b0;
      announce_pending <= '0;
    end else begin
      down_rep_cleared <= vector_write && access_wdata[4] && down_rep_ready;
      up_req_cleared   <= vector_write && access_wdata[5] && up_req_ready;
      if (vector_write && access_wdata[4]) down_rep_ready <= 1'b0;
      if (vector_write && access_wdata[5]) up_req_ready   <= 1'b0;
      if (down_rep_set) down_rep_ready <= 1'b1;
      if (up_req_set)   up_req_ready   <= 1'b1;

      // the flag is set in the cycle before its announcement, and two
      // announcements of one cycle leave one cycle apart
      announce         <= (announce_next != 2'd0);
      announce_pending <= announce_next - 2'(announce_next != 2'd0);
    end
  end

endmodule
