module stats_log #(
  parameter int EVENT_PORTS = 10,
  parameter int EARLY_PORTS = 5
) (
  input  logic                      clk_core,
  input  logic                      rst_core,

  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic                      reg_err,
  output logic [31:0]               reg_rdata,

  output logic                      stat_snapshot,
  output logic                      stat_clear,

  input  logic [15:0]               ev_crc,
  input  logic [15:0]               ev_void,
  input  logic [15:0]               ev_void_cause,
  input  logic [15:0]               ev_framing,
  input  logic [15:0]               ev_frame_time,
  input  logic [15:0]               ev_line_time,
  input  logic [15:0]               ev_line_count,
  input  logic [15:0]               ev_line_length,
  input  logic [EVENT_PORTS-1:0]    event_valid,
  input  logic [8*EVENT_PORTS-1:0]  event_code,
  input  logic [24*EVENT_PORTS-1:0] event_data,

  input  logic                      verdict_valid,
  input  logic [3:0]                verdict_unit,
  input  logic [2:0]                verdict_code,
  input  logic [5:0]                verdict_allocated,
  input  logic [6:0]                verdict_required
);

  localparam logic [7:0] PAGE = 8'h08;

  localparam logic [5:0] STAT_CONTROL = 6'd0;
  localparam logic [5:0] TIME_LOW     = 6'd1;
  localparam logic [5:0] TIME_HIGH    = 6'd2;
  localparam logic [5:0] EVENT_COUNT  = 6'd3;
  localparam logic [5:0] EVENT_LOST   = 6'd4;
  localparam logic [5:0] EVENT_HEAD0  = 6'd5;
  localparam logic [5:0] EVENT_HEAD1  = 6'd6;
  localparam logic [5:0] EVENT_HEAD2  = 6'd7;
  localparam logic [5:0] EVENT_POP    = 6'd8;
  localparam logic [5:0] AUDIT_ERRORS = 6'd9;

  // time since the core reset
  logic [39:0] time_now;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) time_now <= '0;
    else          time_now <= time_now + 40'd1;
  end

  // request decode
  // control writes are decoded in the request cycle so that the pulses and
  // the log flush leave straight from a register
  // the answer is picked by a one-hot kind, decoded with the request
  localparam int KINDS = 9;

  logic             own_page, request_1, mapped_1, head_valid_1;
  logic [3:0]       state_unit_1;
  logic [KINDS-1:0] kind_1;
  logic             flush, pop_1;
  logic [10:0]      count_1;
  logic [10:0]      log_count;

  assign own_page = reg_req && reg_addr[15:8] == PAGE;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      request_1     <= 1'b0;
      mapped_1      <= 1'b0;
      kind_1        <= '0;
      count_1       <= '0;
      head_valid_1  <= 1'b0;
      state_unit_1  <= '0;
      stat_snapshot <= 1'b0;
      stat_clear    <= 1'b0;
      flush         <= 1'b0;
      pop_1         <= 1'b0;
    end else begin
      request_1     <= own_page;
      stat_snapshot <= own_page && reg_write && reg_addr[7:0] == {STAT_CONTROL, 2'b00} && reg_wdata[0];
      stat_clear    <= own_page && reg_write && reg_addr[7:0] == {STAT_CONTROL, 2'b00} && reg_wdata[1];
      flush         <= own_page && reg_write && reg_addr[7:0] == {STAT_CONTROL, 2'b00} && reg_wdata[2];
      pop_1         <= own_page && reg_write && reg_addr[7:0] == {EVENT_POP, 2'b00} && reg_wdata[0];
      if (reg_req) begin
        mapped_1     <= reg_addr[1:0] == 2'd0 && (reg_addr[7:2] <= AUDIT_ERRORS || reg_addr[7:6] == 2'b01);
        count_1      <= log_count;
        head_valid_1 <= log_count != 11'd0;
        state_unit_1 <= reg_addr[5:2];
        kind_1       <= '0;
        if (reg_addr[1:0] == 2'd0 && !reg_write) begin
          case (reg_addr[7:2])
            TIME_LOW:     kind_1[0] <= 1'b1;
            TIME_HIGH:    kind_1[1] <= 1'b1;
            EVENT_COUNT:  kind_1[2] <= 1'b1;
            EVENT_LOST:   kind_1[3] <= 1'b1;
            EVENT_HEAD0:  kind_1[4] <= 1'b1;
            EVENT_HEAD1:  kind_1[5] <= 1'b1;
            EVENT_HEAD2:  kind_1[6] <= 1'b1;
            AUDIT_ERRORS: kind_1[7] <= 1'b1;
            default:      kind_1[8] <= reg_addr[7:6] == 2'b01;
          endcase
        end
      end
    end
  end

  // slot-count audit entries and error count
  logic        audit_valid;
  logic [23:0] audit_data;
  logic [22:0] audit_state;
  logic [31:0] audit_errors;

  stats_audit u_audit (
    .clk(clk_core), .rst(rst_core),
    .verdict_valid, .verdict_unit, .verdict_code, .verdict_allocated, .verdict_required,
    .stat_snapshot, .stat_clear,
    .event_valid(audit_valid), .event_data(audit_data),
    .read_unit(state_unit_1), .read_state(audit_state), .errors(audit_errors)
  );

  // event queue, with the audit event as the first late port
  localparam int QUEUE_PORTS = EVENT_PORTS + 1;

  logic [QUEUE_PORTS-1:0]    queue_valid;
  logic [8*QUEUE_PORTS-1:0]  queue_code;
  logic [24*QUEUE_PORTS-1:0] queue_data;
  logic                      entry_valid, dropped;
  logic [71:0]               entry;
  logic [7:0]                dropped_count;

  assign queue_valid = {event_valid[EVENT_PORTS-1:EARLY_PORTS], audit_valid, event_valid[EARLY_PORTS-1:0]};
  assign queue_code  = {event_code[8*EVENT_PORTS-1:8*EARLY_PORTS], 8'h15, event_code[8*EARLY_PORTS-1:0]};
  assign queue_data  = {event_data[24*EVENT_PORTS-1:24*EARLY_PORTS], audit_data, event_data[24*EARLY_PORTS-1:0]};

  stats_queue #(.EVENT_PORTS(QUEUE_PORTS), .EARLY_PORTS(EARLY_PORTS)) u_queue (
    .clk(clk_core), .rst(rst_core), .flush(flush), .time_now(time_now),
    .ev_crc, .ev_void, .ev_void_cause, .ev_framing, .ev_frame_time, .ev_line_time,
    .ev_line_count, .ev_line_length, .event_valid(queue_valid), .event_code(queue_code),
    .event_data(queue_data),
    .entry_valid, .entry, .dropped, .dropped_count
  );

  // log
  (* ram_style = "block" *) logic [71:0] log_memory [1024];
  // the fill level is a register of its own, equal to log_write - log_read,
  // so the full flag leaves a flip-flop
  logic [10:0] log_write, log_read;
  logic [71:0] head;
  logic        log_full, log_drop, log_push, log_pop;

  assign log_full  = log_count[10];
  assign log_drop  = entry_valid && log_full;
  assign log_push  = entry_valid && !log_full;
  assign log_pop   = pop_1 && count_1 != 11'd0;

  always_ff @(posedge clk_core) begin
    if (log_push && !flush) log_memory[log_write[9:0]] <= entry;
  end

  // the head is read every cycle. A read that meets a write of the same entry
  // returns old data, so the slice uses the count of the request cycle, at
  // which the head entry had already been written
  always_ff @(posedge clk_core) head <= log_memory[log_read[9:0]];

  // the drops of a cycle are summed first and added a cycle later, and a
  // clear of the log cancels the sum
  logic [31:0] lost;
  logic [8:0]  lost_add;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)   lost_add <= '0;
    else if (flush) lost_add <= '0;
    else            lost_add <= 9'(dropped ? dropped_count : 8'd0) + 9'(log_drop);
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      log_write <= '0;
      log_read  <= '0;
      log_count <= '0;
      lost      <= '0;
    end else if (flush) begin
      log_write <= '0;
      log_read  <= '0;
      log_count <= '0;
      lost      <= '0;
    end else begin
      if (log_push) log_write <= log_write + 11'd1;
      if (log_pop)  log_read <= log_read + 11'd1;
      if (log_push != log_pop) log_count <= log_push ? log_count + 11'd1 : log_count - 11'd1;
      lost <= lost + 32'(lost_add);
    end
  end

  // answer
  logic [7:0]             time_high;
  logic [KINDS-1:0][31:0] source;
  logic [31:0]            word;
  logic                   unused;

  assign unused = ^reg_wdata[31:3];
  assign source = {{9'd0, audit_state}, audit_errors, {24'd0, head[71:64]}, head[63:32], head[31:0], lost,
                   {21'd0, count_1}, {24'd0, time_high}, time_now[31:0]};

  // the log head leaves its block RAM late, so every other source is ored
  // into a kept word first and the head meets it in the last LUTs
  (* keep *) logic [31:0] word_other;

  always_comb begin
    word_other = '0;
    for (int k = 0; k < KINDS; k++)
      if (k < 4 || k > 6) word_other = word_other | (kind_1[k] ? source[k] : 32'd0);
    word = word_other;
    if (head_valid_1)
      for (int k = 4; k <= 6; k++) word = word | (kind_1[k] ? source[k] : 32'd0);
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      time_high <= '0;
    end else begin
      reg_ack <= request_1;
      reg_err <= request_1 && !mapped_1;
      if (request_1) begin
        reg_rdata <= word;
        if (kind_1[0]) time_high <= time_now[39:32];
      end
    end
  end

endmodule
