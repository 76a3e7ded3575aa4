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

  // the bank timers count in thermometer code, a bit for each cycle still
  // to wait, so a step is a shift and the longer of two waits is an or
  function automatic int widest(input int a, input int b, input int c);
    int w = (a > b) ? a : b;
    w = (w > c) ? w : c;
    return (w > 2) ? w : 2;
  endfunction

  function automatic logic [31:0] thermometer(input int n);
    return (n <= 0) ? 32'd0 : 32'hFFFF_FFFF >> (32 - n);
  endfunction

  localparam int AW = widest(int'(RC_SET), int'(RP_SET), int'(RFC_SET));
  localparam int PW = widest(int'(RAS_SET), int'(WR_SET), 0);
  localparam int CW = widest(int'(RCD_SET), 0, 0);
  localparam logic [AW-1:0] RC_WAIT  = AW'(thermometer(int'(RC_SET)));
  localparam logic [AW-1:0] RP_WAIT  = AW'(thermometer(int'(RP_SET)));
  localparam logic [AW-1:0] RFC_WAIT = AW'(thermometer(int'(RFC_SET)));
  localparam logic [PW-1:0] RAS_WAIT = PW'(thermometer(int'(RAS_SET)));
  localparam logic [PW-1:0] WR_WAIT  = PW'(thermometer(int'(WR_SET)));
  localparam logic [CW-1:0] RCD_WAIT = CW'(thermometer(int'(RCD_SET)));

  // a write comes nine cycles after a read at the earliest and the data pins
  // are released from two to seven cycles after each read, which holds
  // whether the output cells add no latency or two cycles
  localparam int TOKENS      = 24;
  localparam int LATENCY_MIN = 4;

  localparam logic [3:0] CMD_INHIBIT = 4'b1111;

  // burst length 1, sequential, CAS latency 3
  localparam logic [12:0] MODE = 13'b000_0_00_011_0_000;

  // one-hot states, so that every decision reads a single state flop
  localparam int S_POWER_UP  = 0;
  localparam int S_INIT_PRE  = 1;
  localparam int S_INIT_REF  = 2;
  localparam int S_INIT_MRS  = 3;
  localparam int S_IDLE      = 4;
  localparam int S_PREPARE   = 5;
  localparam int S_OPEN      = 6;
  localparam int S_ACCESS    = 7;
  localparam int S_REFRESH   = 8;
  localparam int S_CAL_ACT   = 9;
  localparam int S_CAL_WRITE = 10;
  localparam int S_CAL_READ  = 11;
  localparam int S_CAL_WAIT  = 12;
  localparam int S_CAL_PRE   = 13;
  localparam int STATES      = 14;

  logic [STATES-1:0] state, state_next;

  // write queue, closed until calibration is done
  logic        calibrated;
  logic        q_valid, q_same_row, q_row_tail, q_pop, q_source, q_ready;
  logic [23:0] q_addr;
  logic [31:0] q_data;
  logic        any_urgent;

  // the logger and the capture never run together; the logger keeps the
  // port whenever both offer a word, and each write is tagged with its
  // source so that only its own port sees it done
  sdram_write_queue u_queue (
    .clk(clk_sdram), .rst(rst_sdram), .enable(calibrated),
    .in_valid(wr_valid || cap_wr_valid), .in_ready(q_ready), .in_source(!wr_valid),
    .logger_addr(wr_addr), .logger_data(wr_data), .capture_addr(cap_wr_addr), .capture_data(cap_wr_data),
    .out_valid(q_valid), .out_addr(q_addr), .out_data(q_data), .out_same_row(q_same_row), .out_row_tail(q_row_tail),
    .out_source(q_source), .out_pop(q_pop)
  );

  assign wr_ready     = q_ready;
  assign cap_wr_ready = q_ready && !wr_valid;

  // the urgency flags come from the logger and the capture writer, which can
  // be placed far from the command logic, so they are registered here first
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) any_urgent <= 1'b0;
    else           any_urgent <= wr_urgent || cap_wr_urgent;
  end

  // bank state and timers
  logic [3:0]    bank_open;
  logic [12:0]   bank_row [4];
  logic [AW-1:0] act_wait [4];
  logic [PW-1:0] pre_wait [4];
  logic [CW-1:0] rw_wait [4];
  logic [3:0]    act_ok, pre_ok, rw_ok;
  logic [TW-1:0] rrd_wait, mrd_wait;
  logic          rrd_ok, mrd_ok;

  // refresh
  logic [15:0] refresh_timer;
  logic        refresh_near, refresh_due;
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
  logic [3:0]  job_is, la_is;
  logic [12:0] job_row, la_row;
  logic        la_open, la_hit, la_go;
  logic [3:0]  la_act, la_pre;
  logic [6:0]  burst_count;

  logic        rd_pending, rd_row_end, rd_carry, rd_row_tail;
  logic [23:0] rd_addr;
  logic [6:0]  rd_left;

  // calibration
  // the read word's compares are registered, and the found test a cycle
  // later uses the count, the armed flag and the zero flag of that word
  logic        cal_armed, cal_found, cal_one, cal_zero, cal_zero_before, cal_armed_before;
  logic [3:0]  cal_index;
  logic [4:0]  lat_count, lat_before, latency;

  logic [6:0]        read_token;
  logic              read_token_tail;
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
  // a read or write in S_ACCESS needs the state, no lookahead command, the
  // bank's rw_ok, the job's direction and the turnaround gap. These are
  // folded into write_armed and read_armed a cycle ahead, so that an access
  // is one LUT of flops and the row commands are decided per bank. In a
  // write job no read is issued, so rd2wr_ok is the read tokens alone, and
  // in a read job wr2rd_ok always holds.
  logic        do_act, do_pre, do_pre_all, do_ref, do_mrs, do_read, do_write;
  logic [1:0]  issue_bank;
  logic [12:0] issue_row;
  logic        issue_cal, la_command;
  logic        pick_write, pick_read, la_zone, la_wanted;
  logic        eligible, write_yield, write_exit, read_exit, access_exit;
  logic        write_armed, read_armed, armed_next, la_fire;
  logic        access_write, access_read, cal_write, cal_read;
  logic        open_gate, open_act, open_pre, act_ok_job, pre_ok_job, rw_ok_job;
  logic        all_act_ok, any_open;
  logic [3:0]  act_hit, pre_hit, write_hit;

  assign pick_write  = q_valid && (any_urgent || !rd_pending || !last_job_write);
  assign pick_read   = rd_pending && !any_urgent && !pick_write;
  assign la_zone     = job_write ? q_row_tail : rd_row_tail;
  assign la_wanted   = la_zone && !la_hit && (la_open ? |(pre_ok & la_is) : (|(act_ok & la_is) && rrd_ok));
  assign eligible    = q_same_row || first_write;
  assign write_yield = rd_pending && !any_urgent && (!q_valid || burst_long);
  assign write_exit  = refresh_due || (q_valid && !eligible) || write_yield;
  assign read_exit   = refresh_due || !rd_pending || rd_row_end;
  assign access_exit = job_write ? write_exit : read_exit;

  assign act_ok_job = |(act_ok & job_is);
  assign pre_ok_job = |(pre_ok & job_is);
  assign rw_ok_job  = |(rw_ok & job_is);
  assign all_act_ok = &act_ok;
  assign any_open   = |bank_open;

  // accesses
  assign access_write = write_armed && q_valid && eligible;
  assign access_read  = read_armed && rd_pending && !rd_row_end;
  assign cal_write    = state[S_CAL_WRITE] && rw_ok[0] && rd2wr_ok;
  assign cal_read     = state[S_CAL_READ] && wr2rd_ok;
  assign do_write     = access_write || cal_write;
  assign do_read      = access_read || cal_read;
  assign issue_cal    = state[S_CAL_WRITE] || state[S_CAL_READ];

  // row commands
  // the lookahead bank is always the job's bank plus one, so a lookahead
  // command never touches the job's own bank
  assign la_command = state[S_ACCESS] && la_go;
  assign open_gate  = state[S_OPEN] && !job_hit && !refresh_due;
  assign open_pre   = open_gate && job_open && pre_ok_job;
  assign open_act   = open_gate && !job_open && act_ok_job && rrd_ok;
  assign do_pre_all = state[S_INIT_PRE] || (state[S_REFRESH] && any_open && &pre_ok);
  assign do_ref     = ((state[S_INIT_REF] || (state[S_REFRESH] && !any_open)) && all_act_ok);
  assign do_mrs     = state[S_INIT_MRS] && all_act_ok;
  assign do_pre     = (la_command && la_open) || open_pre || (state[S_CAL_PRE] && pre_ok[0]);
  assign do_act     = (la_command && !la_open) || open_act || (state[S_CAL_ACT] && act_ok[0] && rrd_ok);

  for (genvar b = 0; b < 4; b++) begin : g_hit
    assign act_hit[b]   = la_act[b]
                          || (open_gate && !job_open && job_is[b] && act_ok[b] && rrd_ok)
                          || (b == 0 && state[S_CAL_ACT] && act_ok[0] && rrd_ok);
    assign pre_hit[b]   = la_pre[b]
                          || (open_gate && job_open && job_is[b] && pre_ok[b])
                          || (b == 0 && state[S_CAL_PRE] && pre_ok[0]) || do_pre_all;
    assign write_hit[b] = (access_write && job_is[b]) || (b == 0 && cal_write);
  end

  assign issue_bank = la_command ? la_bank
                    : (state[S_CAL_ACT] || state[S_CAL_WRITE] || state[S_CAL_READ] || state[S_CAL_PRE]) ? 2'd0
                    : job_bank;
  assign issue_row  = la_command ? la_row : (state[S_CAL_ACT] ? 13'd0 : job_row);

  // next state, one flag per state
  // the exit from S_ACCESS and its last commands are decided side by side,
  // since a last access or lookahead command in the exit cycle breaks no
  // timing
  always_comb begin
    state_next = '0;

    if (state[S_POWER_UP]) begin
      if (power_count == '0 || warm) state_next[S_INIT_PRE] = 1'b1;
      else state_next[S_POWER_UP] = 1'b1;
    end

    if (state[S_INIT_PRE]) state_next[S_INIT_REF] = 1'b1;

    if (state[S_INIT_REF]) begin
      if (all_act_ok && init_count == 4'(INIT_REFRESHES - 1)) state_next[S_INIT_MRS] = 1'b1;
      else state_next[S_INIT_REF] = 1'b1;
    end

    if (state[S_INIT_MRS]) begin
      if (all_act_ok) state_next[S_IDLE] = 1'b1;
      else state_next[S_INIT_MRS] = 1'b1;
    end

    if (state[S_IDLE]) begin
      if (!mrd_ok) state_next[S_IDLE] = 1'b1;
      else if (refresh_due) state_next[S_REFRESH] = 1'b1;
      else if (!calibrated) state_next[S_CAL_ACT] = 1'b1;
      else if (pick_write || pick_read) state_next[S_PREPARE] = 1'b1;
      else state_next[S_IDLE] = 1'b1;
    end

    if (state[S_PREPARE]) state_next[S_OPEN] = 1'b1;

    if (state[S_OPEN]) begin
      if (job_hit || open_act) state_next[S_ACCESS] = 1'b1;
      else if (refresh_due) state_next[S_IDLE] = 1'b1;
      else state_next[S_OPEN] = 1'b1;
    end

    if (state[S_ACCESS]) begin
      if (access_exit) state_next[S_IDLE] = 1'b1;
      else state_next[S_ACCESS] = 1'b1;
    end

    if (state[S_REFRESH]) begin
      if (!any_open && all_act_ok) state_next[S_IDLE] = 1'b1;
      else state_next[S_REFRESH] = 1'b1;
    end

    // calibration writes 0 and all ones, reads 0 0 0 0 1 0 0 0 0 0 and
    // times the ones word, because the output cells may add two cycles
    if (state[S_CAL_ACT]) begin
      if (act_ok[0] && rrd_ok) state_next[S_CAL_WRITE] = 1'b1;
      else state_next[S_CAL_ACT] = 1'b1;
    end

    if (state[S_CAL_WRITE]) begin
      if (cal_write && cal_index[0]) state_next[S_CAL_READ] = 1'b1;
      else state_next[S_CAL_WRITE] = 1'b1;
    end

    if (state[S_CAL_READ]) begin
      if (cal_read && cal_index == 4'd9) state_next[S_CAL_WAIT] = 1'b1;
      else state_next[S_CAL_READ] = 1'b1;
    end

    if (state[S_CAL_WAIT]) begin
      if (cal_found || lat_before == 5'(TOKENS - 1)) state_next[S_CAL_PRE] = 1'b1;
      else state_next[S_CAL_WAIT] = 1'b1;
    end

    if (state[S_CAL_PRE]) begin
      if (pre_ok[0]) state_next[S_IDLE] = 1'b1;
      else state_next[S_CAL_PRE] = 1'b1;
    end
  end

  // an access in the next cycle needs S_ACCESS then, no lookahead command
  // and the bank's rw_ok. From S_OPEN only a row hit qualifies, because an
  // activate there restarts the bank's tRCD.
  assign armed_next = rw_ok_job && ((state[S_OPEN] && job_hit)
                                    || (state[S_ACCESS] && !access_exit && !(la_wanted && !la_go)));

  // a lookahead command goes out in the cycle after la_go is decided, and
  // it is taken per bank ahead of time from the same terms
  assign la_fire = state[S_ACCESS] && !access_exit && la_wanted && !la_go;

  assign q_pop = access_write;

  // state, jobs and bank bookkeeping
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      state           <= STATES'(1) << S_POWER_UP;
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
      refresh_near    <= 1'b0;
      refresh_due     <= 1'b0;
      refresh_count   <= '0;
      job_write       <= 1'b0;
      job_bank        <= '0;
      job_is          <= 4'b0001;
      job_row         <= '0;
      job_hit         <= 1'b0;
      job_open        <= 1'b0;
      write_armed     <= 1'b0;
      read_armed      <= 1'b0;
      first_write     <= 1'b0;
      last_job_write  <= 1'b0;
      burst_count     <= '0;
      burst_long      <= 1'b0;
      la_bank         <= '0;
      la_is           <= 4'b0001;
      la_row          <= '0;
      la_open         <= 1'b0;
      la_hit          <= 1'b0;
      la_go           <= 1'b0;
      la_act          <= '0;
      la_pre          <= '0;
      rd_pending      <= 1'b0;
      rd_row_end      <= 1'b0;
      rd_carry        <= 1'b0;
      rd_row_tail     <= 1'b0;
      rd_addr         <= '0;
      rd_left         <= '0;
      rd_req_ready    <= 1'b0;
      calibrated      <= 1'b0;
      cal_armed       <= 1'b0;
      cal_found       <= 1'b0;
      cal_one         <= 1'b0;
      cal_zero        <= 1'b0;
      cal_zero_before <= 1'b0;
      cal_armed_before <= 1'b0;
      cal_index       <= '0;
      lat_count       <= '0;
      lat_before      <= '0;
      latency         <= 5'(LATENCY_MIN);
      read_token      <= '0;
      read_token_tail <= 1'b0;
      port_token      <= '0;
      cmd_is_write    <= 1'b0;
      rd2wr_ok        <= 1'b0;
    end else begin
      state <= state_next;

      if (state[S_POWER_UP] && power_count != '0) power_count <= power_count - 1'b1;
      if (do_ref && state[S_INIT_REF]) init_count <= init_count + 4'd1;

      // timers
      // the ok flags take the same cases with the zero tests made on the
      // registered waits, so the decision never reaches a compare. At most
      // one command reaches a bank in a cycle.
      for (int b = 0; b < 4; b++) begin
        logic [AW-1:0] act_dec, act_next;
        logic [PW-1:0] pre_dec, pre_next;
        logic [CW-1:0] rw_dec, rw_next;
        logic          act_zero, pre_zero, rw_zero;
        act_dec  = act_wait[b] >> 1;
        pre_dec  = pre_wait[b] >> 1;
        rw_dec   = rw_wait[b] >> 1;
        act_zero = !act_wait[b][1];
        pre_zero = !pre_wait[b][1];
        rw_zero  = !rw_wait[b][1];
        act_next = act_dec;
        pre_next = pre_dec;
        rw_next  = rw_dec;
        if (act_hit[b]) begin
          act_next = RC_WAIT;
          pre_next = RAS_WAIT;
          rw_next  = RCD_WAIT;
        end else if (pre_hit[b]) begin
          act_next = act_dec | RP_WAIT;
        end else if (do_ref) begin
          act_next = RFC_WAIT;
        end else if (write_hit[b]) begin
          pre_next = pre_dec | WR_WAIT;
        end
        act_wait[b] <= act_next;
        pre_wait[b] <= pre_next;
        rw_wait[b]  <= rw_next;
        if (act_hit[b])      act_ok[b] <= RC_SET == '0;
        else if (pre_hit[b]) act_ok[b] <= act_zero && RP_SET == '0;
        else if (do_ref)     act_ok[b] <= RFC_SET == '0;
        else                 act_ok[b] <= act_zero;
        if (act_hit[b])        pre_ok[b] <= RAS_SET == '0;
        else if (write_hit[b]) pre_ok[b] <= pre_zero && WR_SET == '0;
        else                   pre_ok[b] <= pre_zero;
        rw_ok[b] <= act_hit[b] ? RCD_SET == '0 : rw_zero;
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
      for (int b = 0; b < 4; b++) begin
        if (act_hit[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b]  <= issue_row;
        end
        if (pre_hit[b]) bank_open[b] <= 1'b0;
      end

      // refresh
      // the timer is compared a cycle early into refresh_near, which stays
      // beside the counter, so refresh_due has no compare in front of it and
      // is placed with the command decision that reads it
      if (do_ref) begin
        refresh_timer <= '0;
        refresh_near  <= 1'b0;
        refresh_due   <= 1'b0;
        refresh_count <= refresh_count + 16'd1;
      end else begin
        if (refresh_timer != 16'(REFI)) refresh_timer <= refresh_timer + 16'd1;
        refresh_near <= refresh_timer >= 16'(REFI - 2);
        refresh_due  <= refresh_near;
      end

      // job set-up, taken every idle cycle and used once the job starts
      if (state[S_IDLE]) begin
        job_write   <= pick_write;
        job_bank    <= pick_write ? q_addr[10:9] : rd_addr[10:9];
        job_is      <= 4'b0001 << (pick_write ? q_addr[10:9] : rd_addr[10:9]);
        job_row     <= pick_write ? q_addr[23:11] : rd_addr[23:11];
        first_write <= 1'b1;
        burst_count <= '0;
        burst_long  <= 1'b0;
      end

      if (state[S_PREPARE]) begin
        last_job_write <= job_write;
        job_hit    <= bank_open[job_bank] && bank_row[job_bank] == job_row;
        job_open   <= bank_open[job_bank];
        la_bank    <= job_bank + 2'd1;
        la_is      <= {job_is[2:0], job_is[3]};
        la_row     <= (job_bank == 2'd3) ? job_row + 13'd1 : job_row;
        rd_row_end <= 1'b0;
      end

      if (state[S_OPEN]) begin
        la_open <= |(bank_open & la_is);
        la_hit  <= bank_open[la_bank] && bank_row[la_bank] == la_row;
        if (open_pre) job_open <= 1'b0;
        if (open_act) job_hit <= 1'b1;
      end

      if (la_command) begin
        la_open <= !la_open;
        if (!la_open) la_hit <= 1'b1;
      end

      la_go       <= state[S_ACCESS] && la_wanted && !la_go;
      la_act      <= {4{la_fire && !la_open}} & la_is;
      la_pre      <= {4{la_fire && la_open}} & la_is;
      write_armed <= armed_next && job_write && read_token == '0;
      read_armed  <= armed_next && !job_write;
      rd2wr_ok    <= ~|{read_token[6:0], do_read};

      if (q_pop) begin
        first_write <= 1'b0;
        burst_count <= burst_count + 7'd1;
        if (burst_count == 7'd63) burst_long <= 1'b1;
      end

      // read requests
      // the row part of the address steps a cycle after the column wraps,
      // which is before a new job can take it, because the wrap ends the job
      rd_carry <= 1'b0;
      if (rd_req_valid && rd_req_ready) begin
        rd_pending <= rd_req_count != '0;
        rd_addr     <= rd_req_addr;
        rd_left     <= rd_req_count;
        rd_row_tail <= &rd_req_addr[8:5];
      end else begin
        if (access_read) begin
          rd_addr[8:0] <= rd_addr[8:0] + 9'd1;
          rd_row_tail  <= (&rd_addr[8:5] && !(&rd_addr[4:0])) || rd_addr[8:0] == 9'h1DF;
          rd_left      <= rd_left - 7'd1;
          rd_row_end   <= rd_addr[8:0] == 9'h1FF;
          rd_carry     <= rd_addr[8:0] == 9'h1FF;
          if (rd_left == 7'd1) rd_pending <= 1'b0;
        end
        if (rd_carry) rd_addr[23:9] <= rd_addr[23:9] + 15'd1;
      end

      // the read port's ready is the register of calibrated && !rd_pending
      if (rd_req_valid && rd_req_ready) rd_req_ready <= rd_req_count == '0;
      else if (access_read && rd_left == 7'd1) rd_req_ready <= calibrated;
      else if (state[S_CAL_PRE] && do_pre) rd_req_ready <= cal_found && !rd_pending;

      // calibration
      if (state[S_CAL_ACT]) cal_index <= '0;
      if (cal_write) cal_index <= cal_index + 4'd1;
      if (cal_write && cal_index[0]) cal_index <= '0;
      if (cal_read) cal_index <= cal_index + 4'd1;

      if (cal_read && cal_index == 4'd4) begin
        lat_count <= '0;
        cal_armed <= 1'b1;
        cal_found <= 1'b0;
      end else if (lat_count != 5'(TOKENS - 1)) begin
        lat_count <= lat_count + 5'd1;
      end

      cal_one          <= dq_in == '1;
      cal_zero         <= dq_in == '0;
      cal_zero_before  <= cal_zero;
      cal_armed_before <= cal_armed;
      lat_before       <= lat_count;
      if (cal_armed_before && !cal_found && cal_one && cal_zero_before && lat_before >= 5'(LATENCY_MIN)) begin
        cal_found <= 1'b1;
        latency   <= lat_before;
      end

      if (state[S_CAL_PRE] && do_pre) begin
        cal_armed  <= 1'b0;
        calibrated <= cal_found;
      end

      read_token   <= {read_token[5:0], do_read};
      read_token_tail <= read_token[6];
      port_token   <= {port_token[TOKENS-2:0], access_read};
      cmd_is_write <= do_write;
    end
  end

  always_ff @(posedge clk_sdram) begin
    if (state[S_INIT_PRE]) warm <= 1'b1;
    cmd_cke <= warm || power_count < ($clog2(INIT_CYCLES+1))'(INIT_CYCLES / 2);
  end

  // command lines, active low cs ras cas we, are ors of one-hot issue
  // signals and the address fields load every cycle, so that no decision
  // drives a clock enable
  logic [8:0] access_column;

  assign access_column = issue_cal ? {8'd0, state[S_CAL_READ] ? cal_index == 4'd4 : cal_index[0]}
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
      dq_drive <= ~|{read_token_tail, read_token[6:1]};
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
  assign initialized = calibrated;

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
