module msg_execute (
  input  logic        clk,
  input  logic        rst,

  input  logic        execute_valid,
  input  logic [2:0]  execute_slot,
  input  logic        execute_reply_slot,
  input  logic [3:0]  execute_lct,
  input  logic [55:0] execute_rad,
  input  logic        execute_broadcast,
  input  logic        execute_crc_bad,
  input  logic        execute_too_long,
  input  logic [7:0]  execute_length,
  output logic        execute_done,
  output logic [8:0]  execute_reply_length,
  output logic [6:0]  execute_id,
  output logic        execute_nak,
  output logic        body_error,

  output logic [9:0]  request_address,
  input  logic [7:0]  request_data,

  output logic [10:0] topology_word,
  input  logic [31:0] topology_rdata,

  input  logic [9:0]  reply_read_address,
  output logic [7:0]  reply_read_data,

  output logic        pbn_change,
  output logic [5:0]  pbn_write_id,
  output logic [15:0] pbn_write_value,
  output logic        pbn_clear
);

  import msg_pkg::*;

  typedef enum logic [1:0] {COPY_PLAIN, COPY_DPCD, COPY_EDID, COPY_ZERO} copy_mode_t;

  // request kinds, decoded as the ID is read
  typedef struct packed {
    logic link_address, clear, routed, path;
    logic enum_path, allocate, query, dpcd_read, i2c_read, remote_write;
  } kind_t;

  localparam logic [7:0] LINK_ADDRESS           = 8'h01;
  localparam logic [7:0] ENUM_PATH_RESOURCES    = 8'h10;
  localparam logic [7:0] ALLOCATE_PAYLOAD       = 8'h11;
  localparam logic [7:0] QUERY_PAYLOAD          = 8'h12;
  localparam logic [7:0] CLEAR_PAYLOAD_ID_TABLE = 8'h14;
  localparam logic [7:0] REMOTE_DPCD_READ       = 8'h20;
  localparam logic [7:0] REMOTE_DPCD_WRITE      = 8'h21;
  localparam logic [7:0] REMOTE_I2C_READ        = 8'h22;
  localparam logic [7:0] REMOTE_I2C_WRITE       = 8'h23;
  localparam logic [7:0] POWER_UP_PHY           = 8'h24;
  localparam logic [7:0] POWER_DOWN_PHY         = 8'h25;

  // one flip-flop per state, so that no enable decodes a state number
  localparam int STATES = int'(E_DONE) + 1;

  logic [STATES-1:0] state, return_state;

  function automatic logic [STATES-1:0] enter(input logic [5:0] next);
    return STATES'(1) << next;
  endfunction

  // request in hand
  logic [2:0]  slot;
  logic        reply_slot;
  logic [3:0]  lct;
  logic [55:0] rad;
  logic        broadcast, crc_bad, too_long;
  logic [7:0]  length;

  // memory reads, data two cycles after the address register is loaded
  logic [7:0]  request_index, request_index_q;
  logic [12:0] topology_address;
  logic [1:0]  lane_q;
  logic [7:0]  request_byte, topology_byte;

  assign request_address = {slot, request_index[6:0]};
  assign topology_word   = topology_address[12:2];

  // block RAM outputs are registered once more before any decision, so data
  // is ready three cycles after its address
  always_ff @(posedge clk) begin
    request_index_q <= request_index;
    lane_q          <= topology_address[1:0];
    request_byte    <= (request_index_q < length) ? request_data : 8'h00;
    topology_byte   <= topology_rdata[8*lane_q +: 8];
  end

  function automatic logic [12:0] node(input logic [4:0] index, input logic [5:0] offset);
    return {2'b00, index, offset};
  endfunction

  // routing and request fields
  logic [4:0]  target, branch, child;
  logic        child_valid;
  logic [3:0]  hop, port, ports, la_port, la_count;
  logic [3:0]  hop_port;
  logic [7:0]  id, reason;
  kind_t       kind;
  logic [3:0]  port_byte;
  logic [6:0]  port_info;
  logic        nak;

  // the hop's port is looked up a cycle after hop or rad change, long before
  // E_HOP_PORTS reads it
  always_ff @(posedge clk) hop_port <= rad[55 - 4*hop -: 4];

  // reply writes
  logic [8:0]  reply_index;
  logic        emit;
  logic [8:0]  emit_index;
  logic [7:0]  emit_value;
  logic [7:0]  short_bytes [6];
  logic [2:0]  short_count, short_step;

  // topology copies
  copy_mode_t  copy_mode;
  logic [6:0]  copy_record;
  logic [19:0] copy_position;
  logic [8:0]  copy_left;
  logic        copy_issue, copy_mask;
  logic        copy_valid_1, copy_valid_2, copy_valid_3, copy_mask_1, copy_mask_2, copy_mask_3;

  assign copy_mask = (copy_mode == COPY_ZERO) || (copy_mode == COPY_DPCD && copy_position[19:6] != 14'd0);

  always_comb begin
    emit       = 1'b0;
    emit_index = reply_index;
    emit_value = 8'h00;
    if (state[E_SHORT]) begin
      emit       = 1'b1;
      emit_value = short_bytes[short_step];
    end else if (copy_valid_3) begin
      emit       = 1'b1;
      emit_value = copy_mask_3 ? 8'h00 : topology_byte;
    end else if (state[E_LA_COUNT]) begin
      emit       = 1'b1;
      emit_index = 9'd17;
      emit_value = {4'd0, la_count};
    end
  end

  // reply bytes are written a cycle late from registers. The last byte is
  // still in memory by the cycle in which execute_done is seen.
  logic        reply_write;
  logic [9:0]  reply_write_address;
  logic [7:0]  reply_write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reply_write         <= 1'b0;
      reply_write_address <= '0;
      reply_write_data    <= '0;
    end else begin
      reply_write         <= emit;
      reply_write_address <= {reply_slot, emit_index};
      reply_write_data    <= emit_value;
    end
  end

  msg_ram #(.DEPTH(1024), .WIDTH(8)) u_replies (
    .clk,
    .write(reply_write), .write_address(reply_write_address), .write_data(reply_write_data),
    .read_address(reply_read_address), .read_data(reply_read_data)
  );

  // PBN of every VC payload ID
  logic [15:0] pbn_table [64];
  logic [63:0] pbn_valid;
  logic [21:0] pbn_sum;
  logic [5:0]  vcid;
  logic [15:0] pbn_read, pbn_held, pbn_new, full_pbn, node0_pbn;
  logic        pbn_read_valid;
  logic [21:0] headroom;
  logic [15:0] available;
  logic [16:0] increase;
  logic        vcid_bad, over_budget;

  // the PBN sums and the budget check take a cycle each, away from the state
  // decisions
  always_ff @(posedge clk) begin
    headroom       <= (22'(node0_pbn) > pbn_sum) ? 22'(node0_pbn) - pbn_sum : 22'd0;
    available      <= (headroom > 22'(full_pbn)) ? full_pbn : headroom[15:0];
    pbn_read       <= pbn_table[vcid];
    pbn_read_valid <= pbn_valid[vcid];
    increase       <= 17'(pbn_new) - 17'(pbn_held);
    over_budget    <= !increase[16] && 22'(increase[15:0]) > headroom;
  end

  assign pbn_held = pbn_read_valid ? pbn_read : 16'd0;

  // an accepted allocation is stored a cycle after its decision, and flagged
  // to the audit when it changes the PBN
  logic pbn_write, pbn_write_used;

  always_ff @(posedge clk) begin
    if (pbn_write) pbn_table[pbn_write_id] <= pbn_write_value;
  end

  // I2C-over-sideband transactions
  logic [1:0]  i2c_writes, i2c_done;
  logic [7:0]  i2c_index, i2c_device, i2c_count, edid_offset, read_count;
  logic [19:0] dpcd_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state                <= enter(E_IDLE);
      return_state         <= enter(E_IDLE);
      slot                 <= '0;
      reply_slot           <= 1'b0;
      lct                  <= '0;
      rad                  <= '0;
      broadcast            <= 1'b0;
      crc_bad              <= 1'b0;
      too_long             <= 1'b0;
      length               <= '0;
      request_index        <= '0;
      topology_address     <= '0;
      target               <= '0;
      branch               <= '0;
      child                <= '0;
      child_valid          <= 1'b0;
      hop                  <= '0;
      port                 <= '0;
      ports                <= '0;
      la_port              <= '0;
      la_count             <= '0;
      id                   <= '0;
      kind                 <= '0;
      port_byte            <= '0;
      port_info            <= '0;
      reason               <= '0;
      nak                  <= 1'b0;
      reply_index          <= '0;
      short_bytes          <= '{default: '0};
      short_count          <= '0;
      short_step           <= '0;
      copy_mode            <= COPY_PLAIN;
      copy_record          <= '0;
      copy_position        <= '0;
      copy_left            <= '0;
      copy_issue           <= 1'b0;
      copy_valid_1         <= 1'b0;
      copy_valid_2         <= 1'b0;
      copy_valid_3         <= 1'b0;
      copy_mask_1          <= 1'b0;
      copy_mask_2          <= 1'b0;
      copy_mask_3          <= 1'b0;
      pbn_valid            <= '0;
      pbn_sum              <= '0;
      pbn_write            <= 1'b0;
      pbn_write_used       <= 1'b0;
      pbn_write_id         <= '0;
      pbn_write_value      <= '0;
      pbn_clear            <= 1'b0;
      pbn_change           <= 1'b0;
      vcid                 <= '0;
      vcid_bad             <= 1'b0;
      pbn_new              <= '0;
      full_pbn             <= '0;
      node0_pbn            <= '0;
      i2c_writes           <= '0;
      i2c_done             <= '0;
      i2c_index            <= '0;
      i2c_device           <= '0;
      i2c_count            <= '0;
      edid_offset          <= '0;
      read_count           <= '0;
      dpcd_address         <= '0;
      execute_done         <= 1'b0;
      execute_reply_length <= '0;
      execute_id           <= '0;
      execute_nak          <= 1'b0;
      body_error           <= 1'b0;
    end else begin
      execute_done <= 1'b0;
      body_error   <= 1'b0;
      pbn_write    <= 1'b0;
      pbn_clear    <= 1'b0;
      pbn_change   <= 1'b0;

      if (pbn_write) pbn_valid[pbn_write_id] <= pbn_write_used;

      if (emit && !state[E_LA_COUNT]) reply_index <= reply_index + 9'd1;

      // copy pipeline
      copy_valid_1 <= copy_issue;
      copy_valid_2 <= copy_valid_1;
      copy_valid_3 <= copy_valid_2;
      copy_mask_1  <= copy_mask;
      copy_mask_2  <= copy_mask_1;
      copy_mask_3  <= copy_mask_2;

      unique case (1'b1)
        state[E_IDLE]: begin
          if (execute_valid && !execute_done) begin
            slot             <= execute_slot;
            reply_slot       <= execute_reply_slot;
            lct              <= execute_lct;
            rad              <= execute_rad;
            broadcast        <= execute_broadcast;
            crc_bad          <= execute_crc_bad;
            too_long         <= execute_too_long;
            length           <= execute_length;
            reply_index      <= '0;
            nak              <= 1'b0;
            target           <= '0;
            branch           <= '0;
            hop              <= '0;
            request_index    <= '0;
            topology_address <= node(5'd0, 6'd0);
            return_state     <= enter(E_ID);
            state            <= enter(E_WAIT);
          end
        end

        state[E_WAIT]:      state <= enter(E_WAIT_MORE);
        state[E_WAIT_MORE]: state <= return_state;

        state[E_SHORT]: begin
          short_step <= short_step + 3'd1;
          if (short_step == short_count - 3'd1) begin
            short_step <= '0;
            state      <= return_state;
          end
        end

        state[E_COPY]: begin
          // a plain copy never leaves its 64-byte record and an EDID block is
          // 256 bytes, so the address needs no adder. The address moves on
          // after the last byte too, once its lane has been taken.
          if (copy_mode == COPY_EDID) topology_address <= {copy_record[6:2], copy_position[7:0]};
          else                        topology_address <= {copy_record, copy_position[5:0]};
          if (copy_issue) begin
            copy_position <= copy_position + 20'd1;
            copy_left     <= copy_left - 9'd1;
            copy_issue    <= (copy_left != 9'd1);
          end else if (!copy_valid_1 && !copy_valid_2 && !copy_valid_3) begin
            state <= return_state;
          end
        end

        // route through the topology from node 0
        state[E_ID]: begin
          id                <= request_byte;
          kind.link_address <= (request_byte == LINK_ADDRESS);
          kind.clear        <= (request_byte == CLEAR_PAYLOAD_ID_TABLE);
          kind.routed       <= (request_byte == ENUM_PATH_RESOURCES) || (request_byte == ALLOCATE_PAYLOAD) ||
                               (request_byte == QUERY_PAYLOAD) || (request_byte == REMOTE_DPCD_READ) ||
                               (request_byte == REMOTE_DPCD_WRITE) || (request_byte == REMOTE_I2C_READ) ||
                               (request_byte == REMOTE_I2C_WRITE) || (request_byte == POWER_UP_PHY) ||
                               (request_byte == POWER_DOWN_PHY);
          kind.path         <= (request_byte[7:2] == 6'b001000);
          kind.enum_path    <= (request_byte == ENUM_PATH_RESOURCES);
          kind.allocate     <= (request_byte == ALLOCATE_PAYLOAD);
          kind.query        <= (request_byte == QUERY_PAYLOAD);
          kind.dpcd_read    <= (request_byte == REMOTE_DPCD_READ);
          kind.i2c_read     <= (request_byte == REMOTE_I2C_READ);
          kind.remote_write <= (request_byte == REMOTE_DPCD_WRITE) || (request_byte == REMOTE_I2C_WRITE);
          if (broadcast || lct == 4'd1) state <= enter(E_ROUTED);
          else state <= enter(E_HOP_KIND);
        end

        // addresses and return states are loaded on the NAK branches too,
        // because E_NAK loads its own
        state[E_HOP_KIND]: begin
          topology_address <= node(target, 6'd1);
          return_state     <= enter(E_HOP_PORTS);
          if (topology_byte != 8'd2) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else begin
            branch <= target;
            state  <= enter(E_WAIT);
          end
        end

        state[E_HOP_PORTS]: begin
          topology_address <= node(target, {1'b1, hop_port, 1'b0});
          return_state     <= enter(E_HOP_PORT);
          if (hop_port >= topology_byte[3:0] || topology_byte[7:4] != 4'd0) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else begin
            state <= enter(E_WAIT);
          end
        end

        state[E_HOP_PORT]: begin
          topology_address <= topology_address + 13'd1;
          return_state     <= enter(E_HOP_CHILD);
          if (!topology_byte[7]) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else begin
            state <= enter(E_WAIT);
          end
        end

        state[E_HOP_CHILD]: begin
          target           <= topology_byte[4:0];
          hop              <= hop + 4'd1;
          topology_address <= node(topology_byte[4:0], 6'd0);
          return_state     <= enter((hop + 4'd2 == lct) ? E_END_KIND : E_HOP_KIND);
          if (topology_byte >= 8'd32) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else begin
            state <= enter(E_WAIT);
          end
        end

        state[E_END_KIND]: begin
          if (topology_byte != 8'd2) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else begin
            branch <= target;
            state  <= enter(E_ROUTED);
          end
        end

        // request checks and dispatch
        state[E_ROUTED]: begin
          request_index    <= 8'd1;
          topology_address <= node(branch, 6'd1);
          return_state     <= enter(E_PORT_A);
          if (crc_bad) begin
            reason <= 8'd3;
            state  <= enter(E_NAK);
          end else if (too_long || id[7]) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else if (kind.link_address) begin
            short_bytes[0] <= LINK_ADDRESS;
            short_count    <= 3'd1;
            short_step     <= '0;
            return_state   <= enter(E_LA_GUID);
            state          <= enter(E_SHORT);
          end else if (kind.clear) begin
            pbn_clear      <= 1'b1;
            pbn_valid      <= '0;
            pbn_sum        <= '0;
            short_bytes[0] <= CLEAR_PAYLOAD_ID_TABLE;
            short_count    <= 3'd1;
            short_step     <= '0;
            return_state   <= enter(E_DONE);
            state          <= enter(E_SHORT);
          end else if (kind.routed) begin
            state <= enter(E_WAIT);
          end else begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end
        end

        // the port must exist on the addressed branch
        state[E_PORT_A]: begin
          port_byte <= request_byte[3:0];
          port      <= request_byte[7:4];
          ports     <= topology_byte[3:0];
          topology_address <= node(branch, {1'b1, request_byte[7:4], 1'b0});
          return_state     <= enter(E_PORT_B);
          if (request_byte[7:4] >= topology_byte[3:0] || topology_byte[7:4] != 4'd0) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else begin
            state <= enter(E_WAIT);
          end
        end

        state[E_PORT_B]: begin
          port_info        <= topology_byte[6:0];
          topology_address <= topology_address + 13'd1;
          return_state     <= enter(E_PORT_C);
          if (!topology_byte[7]) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else begin
            state <= enter(E_WAIT);
          end
        end

        state[E_PORT_C]: begin
          child            <= topology_byte[4:0];
          child_valid      <= (topology_byte < 8'd32);
          short_step       <= '0;
          request_index    <= 8'd2;
          topology_address <= node(topology_byte[4:0], 6'd20);
          state            <= enter(E_WAIT);
          if (topology_byte >= 8'd32 && kind.path) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else if (kind.enum_path) begin
            return_state <= enter(E_ENUM_A);
          end else if (kind.allocate) begin
            return_state <= enter(E_ALLOC_A);
          end else if (kind.query) begin
            return_state <= enter(E_QUERY);
          end else if (kind.dpcd_read) begin
            return_state <= enter(E_DPCD_A);
          end else if (kind.i2c_read) begin
            i2c_writes  <= port_byte[1:0];
            i2c_done    <= '0;
            i2c_index   <= 8'd2;
            edid_offset <= '0;
            state       <= enter(E_I2C_W0);
          end else begin
            short_bytes[0] <= id;
            short_bytes[1] <= kind.remote_write ? {4'd0, port} : {port, 4'd0};
            short_count    <= 3'd2;
            return_state   <= enter(E_DONE);
            state          <= enter(E_SHORT);
          end
        end

        // ENUM_PATH_RESOURCES
        state[E_ENUM_A]: begin
          full_pbn[15:8]   <= child_valid ? topology_byte : 8'd0;
          topology_address <= topology_address + 13'd1;
          return_state     <= enter(E_ENUM_B);
          state            <= enter(E_WAIT);
        end

        state[E_ENUM_B]: begin
          full_pbn[7:0]    <= child_valid ? topology_byte : 8'd0;
          topology_address <= node(5'd0, 6'd20);
          return_state     <= enter(E_ENUM_C);
          state            <= enter(E_WAIT);
        end

        state[E_ENUM_C]: begin
          node0_pbn[15:8]  <= topology_byte;
          topology_address <= topology_address + 13'd1;
          return_state     <= enter(E_ENUM_D);
          state            <= enter(E_WAIT);
        end

        state[E_ENUM_D]: begin
          node0_pbn[7:0] <= topology_byte;
          return_state   <= enter(E_ENUM_E);
          state          <= enter(E_WAIT);
        end

        state[E_ENUM_E]: begin
          short_bytes[0] <= ENUM_PATH_RESOURCES;
          short_bytes[1] <= {port, 4'd0};
          short_bytes[2] <= full_pbn[15:8];
          short_bytes[3] <= full_pbn[7:0];
          short_bytes[4] <= available[15:8];
          short_bytes[5] <= available[7:0];
          short_count    <= 3'd6;
          return_state   <= enter(E_DONE);
          state          <= enter(E_SHORT);
        end

        // ALLOCATE_PAYLOAD
        state[E_ALLOC_A]: begin
          vcid          <= request_byte[5:0];
          vcid_bad      <= (request_byte == 8'd0) || (request_byte > 8'd63);
          request_index <= 8'd3;
          return_state  <= enter(E_ALLOC_B);
          state         <= enter(E_WAIT);
        end

        state[E_ALLOC_B]: begin
          pbn_new[15:8] <= request_byte;
          request_index <= 8'd4;
          return_state  <= enter(E_ALLOC_C);
          state         <= enter(E_WAIT);
        end

        state[E_ALLOC_C]: begin
          pbn_new[7:0]     <= request_byte;
          topology_address <= node(5'd0, 6'd20);
          return_state     <= enter(E_ALLOC_D);
          state            <= enter(E_WAIT);
        end

        state[E_ALLOC_D]: begin
          node0_pbn[15:8]  <= topology_byte;
          topology_address <= topology_address + 13'd1;
          return_state     <= enter(E_ALLOC_E);
          state            <= enter(E_WAIT);
        end

        state[E_ALLOC_E]: begin
          node0_pbn[7:0] <= topology_byte;
          return_state   <= enter(E_ALLOC_F);
          state          <= enter(E_WAIT);
        end

        state[E_ALLOC_F]: begin
          if (vcid_bad) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else if (over_budget) begin
            reason <= 8'd10;
            state  <= enter(E_NAK);
          end else begin
            pbn_write       <= 1'b1;
            pbn_change      <= increase != '0;
            pbn_write_used  <= (pbn_new != 16'd0);
            pbn_write_id    <= vcid;
            pbn_write_value <= pbn_new;
            pbn_sum         <= pbn_sum + {{5{increase[16]}}, increase};
            short_bytes[0]  <= ALLOCATE_PAYLOAD;
            short_bytes[1]  <= {port, 4'd0};
            short_bytes[2]  <= {2'd0, vcid};
            short_bytes[3]  <= pbn_new[15:8];
            short_bytes[4]  <= pbn_new[7:0];
            short_count     <= 3'd5;
            short_step      <= '0;
            return_state    <= enter(E_DONE);
            state           <= enter(E_SHORT);
          end
        end

        // QUERY_PAYLOAD
        state[E_QUERY]: begin
          vcid         <= request_byte[5:0];
          vcid_bad     <= (request_byte == 8'd0) || (request_byte > 8'd63);
          return_state <= enter(E_QUERY_B);
          state        <= enter(E_WAIT);
        end

        state[E_QUERY_B]: begin
          if (vcid_bad) begin
            reason <= 8'd4;
            state  <= enter(E_NAK);
          end else begin
            short_bytes[0] <= QUERY_PAYLOAD;
            short_bytes[1] <= {port, 4'd0};
            short_bytes[2] <= pbn_held[15:8];
            short_bytes[3] <= pbn_held[7:0];
            short_count    <= 3'd4;
            return_state   <= enter(E_DONE);
            state          <= enter(E_SHORT);
          end
        end

        // REMOTE_DPCD_READ
        state[E_DPCD_A]: begin
          dpcd_address  <= {port_byte[3:0], request_byte, 8'd0};
          request_index <= 8'd3;
          return_state  <= enter(E_DPCD_B);
          state         <= enter(E_WAIT);
        end

        state[E_DPCD_B]: begin
          dpcd_address[7:0] <= request_byte;
          request_index     <= 8'd4;
          return_state      <= enter(E_DPCD_C);
          state             <= enter(E_WAIT);
        end

        state[E_DPCD_C]: begin
          read_count     <= request_byte;
          short_bytes[0] <= REMOTE_DPCD_READ;
          short_bytes[1] <= {4'd0, port};
          short_bytes[2] <= request_byte;
          short_count    <= 3'd3;
          return_state   <= enter(E_DPCD_COPY);
          state          <= enter(E_SHORT);
        end

        state[E_DPCD_COPY]: begin
          copy_mode     <= COPY_DPCD;
          copy_record   <= {2'b01, child};
          copy_position <= dpcd_address;
          copy_left     <= 9'(read_count);
          copy_issue    <= (read_count != 8'd0);
          return_state  <= enter(E_DONE);
          state         <= enter(E_COPY);
        end

        // REMOTE_I2C_READ: writes, then the read
        state[E_I2C_W0]: begin
          request_index <= i2c_index;
          return_state  <= enter((i2c_done == i2c_writes) ? E_I2C_R0 : E_I2C_W1);
          state         <= enter(E_WAIT);
        end

        state[E_I2C_W1]: begin
          i2c_device    <= request_byte;
          request_index <= i2c_index + 8'd1;
          return_state  <= enter(E_I2C_W2);
          state         <= enter(E_WAIT);
        end

        state[E_I2C_W2]: begin
          i2c_count     <= request_byte;
          request_index <= i2c_index + 8'd2;
          return_state  <= enter(E_I2C_W3);
          state         <= enter(E_WAIT);
        end

        state[E_I2C_W3]: begin
          i2c_index <= i2c_index + 8'd3 + i2c_count;
          i2c_done  <= i2c_done + 2'd1;
          state     <= enter(E_I2C_W0);
          if (i2c_device == 8'h50) begin
            if (i2c_count != 8'd0) edid_offset <= request_byte;
          end else if (i2c_device != 8'h30 || (i2c_count != 8'd0 && request_byte != 8'd0)) begin
            reason <= 8'd9;
            state  <= enter(E_NAK);
          end
        end

        state[E_I2C_R0]: begin
          i2c_device    <= request_byte;
          request_index <= i2c_index + 8'd1;
          return_state  <= enter(E_I2C_R1);
          state         <= enter(E_WAIT);
        end

        state[E_I2C_R1]: begin
          read_count       <= request_byte;
          topology_address <= node(child, 6'd3);
          return_state     <= enter(E_I2C_R2);
          state            <= enter(E_WAIT);
          if (i2c_device != 8'h50) begin
            reason <= 8'd9;
            state  <= enter(E_NAK);
          end
        end

        state[E_I2C_R2]: begin
          copy_record    <= {1'b1, topology_byte[3:0], 2'd0};
          short_bytes[0] <= REMOTE_I2C_READ;
          short_bytes[1] <= {4'd0, port};
          short_bytes[2] <= read_count;
          short_count    <= 3'd3;
          short_step     <= '0;
          return_state   <= enter(E_I2C_COPY);
          state          <= enter(E_SHORT);
          if (topology_byte >= 8'd16) begin
            reason <= 8'd9;
            state  <= enter(E_NAK);
          end
        end

        state[E_I2C_COPY]: begin
          copy_mode     <= COPY_EDID;
          copy_position <= 20'(edid_offset);
          copy_left     <= 9'(read_count);
          copy_issue    <= (read_count != 8'd0);
          return_state  <= enter(E_DONE);
          state         <= enter(E_COPY);
        end

        // LINK_ADDRESS
        state[E_LA_GUID]: begin
          copy_mode     <= COPY_PLAIN;
          copy_record   <= {2'b00, branch};
          copy_position <= 20'd4;
          copy_left     <= 9'd16;
          copy_issue    <= 1'b1;
          return_state  <= enter(E_LA_PLACE);
          state         <= enter(E_COPY);
        end

        state[E_LA_PLACE]: begin
          // the port count is written over this byte at the end
          short_bytes[0]   <= 8'd0;
          short_count      <= 3'd1;
          short_step       <= '0;
          la_port          <= '0;
          la_count         <= '0;
          topology_address <= node(branch, 6'd1);
          return_state     <= enter(E_LA_N);
          state            <= enter(E_SHORT);
        end

        state[E_LA_N]: begin
          return_state <= enter(E_LA_PORTS);
          state        <= enter(E_WAIT);
        end

        state[E_LA_PORTS]: begin
          ports <= (topology_byte[7:4] != 4'd0) ? 4'd0 : topology_byte[3:0];
          state <= enter(E_LA_P);
        end

        state[E_LA_P]: begin
          topology_address <= node(branch, {1'b1, la_port, 1'b0});
          return_state     <= enter(E_LA_INFO);
          if (la_port == ports) state <= enter(E_LA_COUNT);
          else                  state <= enter(E_WAIT);
        end

        state[E_LA_INFO]: begin
          port_info        <= topology_byte[6:0];
          topology_address <= topology_address + 13'd1;
          return_state     <= enter(E_LA_CHILD);
          if (!topology_byte[7]) state <= enter(E_LA_NEXT);
          else                   state <= enter(E_WAIT);
        end

        state[E_LA_CHILD]: begin
          child          <= topology_byte[4:0];
          la_count       <= la_count + 4'd1;
          short_bytes[0] <= {port_info[6], port_info[5:3], la_port};
          short_bytes[1] <= {port_info[2:0], 5'd0};
          short_count    <= 3'd2;
          short_step     <= '0;
          state          <= enter(E_SHORT);
          if (port_info[6]) return_state <= enter(E_LA_NEXT);
          else if (topology_byte < 8'd32) return_state <= enter(E_LA_REV);
          else return_state <= enter(E_LA_ZERO);
        end

        state[E_LA_REV]: begin
          copy_mode     <= COPY_PLAIN;
          copy_record   <= {2'b00, child};
          copy_position <= 20'd2;
          copy_left     <= 9'd1;
          copy_issue    <= 1'b1;
          return_state  <= enter(E_LA_PEER_GUID);
          state         <= enter(E_COPY);
        end

        state[E_LA_PEER_GUID]: begin
          copy_position <= 20'd4;
          copy_left     <= 9'd16;
          copy_issue    <= 1'b1;
          return_state  <= enter(E_LA_SDP);
          state         <= enter(E_COPY);
        end

        state[E_LA_SDP]: begin
          copy_position <= 20'd22;
          copy_left     <= 9'd1;
          copy_issue    <= 1'b1;
          return_state  <= enter(E_LA_NEXT);
          state         <= enter(E_COPY);
        end

        state[E_LA_ZERO]: begin
          copy_mode    <= COPY_ZERO;
          copy_left    <= 9'd18;
          copy_issue   <= 1'b1;
          return_state <= enter(E_LA_NEXT);
          state        <= enter(E_COPY);
        end

        state[E_LA_NEXT]: begin
          la_port <= la_port + 4'd1;
          state   <= enter(E_LA_P);
        end

        state[E_LA_COUNT]: state <= enter(E_DONE);

        // NAK: ID with bit 7, the branch's GUID, the reason and a zero
        state[E_NAK]: begin
          nak            <= 1'b1;
          reply_index    <= '0;
          short_bytes[0] <= {1'b1, id[6:0]};
          short_count    <= 3'd1;
          short_step     <= '0;
          return_state   <= enter(E_NAK_GUID);
          state          <= enter(E_SHORT);
          body_error     <= (reason == 8'd3);
        end

        state[E_NAK_GUID]: begin
          copy_mode     <= COPY_PLAIN;
          copy_record   <= {2'b00, branch};
          copy_position <= 20'd4;
          copy_left     <= 9'd16;
          copy_issue    <= 1'b1;
          return_state  <= enter(E_NAK_END);
          state         <= enter(E_COPY);
        end

        state[E_NAK_END]: begin
          short_bytes[0] <= reason;
          short_bytes[1] <= 8'd0;
          short_count    <= 3'd2;
          short_step     <= '0;
          return_state   <= enter(E_DONE);
          state          <= enter(E_SHORT);
        end

        state[E_DONE]: begin
          execute_done         <= 1'b1;
          execute_reply_length <= reply_index;
          execute_id           <= id[6:0];
          execute_nak          <= nak;
          state                <= enter(E_IDLE);
        end
      endcase
    end
  end

endmodule
