module sdram_ctrl #(
  parameter int CLOCK_PS        = 8000,
  parameter int T_RCD_PS        = 15000,
  parameter int T_RP_PS         = 15000,
  parameter int T_RC_PS         = 70000,
  parameter int T_RAS_PS        = 42000,
  parameter int T_WR_PS         = 15000,
  parameter int T_RFC_PS        = 70000,
  parameter int T_RRD_PS        = 14000,
  parameter int T_MRD_CYCLES    = 2,
  parameter int T_REFI_PS       = 7000000,
  parameter int T_INIT_PS       = 200000000,
  parameter int INIT_REFRESHES  = 8,
  parameter bit CAPTURE_FALLING = 1'b1
) (
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  input  logic        clk_sdram_shift,

  // write port of the raw logger
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [23:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic        wr_urgent,
  output logic        wr_done,

  // write port of the capture
  input  logic        cap_wr_valid,
  output logic        cap_wr_ready,
  input  logic [23:0] cap_wr_addr,
  input  logic [31:0] cap_wr_data,
  input  logic        cap_wr_urgent,
  output logic        cap_wr_done,

  // read port
  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [23:0] rd_req_addr,
  input  logic [6:0]  rd_req_count,
  output logic        rd_data_valid,
  output logic [31:0] rd_data,

  output logic        initialized,

  // register target, page 0x04xx
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  function automatic int cycles(input int ps);
    return (ps + CLOCK_PS - 1) / CLOCK_PS;
  endfunction

  localparam int RCD         = cycles(T_RCD_PS);
  localparam int RP          = cycles(T_RP_PS);
  localparam int RC          = cycles(T_RC_PS);
  localparam int RAS         = cycles(T_RAS_PS);
  localparam int WR          = cycles(T_WR_PS);
  localparam int RFC         = cycles(T_RFC_PS);
  localparam int RRD         = cycles(T_RRD_PS);
  localparam int REFI        = T_REFI_PS / CLOCK_PS;
  localparam int INIT_CYCLES = cycles(T_INIT_PS);

  localparam int TW = 5;
  localparam logic [TW-1:0] RCD_SET = TW'(RCD - 1);
  localparam logic [TW-1:0] RP_SET  = TW'(RP - 1);
  localparam logic [TW-1:0] RC_SET  = TW'(RC - 1);
  localparam logic [TW-1:0] RAS_SET = TW'(RAS - 1);
  localparam logic [TW-1:0] WR_SET  = TW'(WR - 1);
  localparam logic [TW-1:0] RFC_SET = TW'(RFC - 1);
  localparam logic [TW-1:0] RRD_SET = TW'(RRD - 1);
  localparam logic [TW-1:0] MRD_SET = TW'(T_MRD_CYCLES - 1);

  // a write comes nine cycles after a read at the earliest and the data pins
  // are released from two to seven cycles after each read, which holds
  // whether the output cells add no latency or two cycles
  localparam int TOKENS      = 24;
  localparam int LATENCY_MIN = 4;

  localparam logic [3:0] CMD_INHIBIT = 4'b1111;

  // burst length 1, sequential, CAS latency 3
  localparam logic [12:0] MODE = 13'b000_0_00_011_0_000;

  typedef enum logic [3:0] {
    S_POWER_UP, S_INIT_PRE, S_INIT_REF, S_INIT_MRS,
    S_IDLE, S_PREPARE, S_OPEN, S_ACCESS, S_REFRESH,
    S_CAL_ACT, S_CAL_WRITE, S_CAL_READ, S_CAL_WAIT, S_CAL_PRE
  } state_t;

  state_t state, state_next;

  // write queue, closed until calibration is done
  logic        calibrated;
  logic        q_valid, q_same_row, q_pop, q_source, q_ready;
  logic [23:0] q_addr;
  logic [31:0] q_data;
  logic        any_urgent;

  // the logger and the capture never run together; the logger keeps the
  // port whenever both offer a word, and each write is tagged with its
  // source so that only its own port sees it done
  sdram_write_queue u_queue (
    .clk(clk_sdram), .rst(rst_sdram), .enable(calibrated),
    .in_valid(wr_valid || cap_wr_valid), .in_ready(q_ready),
    .in_addr(wr_valid ? wr_addr : cap_wr_addr), .in_data(wr_valid ? wr_data : cap_wr_data),
    .in_source(!wr_valid),
    .out_valid(q_valid), .out_addr(q_addr), .out_data(q_data), .out_same_row(q_same_row),
    .out_source(q_source), .out_pop(q_pop)
  );

  assign wr_ready     = q_ready;
  assign cap_wr_ready = q_ready && !wr_valid;
  assign any_urgent   = wr_urgent || cap_wr_urgent;

  // bank state and timers
  logic [3:0]    bank_open;
  logic [12:0]   bank_row [4];
  logic [TW-1:0] act_wait [4], pre_wait [4], rw_wait [4];
  logic [3:0]    act_ok, pre_ok, rw_ok;
  logic [TW-1:0] rrd_wait, mrd_wait;
  logic          rrd_ok, mrd_ok;

  // refresh
  logic [15:0] refresh_timer;
  logic        refresh_due;
  logic [15:0] refresh_count;

  // power-up
  // warm is cleared only by configuration, so a reset of the sdram domain
  // alone re-initializes the parts without the power-up wait and the rows
  // keep their contents
  logic [$clog2(INIT_CYCLES+1)-1:0] power_count;
  logic [3:0]  init_count;
  /* verilator lint_off PROCASSINIT */
  logic        warm = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // jobs
  logic        job_write, job_hit, job_open, first_write, last_job_write, burst_long;
  logic [1:0]  job_bank, la_bank;
  logic [12:0] job_row, la_row;
  logic        la_open, la_hit;
  logic [6:0]  burst_count;

  logic        rd_pending, rd_row_end;
  logic [23:0] rd_addr;
  logic [6:0]  rd_left;

  // calibration
  logic        cal_armed, cal_found, cal_zero_before;
  logic [3:0]  cal_index;
  logic [4:0]  lat_count, latency;

  logic [6:0]        read_token;
  logic [TOKENS-1:0] port_token;
  logic        cmd_is_write;
  logic        rd2wr_ok, wr2rd_ok;

  // command register
  logic        cmd_cke;
  logic [3:0]  cmd_code;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_a;
  logic [3:0]  cmd_dqm;
  logic [31:0] cmd_dq;
  logic        dq_drive;
  logic [31:0] dq_in;

  sdram_io #(.CAPTURE_FALLING(CAPTURE_FALLING)) u_io (
    .clk_sdram, .clk_sdram_shift,
    .cke(cmd_cke), .command(cmd_code), .bank(cmd_ba), .address(cmd_a), .mask(cmd_dqm),
    .dq_out(cmd_dq), .dq_drive, .dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  assign wr2rd_ok = ~cmd_is_write;

  // decision
  // the access gates are registers taken a cycle ahead, so a read or write is
  // decided from flops alone and each gate errs late by one cycle at most
  logic        do_act, do_pre, do_pre_all, do_ref, do_mrs, do_read, do_write;
  logic [1:0]  issue_bank;
  logic [12:0] issue_row;
  logic        issue_cal;
  logic        pick_write, pick_read, la_zone, la_wanted, la_go, job_rw_ok;
  logic        eligible, write_yield, write_exit, read_exit;

  assign pick_write  = q_valid && (any_urgent || !rd_pending || !last_job_write);
  assign pick_read   = rd_pending && !any_urgent && !pick_write;
  assign la_zone     = job_write ? (q_addr[8:5] == 4'hF) : (rd_addr[8:5] == 4'hF);
  assign la_wanted   = la_zone && !la_hit && (la_open ? pre_ok[la_bank] : (act_ok[la_bank] && rrd_ok));
  assign eligible    = q_same_row || first_write;
  assign write_yield = rd_pending && !any_urgent && (!q_valid || burst_long);
  assign write_exit  = refresh_due || (q_valid && !eligible) || write_yield;
  assign read_exit   = refresh_due || !rd_pending || rd_row_end;

  always_comb begin
    state_next = state;
    do_act     = 1'b0;
    do_pre     = 1'b0;
    do_pre_all = 1'b0;
    do_ref     = 1'b0;
    do_mrs     = 1'b0;
    do_read    = 1'b0;
    do_write   = 1'b0;
    issue_bank = job_bank;
    issue_row  = job_row;
    issue_cal  = 1'b0;

    case (state)
      S_POWER_UP:
        if (power_count == '0 || warm) state_next = S_INIT_PRE;

      S_INIT_PRE: begin
        do_pre_all = 1'b1;
        state_next = S_INIT_REF;
      end

      S_INIT_REF:
        if (&act_ok) begin
          do_ref = 1'b1;
          if (init_count == 4'(INIT_REFRESHES - 1)) state_next = S_INIT_MRS;
        end

      S_INIT_MRS:
        if (&act_ok) begin
          do_mrs     = 1'b1;
          state_next = S_IDLE;
        end

      S_IDLE:
        if (mrd_ok) begin
          if (refresh_due) state_next = S_REFRESH;
          else if (!calibrated) state_next = S_CAL_ACT;
          else if (pick_write || pick_read) state_next = S_PREPARE;
        end

      S_PREPARE:
        state_next = S_OPEN;

      S_OPEN:
        if (job_hit) state_next = S_ACCESS;
        else if (refresh_due) state_next = S_IDLE;
        else if (job_open) begin
          if (pre_ok[job_bank]) do_pre = 1'b1;
        end else if (act_ok[job_bank] && rrd_ok) begin
          do_act     = 1'b1;
          state_next = S_ACCESS;
        end

      // the exit and the commands are decided side by side, since a last
      // access or lookahead command in the exit cycle breaks no timing
      S_ACCESS: begin
        if (job_write ? write_exit : read_exit) state_next = S_IDLE;
        if (la_go) begin
          issue_bank = la_bank;
          issue_row  = la_row;
          if (la_open) do_pre = 1'b1;
          else do_act = 1'b1;
        end else if (job_rw_ok) begin
          if (job_write) do_write = q_valid && eligible && rd2wr_ok;
          else do_read = rd_pending && !rd_row_end && wr2rd_ok;
        end
      end

      S_REFRESH:
        if (|bank_open) begin
          if (&pre_ok) do_pre_all = 1'b1;
        end else if (&act_ok) begin
          do_ref     = 1'b1;
          state_next = S_IDLE;
        end

      // calibration writes 0 and all ones, reads 0 0 0 0 1 0 0 0 0 0 and
      // times the ones word, because the output cells may add two cycles
      S_CAL_ACT: begin
        issue_bank = 2'd0;
        issue_row  = 13'd0;
        if (act_ok[0] && rrd_ok) begin
          do_act     = 1'b1;
          state_next = S_CAL_WRITE;
        end
      end

      S_CAL_WRITE: begin
        issue_bank = 2'd0;
        issue_cal  = 1'b1;
        if (rw_ok[0] && rd2wr_ok) begin
          do_write = 1'b1;
          if (cal_index[0]) state_next = S_CAL_READ;
        end
      end

      S_CAL_READ: begin
        issue_bank = 2'd0;
        issue_cal  = 1'b1;
        if (wr2rd_ok) begin
          do_read = 1'b1;
          if (cal_index == 4'd9) state_next = S_CAL_WAIT;
        end
      end

      S_CAL_WAIT:
        if (cal_found || lat_count == 5'(TOKENS - 1)) state_next = S_CAL_PRE;

      S_CAL_PRE: begin
        issue_bank = 2'd0;
        if (pre_ok[0]) begin
          do_pre     = 1'b1;
          state_next = S_IDLE;
        end
      end

      default: state_next = S_IDLE;
    endcase
  end

  assign q_pop = do_write && !issue_cal;

  // state, jobs and bank bookkeeping
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      state           <= S_POWER_UP;
      power_count     <= ($clog2(INIT_CYCLES+1))'(INIT_CYCLES);
      init_count      <= '0;
      bank_open       <= '0;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= '0;
        act_wait[b] <= '0;
        pre_wait[b] <= '0;
        rw_wait[b]  <= '0;
      end
      act_ok          <= '1;
      pre_ok          <= '1;
      rw_ok           <= '1;
      rrd_wait        <= '0;
      rrd_ok          <= 1'b1;
      mrd_wait        <= '0;
      mrd_ok          <= 1'b1;
      refresh_timer   <= '0;
      refresh_due     <= 1'b0;
      refresh_count   <= '0;
      job_write       <= 1'b0;
      job_bank        <= '0;
      job_row         <= '0;
      job_hit         <= 1'b0;
      job_open        <= 1'b0;
      job_rw_ok       <= 1'b0;
      first_write     <= 1'b0;
      last_job_write  <= 1'b0;
      burst_count     <= '0;
      burst_long      <= 1'b0;
      la_bank         <= '0;
      la_row          <= '0;
      la_open         <= 1'b0;
      la_hit          <= 1'b0;
      la_go           <= 1'b0;
      rd_pending      <= 1'b0;
      rd_row_end      <= 1'b0;
      rd_addr         <= '0;
      rd_left         <= '0;
      calibrated      <= 1'b0;
      cal_armed       <= 1'b0;
      cal_found       <= 1'b0;
      cal_zero_before <= 1'b0;
      cal_index       <= '0;
      lat_count       <= '0;
      latency         <= 5'(LATENCY_MIN);
      read_token      <= '0;
      port_token      <= '0;
      cmd_is_write    <= 1'b0;
      rd2wr_ok        <= 1'b0;
    end else begin
      state <= state_next;

      if (state == S_POWER_UP && power_count != '0) power_count <= power_count - 1'b1;
      if (do_ref && state == S_INIT_REF) init_count <= init_count + 4'd1;

      // timers
      // every candidate is formed from the registered count alone, so the
      // command decision only selects one of them. The ok flags take the
      // same cases with the zero tests made on the registered counts, so
      // the decision never reaches a compare.
      for (int b = 0; b < 4; b++) begin
        logic [TW-1:0] act_dec, pre_dec, rw_dec, act_next, pre_next, rw_next;
        logic          hit, act_zero, pre_zero, rw_zero;
        logic          act_case, pre_case, ref_case, write_case;
        act_dec    = (act_wait[b] != '0) ? act_wait[b] - 1'b1 : '0;
        pre_dec    = (pre_wait[b] != '0) ? pre_wait[b] - 1'b1 : '0;
        rw_dec     = (rw_wait[b]  != '0) ? rw_wait[b]  - 1'b1 : '0;
        act_zero   = act_wait[b] <= TW'(1);
        pre_zero   = pre_wait[b] <= TW'(1);
        rw_zero    = rw_wait[b]  <= TW'(1);
        hit        = issue_bank == 2'(b);
        act_case   = do_act && hit;
        pre_case   = !act_case && ((do_pre && hit) || do_pre_all);
        ref_case   = !act_case && !pre_case && do_ref;
        write_case = !act_case && !pre_case && !ref_case && do_write && hit;
        act_next   = act_dec;
        pre_next   = pre_dec;
        rw_next    = rw_dec;
        if (act_case) begin
          act_next = RC_SET;
          pre_next = RAS_SET;
          rw_next  = RCD_SET;
        end else if (pre_case) begin
          act_next = (act_dec < RP_SET) ? RP_SET : act_dec;
        end else if (ref_case) begin
          act_next = RFC_SET;
        end else if (write_case) begin
          pre_next = (pre_dec < WR_SET) ? WR_SET : pre_dec;
        end
        act_wait[b] <= act_next;
        pre_wait[b] <= pre_next;
        rw_wait[b]  <= rw_next;
        if (act_case)      act_ok[b] <= RC_SET == '0;
        else if (pre_case) act_ok[b] <= act_zero && RP_SET == '0;
        else if (ref_case) act_ok[b] <= RFC_SET == '0;
        else               act_ok[b] <= act_zero;
        if (act_case)        pre_ok[b] <= RAS_SET == '0;
        else if (write_case) pre_ok[b] <= pre_zero && WR_SET == '0;
        else                 pre_ok[b] <= pre_zero;
        rw_ok[b] <= act_case ? RCD_SET == '0 : rw_zero;
      end

      begin
        logic [TW-1:0] rrd_next, mrd_next;
        rrd_next = (rrd_wait != '0) ? rrd_wait - 1'b1 : '0;
        mrd_next = (mrd_wait != '0) ? mrd_wait - 1'b1 : '0;
        if (do_act) rrd_next = RRD_SET;
        if (do_mrs) mrd_next = MRD_SET;
        rrd_wait <= rrd_next;
        mrd_wait <= mrd_next;
        rrd_ok   <= do_act ? RRD_SET == '0 : rrd_wait <= TW'(1);
        mrd_ok   <= do_mrs ? MRD_SET == '0 : mrd_wait <= TW'(1);
      end

      // open rows
      if (do_act) begin
        bank_open[issue_bank] <= 1'b1;
        bank_row[issue_bank]  <= issue_row;
      end
      if (do_pre) bank_open[issue_bank] <= 1'b0;
      if (do_pre_all) bank_open <= '0;

      // refresh
      if (do_ref) begin
        refresh_timer <= '0;
        refresh_due   <= 1'b0;
        refresh_count <= refresh_count + 16'd1;
      end else begin
        if (refresh_timer != 16'(REFI)) refresh_timer <= refresh_timer + 16'd1;
        refresh_due <= refresh_timer >= 16'(REFI - 1);
      end

      // job set-up, taken every idle cycle and used once the job starts
      if (state == S_IDLE) begin
        job_write   <= pick_write;
        job_bank    <= pick_write ? q_addr[10:9] : rd_addr[10:9];
        job_row     <= pick_write ? q_addr[23:11] : rd_addr[23:11];
        first_write <= 1'b1;
        burst_count <= '0;
        burst_long  <= 1'b0;
      end

      if (state == S_PREPARE) begin
        last_job_write <= job_write;
        job_hit    <= bank_open[job_bank] && bank_row[job_bank] == job_row;
        job_open   <= bank_open[job_bank];
        la_bank    <= job_bank + 2'd1;
        la_row     <= (job_bank == 2'd3) ? job_row + 13'd1 : job_row;
        rd_row_end <= 1'b0;
      end

      if (state == S_OPEN) begin
        la_open <= bank_open[la_bank];
        la_hit  <= bank_open[la_bank] && bank_row[la_bank] == la_row;
        if (do_pre) job_open <= 1'b0;
        if (do_act) job_hit <= 1'b1;
      end

      if (state == S_ACCESS) begin
        if (do_act) begin
          la_open <= 1'b1;
          la_hit  <= 1'b1;
        end
        if (do_pre) la_open <= 1'b0;
      end

      la_go     <= state == S_ACCESS && la_wanted && !la_go;
      job_rw_ok <= rw_ok[job_bank] && !(do_act && issue_bank == job_bank);
      rd2wr_ok  <= ~|{read_token[6:0], do_read};

      if (q_pop) begin
        first_write <= 1'b0;
        burst_count <= burst_count + 7'd1;
        if (burst_count == 7'd63) burst_long <= 1'b1;
      end

      // read requests
      if (rd_req_valid && rd_req_ready) begin
        rd_pending <= rd_req_count != '0;
        rd_addr    <= rd_req_addr;
        rd_left    <= rd_req_count;
      end else if (do_read && !issue_cal) begin
        rd_addr    <= rd_addr + 24'd1;
        rd_left    <= rd_left - 7'd1;
        rd_row_end <= rd_addr[8:0] == 9'h1FF;
        if (rd_left == 7'd1) rd_pending <= 1'b0;
      end

      // calibration
      if (state == S_CAL_ACT) cal_index <= '0;
      if (do_write && issue_cal) cal_index <= cal_index + 4'd1;
      if (do_write && issue_cal && cal_index[0]) cal_index <= '0;
      if (do_read && issue_cal) cal_index <= cal_index + 4'd1;

      if (do_read && issue_cal && cal_index == 4'd4) begin
        lat_count <= '0;
        cal_armed <= 1'b1;
        cal_found <= 1'b0;
      end else if (lat_count != 5'(TOKENS - 1)) begin
        lat_count <= lat_count + 5'd1;
      end

      cal_zero_before <= dq_in == '0;
      if (cal_armed && !cal_found && dq_in == '1 && cal_zero_before && lat_count >= 5'(LATENCY_MIN)) begin
        cal_found <= 1'b1;
        latency   <= lat_count;
      end

      if (state == S_CAL_PRE && do_pre) begin
        cal_armed  <= 1'b0;
        calibrated <= cal_found;
      end

      read_token   <= {read_token[5:0], do_read};
      port_token   <= {port_token[TOKENS-2:0], do_read && !issue_cal};
      cmd_is_write <= do_write;
    end
  end

  always_ff @(posedge clk_sdram) begin
    if (state == S_INIT_PRE) warm <= 1'b1;
    cmd_cke <= warm || power_count < ($clog2(INIT_CYCLES+1))'(INIT_CYCLES / 2);
  end

  // command lines, active low cs ras cas we, are ors of one-hot issue
  // signals and the address fields load every cycle, so that no decision
  // drives a clock enable
  logic [8:0] access_column;

  assign access_column = issue_cal ? {8'd0, (state == S_CAL_READ) ? cal_index == 4'd4 : cal_index[0]}
                                   : (job_write ? q_addr[8:0] : rd_addr[8:0]);

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      cmd_code <= CMD_INHIBIT;
      cmd_ba   <= '0;
      cmd_a    <= '0;
      cmd_dqm  <= 4'hF;
      dq_drive <= 1'b0;
    end else begin
      cmd_code <= {1'b0,
                   ~(do_act | do_pre | do_pre_all | do_ref | do_mrs),
                   ~(do_read | do_write | do_ref | do_mrs),
                   ~(do_write | do_pre | do_pre_all | do_mrs)};
      cmd_ba   <= do_mrs ? 2'b00 : issue_bank;
      if (do_act) cmd_a <= issue_row;
      else if (do_read || do_write) cmd_a <= {4'd0, access_column};
      else if (do_mrs) cmd_a <= MODE;
      else cmd_a <= {2'b00, do_pre_all, 10'd0};
      if (do_mrs) cmd_dqm <= 4'h0;
      dq_drive <= ~|read_token[6:1];
    end
  end

  // the bus carries zeros between writes, so no unwritten queue entry ever
  // reaches the pins
  always_ff @(posedge clk_sdram) begin
    if (issue_cal)     cmd_dq <= {32{cal_index[0]}};
    else if (do_write) cmd_dq <= q_data;
    else               cmd_dq <= '0;
  end

  // ports
  assign rd_req_ready = calibrated && !rd_pending;
  assign initialized  = calibrated;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      rd_data_valid <= 1'b0;
      wr_done       <= 1'b0;
      cap_wr_done   <= 1'b0;
    end else begin
      rd_data_valid <= port_token[latency];
      wr_done       <= q_pop && !q_source;
      cap_wr_done   <= q_pop && q_source;
    end
  end

  always_ff @(posedge clk_sdram) rd_data <= dq_in;

  // register slice
  logic unused;
  assign unused = ^{reg_wdata, reg_write};

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_req && reg_addr[15:8] == 8'h04) begin
        reg_ack   <= 1'b1;
        reg_err   <= reg_addr[7:0] != 8'h00;
        reg_rdata <= (reg_addr[7:0] == 8'h00) ? {refresh_count, 15'd0, calibrated} : 32'd0;
      end
    end
  end

endmodule
