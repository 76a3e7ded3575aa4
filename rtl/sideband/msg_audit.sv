module msg_audit (
  input  logic        clk,
  input  logic        rst,

  input  logic        pbn_write,
  input  logic [5:0]  pbn_write_id,
  input  logic [15:0] pbn_write_value,
  input  logic        pbn_clear,
  input  logic        act_switch,

  input  logic        settle_write,
  input  logic [11:0] settle_data,
  output logic [11:0] settle,

  output logic [3:0]  audit_unit,
  output logic        audit_reach,
  input  logic [5:0]  audit_payload_id,
  input  logic [5:0]  audit_slot_count,
  input  logic        audit_held,
  input  logic        hold_changed,

  output logic        verdict_valid,
  output logic [3:0]  verdict_unit,
  output logic [2:0]  verdict_code,
  output logic [5:0]  verdict_allocated,
  output logic [6:0]  verdict_required
);

  localparam logic [16:0] MS_CYCLES = 17'd90000;

  localparam logic [2:0] NONE   = 3'd0;
  localparam logic [2:0] HELD   = 3'd1;
  localparam logic [2:0] MATCH  = 3'd2;
  localparam logic [2:0] UNDER  = 3'd3;
  localparam logic [2:0] OVER   = 3'd4;
  localparam logic [2:0] NO_PBN = 3'd5;

  // strobes from the demux
  logic act_seen, hold_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      act_seen  <= 1'b0;
      hold_seen <= 1'b0;
    end else begin
      act_seen  <= act_switch;
      hold_seen <= hold_changed;
    end
  end

  // required count, ceil(p / 20) saturated at 64
  // the dividend p + 19 is below 20 x 64, so six restoring steps against
  // 640 with the remainder shifted left give the quotient
  logic        divide_busy, divide_done, saturate;
  logic [2:0]  divide_steps;
  logic [10:0] remainder;
  logic [4:0]  quotient;
  logic [5:0]  divide_id;
  logic        remainder_fits;

  assign remainder_fits = remainder >= 11'd640;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      divide_busy  <= 1'b0;
      divide_steps <= '0;
      remainder    <= '0;
      quotient     <= '0;
      divide_id    <= '0;
      saturate     <= 1'b0;
    end else if (pbn_write) begin
      divide_busy  <= 1'b1;
      divide_steps <= 3'd5;
      remainder    <= pbn_write_value[10:0] + 11'd19;
      quotient     <= '0;
      divide_id    <= pbn_write_id;
      saturate     <= pbn_write_value > 16'd1260;
    end else if (divide_busy) begin
      remainder    <= {remainder_fits ? remainder[9:0] - 10'd640 : remainder[9:0], 1'b0};
      quotient     <= {quotient[3:0], remainder_fits};
      divide_steps <= divide_steps - 3'd1;
      if (divide_steps == 3'd0) divide_busy <= 1'b0;
    end
  end

  assign divide_done = divide_busy && divide_steps == 3'd0;

  // required-count store and its sweep
  // a result that meets the sweep is held until the sweep ends
  logic [6:0] divide_result;

  assign divide_result = saturate ? 7'd64 : {1'b0, quotient, remainder_fits};

  (* ram_style = "distributed" *) logic [6:0] required_store [64];

  logic       sweeping, sweep_last, pending, store_write, store_update;
  logic [5:0] sweep_address, pending_id, store_address;
  logic [6:0] pending_count, store_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
      pending       <= 1'b0;
      pending_id    <= '0;
      pending_count <= '0;
    end else begin
      if (pbn_clear) begin
        sweeping      <= 1'b1;
        sweep_address <= '0;
      end else if (sweeping) begin
        sweep_address <= sweep_address + 6'd1;
        if (sweep_address == 6'd63) sweeping <= 1'b0;
      end

      if (divide_done && (sweeping || pbn_clear || pending)) begin
        pending       <= 1'b1;
        pending_id    <= divide_id;
        pending_count <= divide_result;
      end else if (!sweeping && !pbn_clear) begin
        pending <= 1'b0;
      end
    end
  end

  assign sweep_last   = sweeping && !pbn_clear && sweep_address == 6'd63;
  assign store_update = !sweeping && !pbn_clear && (divide_done || pending);
  assign store_write  = sweeping || store_update;

  always_comb begin
    store_address = sweep_address;
    store_data    = '0;
    if (!sweeping) begin
      store_address = pending ? pending_id : divide_id;
      store_data    = pending ? pending_count : divide_result;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) required_store[store_address] <= store_data;
  end

  // settle time
  logic settle_on;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle    <= 12'd100;
      settle_on <= 1'b1;
    end else begin
      if (settle_write) settle <= settle_data;
      settle_on <= settle != '0;
    end
  end

  // restart, a cycle after any change
  // a clear restarts as its sweep begins too, so that no unit is judged on a
  // half-swept store
  logic        restart, prescale_end, ms_one, walking, step_last, walk_start;
  logic [16:0] prescale;
  logic [11:0] ms_left;
  logic [7:0]  step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) restart <= 1'b0;
    else     restart <= act_seen || hold_seen || store_update || pbn_clear || sweep_last || settle_write ||
                        (audit_reach && audit_unit == 4'd15);
  end

  // the prescaler is 1 in the cycle after the restart, so that with the
  // registered terminal flags unit 0 is reached exactly 90,000 x AUDIT_SETTLE
  // cycles after the restart cycle
  assign walk_start = prescale_end && ms_one && settle_on && !restart;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prescale     <= 17'd1;
      prescale_end <= 1'b0;
      ms_left      <= '0;
      ms_one       <= 1'b0;
      walking      <= 1'b0;
      step         <= '0;
      step_last    <= 1'b0;
      audit_reach  <= 1'b0;
      audit_unit   <= '0;
    end else begin
      ms_one <= ms_left == 12'd1;

      if (restart) begin
        prescale     <= 17'd1;
        prescale_end <= 1'b0;
        ms_left      <= settle;
      end else begin
        prescale     <= prescale_end ? 17'd0 : prescale + 17'd1;
        prescale_end <= prescale == MS_CYCLES - 17'd2;
        if (prescale_end) ms_left <= ms_left - 12'd1;
      end

      // walk, one unit every 256 cycles
      audit_reach <= 1'b0;
      step        <= step + 8'd1;
      step_last   <= step == 8'd254;
      if (restart) begin
        walking <= 1'b0;
      end else if (walk_start) begin
        walking     <= 1'b1;
        audit_reach <= 1'b1;
        audit_unit  <= '0;
        step        <= '0;
        step_last   <= 1'b0;
      end else if (walking && step_last) begin
        audit_reach <= 1'b1;
        audit_unit  <= audit_unit + 4'd1;
      end
    end
  end

  // reached unit, two cycles out to the demux and back
  logic       reach_1, reach_2;
  logic       input_valid, input_held, input_none;
  logic [5:0] input_id, input_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reach_1     <= 1'b0;
      reach_2     <= 1'b0;
      input_valid <= 1'b0;
      input_id    <= '0;
      input_count <= '0;
      input_held  <= 1'b0;
    end else begin
      reach_1     <= audit_reach;
      reach_2     <= reach_1;
      input_valid <= reach_2;
      input_id    <= reach_2 ? audit_payload_id : 6'd0;
      input_count <= reach_2 ? audit_slot_count : 6'd0;
      input_held  <= reach_2 && audit_held;
    end
  end

  // store read, then the compare a cycle later
  logic       judge_valid, judge_none, judge_held;
  logic [5:0] judge_count;
  logic [6:0] judge_required, required_read;

  assign required_read = required_store[input_id];

  assign input_none = input_id == 6'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      judge_valid    <= 1'b0;
      judge_none     <= 1'b0;
      judge_held     <= 1'b0;
      judge_count    <= '0;
      judge_required <= '0;
    end else begin
      judge_valid    <= input_valid;
      judge_none     <= input_none;
      judge_held     <= input_held;
      judge_count    <= input_count;
      judge_required <= required_read;
    end
  end

  // verdict
  logic       count_less, count_equal;
  logic [2:0] code;

  assign count_less  = 7'(judge_count) < judge_required;
  assign count_equal = 7'(judge_count) == judge_required;

  always_comb begin
    if (judge_none)                 code = NONE;
    else if (judge_held)            code = HELD;
    else if (judge_required == '0)  code = NO_PBN;
    else if (count_less)            code = UNDER;
    else if (count_equal)           code = MATCH;
    else                            code = OVER;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      verdict_valid     <= 1'b0;
      verdict_unit      <= '0;
      verdict_code      <= NONE;
      verdict_allocated <= '0;
      verdict_required  <= '0;
    end else begin
      verdict_valid     <= judge_valid;
      verdict_unit      <= audit_unit;
      verdict_code      <= code;
      verdict_allocated <= judge_none ? 6'd0 : judge_count;
      verdict_required  <= judge_none ? 7'd0 : judge_required;
    end
  end

endmodule
