module cpu_core (
  input  logic        clk,
  input  logic        rst,

  output logic        fetch_enable,
  output logic [31:0] fetch_address,
  input  logic [31:0] fetch_data,

  output logic        data_req,
  output logic        data_write,
  output logic [31:0] data_address,
  output logic [31:0] data_wdata,
  output logic [3:0]  data_strobe,
  input  logic        data_ack,
  input  logic [31:0] data_rdata,

  input  logic        irq_external,
  input  logic        irq_timer,
  input  logic [63:0] time_value,

  output logic [31:0] pc_value,
  output logic        waiting
);

  // opcodes, instr[6:2]
  localparam logic [4:0] OP_LOAD   = 5'b00000;
  localparam logic [4:0] OP_FENCE  = 5'b00011;
  localparam logic [4:0] OP_IMM    = 5'b00100;
  localparam logic [4:0] OP_AUIPC  = 5'b00101;
  localparam logic [4:0] OP_STORE  = 5'b01000;
  localparam logic [4:0] OP_REG    = 5'b01100;
  localparam logic [4:0] OP_LUI    = 5'b01101;
  localparam logic [4:0] OP_BRANCH = 5'b11000;
  localparam logic [4:0] OP_JALR   = 5'b11001;
  localparam logic [4:0] OP_JAL    = 5'b11011;
  localparam logic [4:0] OP_SYSTEM = 5'b11100;

  // trap causes
  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_ILLEGAL          = 4'd2;
  localparam logic [3:0] CAUSE_BREAKPOINT       = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED  = 4'd4;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_ECALL            = 4'd11;
  localparam logic [3:0] CAUSE_TIMER            = 4'd7;
  localparam logic [3:0] CAUSE_EXTERNAL         = 4'd11;

  typedef enum logic [1:0] {START, DECODE, EXECUTE, MEMORY} state_t;

  state_t      state;
  logic [31:0] pc, instr, imm, op_a, op_b;

  // machine state
  logic        status_mie, status_mpie;
  logic        enable_external, enable_timer;
  logic [29:0] trap_vector, exception_pc;
  logic        cause_interrupt;
  logic [3:0]  cause_code;
  logic [31:0] scratch;
  logic [63:0] cycle_count;

  logic [31:0] pending;
  logic        interrupt;

  assign pending   = {20'd0, irq_external, 3'd0, irq_timer, 7'd0};
  assign interrupt = status_mie && ((irq_external && enable_external) || (irq_timer && enable_timer));

  // register file
  // x0 is never written and starts at 0, so its reads need no mask
  logic [31:0] registers [32];
  logic        rd_write;
  logic [31:0] rd_value;

  initial for (int i = 0; i < 32; i++) registers[i] = '0;

  always_ff @(posedge clk) begin
    if (rd_write) registers[instr[11:7]] <= rd_value;
  end

  // immediates
  logic [31:0] imm_decoded;

  always_comb begin
    case (fetch_data[6:2])
      OP_STORE:         imm_decoded = {{21{fetch_data[31]}}, fetch_data[30:25], fetch_data[11:7]};
      OP_BRANCH:        imm_decoded = {{20{fetch_data[31]}}, fetch_data[7], fetch_data[30:25], fetch_data[11:8], 1'b0};
      OP_LUI, OP_AUIPC: imm_decoded = {fetch_data[31:12], 12'd0};
      OP_JAL:           imm_decoded = {{12{fetch_data[31]}}, fetch_data[19:12], fetch_data[20], fetch_data[30:21], 1'b0};
      default:          imm_decoded = {{21{fetch_data[31]}}, fetch_data[30:20]};
    endcase
  end

  // fields
  logic [4:0] opcode;
  logic [2:0] funct3;
  logic [4:0] rs1_field;
  logic [11:0] csr_address;

  assign opcode      = instr[6:2];
  assign funct3      = instr[14:12];
  assign rs1_field   = instr[19:15];
  assign csr_address = instr[31:20];

  // adder, shared by add, sub, compares, branches, jalr and addresses
  logic        register_operand, invert;
  logic [31:0] operand;
  logic [32:0] sum;
  logic        equal, less, less_unsigned;

  assign register_operand = (opcode == OP_REG) || (opcode == OP_BRANCH);
  assign operand          = register_operand ? op_b : imm;
  assign invert           = (opcode == OP_BRANCH)
                         || ((opcode == OP_REG) && (funct3 == 3'b000) && instr[30])
                         || (((opcode == OP_REG) || (opcode == OP_IMM)) && (funct3[2:1] == 2'b01));
  assign sum              = {1'b0, op_a} + {1'b0, invert ? ~operand : operand} + 33'(invert);
  assign equal            = (op_a == op_b);
  assign less_unsigned    = !sum[32];
  assign less             = (op_a[31] != operand[31]) ? op_a[31] : sum[31];

  // shifter, left shifts run through the right shifter bit-reversed
  logic        shift_left;
  logic [31:0] shift_in, shift_right, shift_reversed;
  logic [4:0]  shift_amount;

  assign shift_left   = (funct3 == 3'b001);
  assign shift_amount = operand[4:0];

  always_comb begin
    for (int i = 0; i < 32; i++) shift_in[i] = shift_left ? op_a[31-i] : op_a[i];
    shift_right = 32'($signed({instr[30] && !shift_left && op_a[31], shift_in}) >>> shift_amount);
    for (int i = 0; i < 32; i++) shift_reversed[i] = shift_right[31-i];
  end

  // alu result
  logic [31:0] alu;

  always_comb begin
    case (funct3)
      3'b000:  alu = sum[31:0];
      3'b001:  alu = shift_reversed;
      3'b010:  alu = {31'd0, less};
      3'b011:  alu = {31'd0, less_unsigned};
      3'b100:  alu = op_a ^ operand;
      3'b101:  alu = shift_right;
      3'b110:  alu = op_a | operand;
      default: alu = op_a & operand;
    endcase
  end

  // branch and jump targets
  logic        taken;
  logic [31:0] pc_target, pc_next, pc_step;

  assign pc_step   = pc + 32'd4;
  assign pc_target = pc + imm;

  always_comb begin
    case (funct3)
      3'b000:  taken = equal;
      3'b001:  taken = !equal;
      3'b100:  taken = less;
      3'b101:  taken = !less;
      3'b110:  taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase
    if (opcode == OP_JALR) pc_next = {sum[31:1], 1'b0};
    else if (opcode == OP_JAL || (opcode == OP_BRANCH && taken)) pc_next = pc_target;
    else pc_next = pc_step;
  end

  // system instructions
  logic is_ecall, is_ebreak, is_mret, is_wfi, is_csr;
  logic system_plain;

  assign system_plain = (opcode == OP_SYSTEM) && (funct3 == 3'b000) && (instr[19:7] == 13'd0);
  assign is_ecall     = system_plain && (csr_address == 12'h000);
  assign is_ebreak    = system_plain && (csr_address == 12'h001);
  assign is_mret      = system_plain && (csr_address == 12'h302);
  assign is_wfi       = system_plain && (csr_address == 12'h105);
  assign is_csr       = (opcode == OP_SYSTEM) && (funct3[1:0] != 2'b00);

  // csr read
  logic        csr_known;
  logic [31:0] csr_old, csr_source, csr_new;
  logic        csr_writes;

  always_comb begin
    csr_known = 1'b1;
    case (csr_address)
      12'h300: csr_old = {19'd0, 2'b11, 3'd0, status_mpie, 3'd0, status_mie, 3'd0};
      12'h301: csr_old = 32'h40000100;
      12'h304: csr_old = {20'd0, enable_external, 3'd0, enable_timer, 7'd0};
      12'h305: csr_old = {trap_vector, 2'b00};
      12'h340: csr_old = scratch;
      12'h341: csr_old = {exception_pc, 2'b00};
      12'h342: csr_old = {cause_interrupt, 27'd0, cause_code};
      12'h343: csr_old = 32'd0;
      12'h344: csr_old = pending;
      12'hB00, 12'hC00: csr_old = cycle_count[31:0];
      12'hB80, 12'hC80: csr_old = cycle_count[63:32];
      12'hC01: csr_old = time_value[31:0];
      12'hC81: csr_old = time_value[63:32];
      12'hF11, 12'hF12, 12'hF13, 12'hF14, 12'hF15: csr_old = 32'd0;
      default: begin
        csr_old   = 32'd0;
        csr_known = 1'b0;
      end
    endcase

    csr_source = funct3[2] ? {27'd0, rs1_field} : op_a;
    case (funct3[1:0])
      2'b01:   csr_new = csr_source;
      2'b10:   csr_new = csr_old | csr_source;
      default: csr_new = csr_old & ~csr_source;
    endcase
    csr_writes = (funct3[1:0] == 2'b01) || (rs1_field != 5'd0);
  end

  // legal encodings
  logic legal;

  always_comb begin
    legal = (instr[1:0] == 2'b11);
    case (opcode)
      OP_LUI, OP_AUIPC, OP_JAL: ;
      OP_JALR:   if (funct3 != 3'b000) legal = 1'b0;
      OP_BRANCH: if (funct3[2:1] == 2'b01) legal = 1'b0;
      OP_LOAD:   if (funct3 == 3'b011 || funct3[2:1] == 2'b11) legal = 1'b0;
      OP_STORE:  if (funct3[2] || funct3[1:0] == 2'b11) legal = 1'b0;
      OP_IMM: begin
        if (funct3 == 3'b001 && instr[31:25] != 7'd0) legal = 1'b0;
        if (funct3 == 3'b101 && {instr[31], instr[29:25]} != 6'd0) legal = 1'b0;
      end
      OP_REG: begin
        if ({instr[31], instr[29:25]} != 6'd0) legal = 1'b0;
        if (instr[30] && funct3 != 3'b000 && funct3 != 3'b101) legal = 1'b0;
      end
      OP_FENCE:  if (funct3[2:1] != 2'b00) legal = 1'b0;
      OP_SYSTEM: begin
        if (is_csr) begin
          if (!csr_known) legal = 1'b0;
          if (csr_address[11:10] == 2'b11 && csr_writes) legal = 1'b0;
        end else if (!(is_ecall || is_ebreak || is_mret || is_wfi)) legal = 1'b0;
      end
      default:   legal = 1'b0;
    endcase
  end

  // load and store
  logic       is_load, is_store;
  logic       misaligned_data;
  logic [1:0] byte_offset;

  assign is_load         = (opcode == OP_LOAD);
  assign is_store        = (opcode == OP_STORE);
  assign byte_offset     = sum[1:0];
  assign misaligned_data = (funct3[1:0] == 2'b01 && byte_offset[0]) || (funct3[1:0] == 2'b10 && byte_offset != 2'b00);

  logic [3:0] exception;
  logic       raise, misaligned_fetch;

  assign misaligned_fetch = ((opcode == OP_JAL || (opcode == OP_BRANCH && taken)) && imm[1])
                         || (opcode == OP_JALR && sum[1]);

  always_comb begin
    raise     = 1'b1;
    exception = CAUSE_ILLEGAL;
    if (!legal) exception = CAUSE_ILLEGAL;
    else if (is_ecall) exception = CAUSE_ECALL;
    else if (is_ebreak) exception = CAUSE_BREAKPOINT;
    else if (is_load && misaligned_data) exception = CAUSE_LOAD_MISALIGNED;
    else if (is_store && misaligned_data) exception = CAUSE_STORE_MISALIGNED;
    else if (misaligned_fetch) exception = CAUSE_FETCH_MISALIGNED;
    else raise = 1'b0;
  end

  logic wait_for_interrupt, memory_access;

  assign wait_for_interrupt = is_wfi && !((irq_external && enable_external) || (irq_timer && enable_timer));
  assign memory_access      = (is_load || is_store) && !raise;

  assign data_req     = (state == EXECUTE) && memory_access;
  assign data_write   = is_store;
  assign data_address = sum[31:0];

  always_comb begin
    case (funct3[1:0])
      2'b00:   data_wdata = {4{op_b[7:0]}};
      2'b01:   data_wdata = {2{op_b[15:0]}};
      default: data_wdata = op_b;
    endcase
    case (funct3[1:0])
      2'b00:   data_strobe = 4'b0001 << byte_offset;
      2'b01:   data_strobe = byte_offset[1] ? 4'b1100 : 4'b0011;
      default: data_strobe = 4'b1111;
    endcase
  end

  // load data
  logic [31:0] loaded;
  logic [15:0] load_shifted;
  logic [1:0]  data_address_held;

  always_comb begin
    load_shifted = 16'(data_rdata >> {data_address_held, 3'b000});
    case (funct3)
      3'b000:  loaded = {{24{load_shifted[7]}}, load_shifted[7:0]};
      3'b001:  loaded = {{16{load_shifted[15]}}, load_shifted[15:0]};
      3'b100:  loaded = {24'd0, load_shifted[7:0]};
      3'b101:  loaded = {16'd0, load_shifted[15:0]};
      default: loaded = data_rdata;
    endcase
  end

  // register writes
  always_comb begin
    rd_write = 1'b0;
    rd_value = alu;
    if (state == EXECUTE && !raise && !wait_for_interrupt) begin
      case (opcode)
        OP_LUI:           begin rd_write = 1'b1; rd_value = imm; end
        OP_AUIPC:         begin rd_write = 1'b1; rd_value = pc_target; end
        OP_JAL, OP_JALR:  begin rd_write = 1'b1; rd_value = pc_step; end
        OP_IMM, OP_REG:   rd_write = 1'b1;
        OP_SYSTEM:        begin rd_write = is_csr; rd_value = csr_old; end
        default: ;
      endcase
    end
    if (state == MEMORY && data_ack && is_load) begin
      rd_write = 1'b1;
      rd_value = loaded;
    end
    if (instr[11:7] == 5'd0) rd_write = 1'b0;
  end

  // fetch
  always_comb begin
    fetch_enable  = 1'b0;
    fetch_address = pc_step;
    case (state)
      START: begin
        fetch_enable  = 1'b1;
        fetch_address = pc;
      end
      DECODE: begin
        fetch_enable  = interrupt;
        fetch_address = {trap_vector, 2'b00};
      end
      // a trap refetches from START, which keeps the exception checks off
      // the path into the instruction memory address
      EXECUTE: begin
        fetch_enable  = !is_load && !is_store && !wait_for_interrupt;
        fetch_address = is_mret ? {exception_pc, 2'b00} : pc_next;
      end
      default: fetch_enable = data_ack;
    endcase
  end

  assign pc_value = pc;
  assign waiting  = (state == EXECUTE) && wait_for_interrupt;

  // sequencing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= START;
      pc                <= '0;
      instr             <= 32'h00000013;
      imm               <= '0;
      op_a              <= '0;
      op_b              <= '0;
      data_address_held <= '0;
      status_mie        <= 1'b0;
      status_mpie       <= 1'b0;
      enable_external   <= 1'b0;
      enable_timer      <= 1'b0;
      trap_vector       <= '0;
      exception_pc      <= '0;
      cause_interrupt   <= 1'b0;
      cause_code        <= '0;
      scratch           <= '0;
      cycle_count       <= '0;
    end else begin
      cycle_count <= cycle_count + 64'd1;

      case (state)
        START: state <= DECODE;

        DECODE: begin
          if (interrupt) begin
            exception_pc    <= pc[31:2];
            cause_interrupt <= 1'b1;
            cause_code      <= (irq_external && enable_external) ? CAUSE_EXTERNAL : CAUSE_TIMER;
            status_mpie     <= status_mie;
            status_mie      <= 1'b0;
            pc              <= {trap_vector, 2'b00};
          end else begin
            instr <= fetch_data;
            imm   <= imm_decoded;
            op_a  <= registers[fetch_data[19:15]];
            op_b  <= registers[fetch_data[24:20]];
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          data_address_held <= byte_offset;
          if (raise) begin
            exception_pc    <= pc[31:2];
            cause_interrupt <= 1'b0;
            cause_code      <= exception;
            status_mpie     <= status_mie;
            status_mie      <= 1'b0;
            pc              <= {trap_vector, 2'b00};
            state           <= START;
          end else if (memory_access) begin
            state <= MEMORY;
          end else if (!wait_for_interrupt) begin
            pc    <= is_mret ? {exception_pc, 2'b00} : pc_next;
            state <= DECODE;
            if (is_mret) begin
              status_mie  <= status_mpie;
              status_mpie <= 1'b1;
            end
            if (is_csr && csr_writes) begin
              case (csr_address)
                12'h300: begin
                  status_mie  <= csr_new[3];
                  status_mpie <= csr_new[7];
                end
                12'h304: begin
                  enable_external <= csr_new[11];
                  enable_timer    <= csr_new[7];
                end
                12'h305: trap_vector <= csr_new[31:2];
                12'h340: scratch <= csr_new;
                12'h341: exception_pc <= csr_new[31:2];
                12'h342: begin
                  cause_interrupt <= csr_new[31];
                  cause_code      <= csr_new[3:0];
                end
                12'hB00: cycle_count[31:0] <= csr_new;
                12'hB80: cycle_count[63:32] <= csr_new;
                default: ;
              endcase
            end
          end
        end

        default: begin
          if (data_ack) begin
            pc    <= pc_step;
            state <= DECODE;
          end
        end
      endcase
    end
  end

endmodule
