module link_train #(
  parameter int WAIT_CYCLES  = 8000,
  parameter int RETRY_CYCLES = 16,
  parameter int MAX_SKEW     = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_por,
  input  logic [79:0] pair_bits,

  // retry start, held through the link reset
  input  logic        retry,
  input  logic        keep_eye,
  output logic        eye_found,

  output logic        delay_loadn,
  output logic [19:0] delay_move,
  output logic        delay_direction,

  output logic [79:0] word,
  output logic [5:0]  word_index,
  output logic        aligned,
  output logic        failed,
  output logic [2:0]  progress,

  output logic        result_write,
  output logic [4:0]  result_pair,
  output logic [20:0] result_data
);

  localparam int PAIRS         = 20;
  localparam int TAPS          = 128;
  localparam int SETTLE        = 8;
  localparam int DWELL         = 128;
  localparam int FLUSH         = 7;
  localparam int SEARCH        = 140;
  localparam int FILL          = 64;
  localparam int VERIFY_BLOCKS = 16;
  localparam int PIPE          = 2;

  function automatic logic [255:0] training_bits();
    logic [6:0]   prbs;
    logic [255:0] bits;
    prbs = 7'h7F;
    for (int n = 0; n < 256; n++) begin
      bits[n] = prbs[6];
      prbs    = {prbs[5:0], prbs[6] ^ prbs[5]};
    end
    return bits;
  endfunction

  localparam logic [255:0] TRAINING_BITS   = training_bits();
  localparam logic [15:0]  RESTART_PATTERN = {TRAINING_BITS[13:0], TRAINING_BITS[255:254]};

  // training words one place ahead, so that word 63 is followed by word 0
  // without an index past bit 255
  localparam logic [255:0] NEXT_BITS = {TRAINING_BITS[3:0], TRAINING_BITS[255:4]};

  typedef enum logic [4:0] {
    T_WAIT, T_SCAN, T_SCAN_LAST, T_TRACK_LAST, T_CENTRE_CALC, T_LOAD, T_CENTRE, T_SETTLE,
    T_SEARCH, T_LATEST, T_DELAY, T_FILL, T_VERIFY, T_DECIDE, T_ALIGNED, T_FAILED
  } state_t;

  (* fsm_encoding = "one-hot" *) state_t state;
  logic [13:0] count;
  logic [6:0]  tap;
  logic [7:0]  sub;
  logic [4:0]  step;
  logic        tracking, eye_tracking, align_tracking;
  logic [5:0]  cycle_phase;
  logic [5:0]  latest, first_position;
  logic signed [5:0] latest_offset;
  logic        skew_failed;
  logic        search_ready;
  logic        filled;
  logic        tap_end;
  logic [3:0]  blocks;

  // the phase one and two cycles back, for the match position without a
  // subtractor
  logic [5:0] phase_back_1, phase_back_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cycle_phase  <= '0;
      phase_back_1 <= 6'd63;
      phase_back_2 <= 6'd62;
    end else begin
      cycle_phase  <= cycle_phase + 6'd1;
      phase_back_1 <= cycle_phase;
      phase_back_2 <= phase_back_1;
    end
  end

  // per-pair state
  // eye tracking and alignment results sit in chains that rotate through one
  // shared unit, and no pair has adders or comparators of its own
  typedef struct packed {
    logic [6:0] run_start;
    logic [7:0] run_taps;
    logic [6:0] best_start;
    logic [6:0] best_span;   // taps in the run less one
    logic       best_found;
  } eye_t;

  typedef struct packed {
    logic [1:0] phase;
    logic [5:0] position;
  } align_t;

  eye_t   eye   [PAIRS];
  align_t align [PAIRS];
  eye_t   eye_head, eye_next;
  align_t align_head, align_next;
  logic   eye_rotate, align_rotate, align_push;

  logic [PAIRS-1:0] pass, pass_seen, verify_error;
  logic [79:0]      raw_words;
  logic             move_all, move_one;
  logic [PAIRS:0]   token;
  logic [3:0]       expected;

  // chain and check enables, one copy per group of five pairs
  localparam int GROUPS = 4;

  logic              wait_done, eye_start, eye_stop, check_clear_next, check_enable_next;
  logic [GROUPS-1:0] check_clear_group, check_enable_group;
  logic              eye_rotate_head, eye_clear_head;

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    align_t pair_align;

    assign pair_align = align[i];

    link_pair u_pair (
      .clk          (clk),
      .rst          (rst),
      .raw          (pair_bits[4*i +: 4]),
      .raw_word     (raw_words[4*i +: 4]),
      .check_clear  (check_clear_group[i / (PAIRS / GROUPS)]),
      .check_enable (check_enable_group[i / (PAIRS / GROUPS)]),
      .pass         (pass[i]),
      .move_all     (move_all),
      .move_token   (token[i+1]),
      .move_one     (move_one),
      .move         (delay_move[i]),
      .bit_phase    (pair_align.phase),
      .cycle_delay  (pair_align.position[3:0]),
      .undelayed    (pair_align.position[5]),
      .line_write   (cycle_phase[3:0]),
      .aligned      (word[4*i +: 4]),
      .expected     (expected),
      .verify_error (verify_error[i])
    );
  end

  // the check enables are kept copies, one per group, because a single
  // flip-flop would drive every pair
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        check_clear_group[g]  <= 1'b0;
        check_enable_group[g] <= 1'b0;
      end else begin
        check_clear_group[g]  <= check_clear_next;
        check_enable_group[g] <= check_enable_next;
      end
    end
  end

  // eye ring enables
  // every record takes its enable straight from a flip-flop of its own,
  // because the ring can be spread over the die and a shared enable decode
  // once routed 7.4 ns to a far record. The eye is cleared as the scan starts
  // and not during the wait, because a retry that keeps it starts in the
  // wait while its mode is still crossing.
  logic [PAIRS-1:0] eye_enable_pair, eye_clear_pair;
  logic             eye_clear_next, eye_rotate_next;

  assign eye_clear_next  = (state == T_WAIT) && wait_done && !(retry && keep_eye);
  assign eye_rotate_next = eye_start || (eye_rotate_head && !eye_stop);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eye_rotate_head <= 1'b0;
      eye_clear_head  <= 1'b0;
    end else begin
      eye_rotate_head <= eye_rotate_next;
      eye_clear_head  <= eye_clear_next;
    end
  end

  for (genvar i = 0; i < PAIRS; i++) begin : g_record
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        eye_enable_pair[i] <= 1'b0;
        eye_clear_pair[i]  <= 1'b0;
      end else begin
        eye_enable_pair[i] <= eye_clear_next || eye_rotate_next;
        eye_clear_pair[i]  <= eye_clear_next;
      end
    end

    // the power-on reset takes the flip-flop's reset input, so the clear
    // stays in the data path and every ring bit is packed with a LUT of its
    // own. A bit fed through its bypass input was placed on its own wherever
    // the placer found room, up to 90 columns from its neighbours.
    always_ff @(posedge clk or posedge rst_por) begin
      if (rst_por)                 eye[i] <= '0;
      else if (eye_enable_pair[i]) eye[i] <= eye_clear_pair[i] ? '0 : ((i == PAIRS - 1) ? eye_next : eye[(i + 1) % PAIRS]);
    end
  end

  // head pair marker
  // the move decision for the head pair is registered and meets the marker
  // one place further on
  always_ff @(posedge clk) begin
    if (!tracking) token <= (PAIRS + 1)'(1);
    else           token <= {token[PAIRS-1:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (align_push || align_rotate) begin
      for (int i = 0; i < PAIRS - 1; i++) align[i] <= align[i+1];
      align[PAIRS-1] <= align_next;
    end
  end

  assign eye_head   = eye[0];
  assign align_head = align[0];

  // head terms
  // the ring goes wherever the placer finds room, so the head can sit far
  // from the tracking unit. Its sums and compares are registered from the
  // record behind it as the ring moves, which leaves at most two LUT levels
  // from the head back into the ring. Like the ring, these registers are
  // reset at power-on only, because a retry keeps the eye.
  eye_t       eye_behind;
  logic [8:0] span_less_taps;
  logic       head_longer, head_empty;
  logic [6:0] head_centre;
  logic [7:0] head_taps;

  // the result and centre step logic read a copy of their own
  (* keep *) logic [6:0] head_start_copy, head_span_copy;

  // the run is longer when this difference borrows, and the subtraction
  // keeps the compare in the carry chain
  assign eye_behind     = eye[1];
  assign span_less_taps = {2'b00, eye_behind.best_span} - {1'b0, eye_behind.run_taps};

  // a cleared record has no run and no best run
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      head_longer <= 1'b1;
      head_empty  <= 1'b1;
      head_centre <= '0;
      head_taps   <= 8'd1;
    end else if (eye_clear_head) begin
      head_longer <= 1'b1;
      head_empty  <= 1'b1;
      head_centre <= '0;
      head_taps   <= 8'd1;
    end else if (eye_rotate_head) begin
      head_longer <= !eye_behind.best_found || span_less_taps[8];
      head_empty  <= (eye_behind.run_taps == 8'd0);
      head_centre <= eye_behind.best_start + (eye_behind.best_span >> 1);
      head_taps   <= eye_behind.run_taps + 8'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      head_start_copy <= '0;
      head_span_copy  <= '0;
    end else if (eye_clear_head) begin
      head_start_copy <= '0;
      head_span_copy  <= '0;
    end else if (eye_rotate_head) begin
      head_start_copy <= eye_behind.run_start;
      head_span_copy  <= eye_behind.best_span;
    end
  end

  // eye tracking unit
  logic [6:0] tracked_tap;
  logic       head_pass, scan_step, take_tap, take_best;
  logic [6:0] start_now;

  assign head_pass = pass_seen[0];
  assign scan_step = (state == T_SCAN || state == T_TRACK_LAST);
  assign take_tap  = scan_step && head_pass && head_empty;
  assign take_best = scan_step && head_pass && head_longer;
  assign start_now = head_empty ? tracked_tap : eye_head.run_start;

  // centre steps
  // after the scan run_start holds the centre, and pass n over the pairs
  // moves every pair whose centre is at least n
  always_ff @(posedge clk or posedge rst) begin
    if (rst) move_one <= 1'b0;
    else     move_one <= (state == T_CENTRE) && tracking && tap <= head_start_copy;
  end

  // take_tap is never set in T_CENTRE_CALC, so the two run_start sources
  // can come in either order
  always_comb begin
    eye_next = eye_head;
    if (take_tap)                     eye_next.run_start = tracked_tap;
    else if (state == T_CENTRE_CALC)  eye_next.run_start = head_centre;
    if (scan_step) eye_next.run_taps = head_pass ? head_taps : 8'd0;
    if (take_best) begin
      eye_next.best_start = start_now;
      eye_next.best_span  = eye_head.run_taps[6:0];
      eye_next.best_found = 1'b1;
    end
  end

  // restart pattern search
  logic [4:0]  search_pair;
  logic [19:0] search_history;
  logic [3:0]  match;
  logic [1:0]  match_phase;
  logic [5:0]  match_position;

  always_ff @(posedge clk) begin
    search_history <= {raw_words[4*search_pair +: 4], search_history[19:4]};
    for (int q = 0; q < 4; q++) match[q] <= (search_history[q+1 +: 16] == RESTART_PATTERN);
  end

  // match q puts bit 13 of the block at bit q of the newest word, and word 0
  // leaves an undelayed line one cycle before the match is seen (two for q = 0)
  assign match_phase    = match[0] ? 2'd3 : (match[1] ? 2'd0 : (match[2] ? 2'd1 : 2'd2));
  assign match_position = match[0] ? phase_back_2 : phase_back_1;

  // alignment unit
  logic signed [5:0] offset_now, offset_seen;
  logic [5:0]        delay_now;
  logic              offset_valid;

  assign offset_now = signed'(align_head.position - first_position);
  assign delay_now  = latest - align_head.position;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      offset_seen  <= '0;
      offset_valid <= 1'b0;
      search_ready <= 1'b0;
    end else begin
      offset_seen  <= offset_now;
      offset_valid <= (state == T_LATEST) && tracking && step != 5'd0;
      if (state != T_SEARCH || align_push) search_ready <= 1'b0;
      else if (count == 14'(FLUSH - 1))    search_ready <= 1'b1;
    end
  end

  // once delayed, position bit 5 marks an undelayed pair
  assign align_next = (state == T_DELAY) ? {align_head.phase, delay_now == 6'd0, delay_now[4:0]}
                    : align_rotate ? align_head : {match_phase, match_position};

  // results, one record per pair as its delay is set
  always_ff @(posedge clk or posedge rst) begin
    if (rst) result_write <= 1'b0;
    else     result_write <= (state == T_DELAY) && tracking;
  end

  always_ff @(posedge clk) begin
    result_pair <= step;
    result_data <= {delay_now[4:0], align_head.phase,
                    (head_span_copy == 7'd127) ? 7'd127 : head_span_copy + 7'd1,
                    head_start_copy};
  end

  // verify
  logic [PIPE-1:0] verify_window;
  logic            any_error, verify_failed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_index    <= '0;
      expected      <= '0;
      verify_window <= '0;
      any_error     <= 1'b0;
      verify_failed <= 1'b0;
    end else begin
      word_index    <= cycle_phase + 6'd1 - latest;
      expected      <= NEXT_BITS[4*word_index +: 4];
      verify_window <= {verify_window[PIPE-2:0], state == T_VERIFY};
      any_error     <= |verify_error;
      if (state == T_FILL)                            verify_failed <= 1'b0;
      else if (verify_window[PIPE-1] && any_error)    verify_failed <= 1'b1;
    end
  end

  // sequence
  // the chain enables are flip-flops of their own because they reach every
  // chain flip-flop
  // The wait is the only state entered with the count at 0, from reset, and
  // the count runs up by one every cycle in it, so the two end compares are
  // made a cycle ahead on the count and registered; only the retry mode,
  // which can still change during the wait, is applied after the register.
  // wait_done is looked at in the wait only, and the testbench checks it
  // there against the compares of the count itself.
  logic wait_end, retry_end;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wait_end  <= 1'b0;
      retry_end <= 1'b0;
    end else begin
      wait_end  <= count == 14'(WAIT_CYCLES - 2);
      retry_end <= count == 14'(RETRY_CYCLES - 2);
    end
  end

  assign wait_done = wait_end || (retry && retry_end);
  assign eye_stop  = tracking && step == 5'(PAIRS - 1);
  assign eye_start = tap_end || (state == T_TRACK_LAST && !tracking)
                  || (state == T_CENTRE && !tracking && tap != 7'(TAPS - 1))
                  || (state == T_LATEST && !tracking && !offset_valid);

  assign check_clear_next  = (state == T_SCAN) && (sub == 8'(SETTLE - 1));
  assign check_enable_next = (state == T_SCAN) ? ((sub == 8'(SETTLE)) || (sub != 8'd0 && check_enable_group[0]))
                                               : (state != T_SCAN_LAST && check_enable_group[0]);

  assign eye_rotate   = eye_tracking;
  assign align_rotate = align_tracking;
  assign align_push   = search_ready && match != 4'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= T_WAIT;
      count          <= '0;
      tap            <= '0;
      sub            <= '0;
      step           <= '0;
      tracking       <= 1'b0;
      eye_tracking   <= 1'b0;
      align_tracking <= 1'b0;
      tracked_tap    <= '0;
      pass_seen      <= '0;
      search_pair    <= '0;
      latest         <= '0;
      first_position <= '0;
      latest_offset  <= '0;
      skew_failed    <= 1'b0;
      filled         <= 1'b0;
      tap_end        <= 1'b0;
      blocks         <= '0;
      eye_found      <= 1'b0;
      delay_loadn    <= 1'b0;
      aligned        <= 1'b0;
      move_all       <= 1'b0;
    end else begin
      move_all <= 1'b0;
      count    <= count + 14'd1;

      if (eye_start)     eye_tracking <= 1'b1;
      else if (eye_stop) eye_tracking <= 1'b0;

      // one pass over the pairs
      if (tracking) begin
        step <= step + 5'd1;
        if (step == 5'(PAIRS - 1)) begin
          tracking       <= 1'b0;
          align_tracking <= 1'b0;
        end
      end
      if (eye_rotate) pass_seen <= {1'b0, pass_seen[PAIRS-1:1]};

      // tracking of the tap just dwelt on
      // the pairs' results are final a cycle after the dwell and reach
      // pass through one more register, so the tap ends a cycle later
      tap_end <= (state == T_SCAN && sub == 8'd1 && tap != 7'd0) || (state == T_SCAN_LAST && count == 14'd1);
      if (tap_end) begin
        pass_seen <= pass;
        tracking  <= 1'b1;
        step      <= '0;
      end

      case (state)
        // a retry skips the wait, and one that keeps the eye skips the scan
        // tap and sub are not looked at in the wait and load states, so they
        // are held at 0 there with no decode of the count
        T_WAIT: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          sub         <= '0;
          if (wait_done) begin
            if (retry && keep_eye) begin
              count     <= '0;
              eye_found <= 1'b1;
              state     <= T_LOAD;
            end else begin
              delay_loadn <= 1'b1;
              state       <= T_SCAN;
            end
          end
        end

        // move, settle and dwell per tap
        T_SCAN: begin
          sub          <= sub + 8'd1;
          move_all     <= (sub == 8'd0 || sub == 8'd1) && (tap != 7'd0);
          if (sub == 8'(SETTLE + DWELL - 1)) begin
            sub         <= '0;
            tracked_tap <= tap;
            tap         <= tap + 7'd1;
            if (tap == 7'(TAPS - 1)) begin
              count <= '0;
              state <= T_SCAN_LAST;
            end
          end
        end

        T_SCAN_LAST: begin
          if (tap_end) state <= T_TRACK_LAST;
        end

        T_TRACK_LAST: begin
          if (!tracking) begin
            tracking <= 1'b1;
            step     <= '0;
            state    <= T_CENTRE_CALC;
          end
        end

        T_CENTRE_CALC: begin
          if (tracking && !eye_head.best_found) begin
            state <= T_FAILED;
          end else if (!tracking) begin
            count     <= '0;
            eye_found <= 1'b1;
            state     <= T_LOAD;
          end
        end

        // back to tap 0 and up to the centres
        T_LOAD: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          if (count == 14'd3) begin
            delay_loadn <= 1'b1;
            state       <= T_CENTRE;
          end
        end

        T_CENTRE: begin
          if (!tracking) begin
            tap <= tap + 7'd1;
            if (tap == 7'(TAPS - 1)) begin
              count <= '0;
              state <= T_SETTLE;
            end else begin
              tracking <= 1'b1;
              step     <= '0;
            end
          end
        end

        T_SETTLE: begin
          if (count == 14'd15) begin
            count       <= '0;
            search_pair <= '0;
            state       <= T_SEARCH;
          end
        end

        T_SEARCH: begin
          if (align_push) begin
            count       <= '0;
            search_pair <= search_pair + 5'd1;
            if (search_pair == 5'(PAIRS - 1)) begin
              tracking       <= 1'b1;
              align_tracking <= 1'b1;
              step           <= '0;
              state          <= T_LATEST;
            end
          end else if (count == 14'(FLUSH + SEARCH)) begin
            state <= T_FAILED;
          end
        end

        // latest pair, modulo one block
        T_LATEST: begin
          if (tracking && step == 5'd0) begin
            first_position <= align_head.position;
            latest_offset  <= '0;
          end else if (offset_valid && offset_seen > latest_offset) begin
            latest_offset <= offset_seen;
          end
          if (!tracking && !offset_valid) begin
            latest         <= first_position + latest_offset;
            tracking       <= 1'b1;
            align_tracking <= 1'b1;
            step           <= '0;
            state          <= T_DELAY;
          end
        end

        T_DELAY: begin
          if (tracking) begin
            if (delay_now > 6'(MAX_SKEW)) skew_failed <= 1'b1;
          end else if (skew_failed) begin
            state <= T_FAILED;
          end else begin
            count <= '0;
            state <= T_FILL;
          end
        end

        T_FILL: begin
          if (count == 14'(FILL)) filled <= 1'b1;
          if (filled && word_index == 6'd63) begin
            blocks <= '0;
            state  <= T_VERIFY;
          end
        end

        T_VERIFY: begin
          if (word_index == 6'd63) begin
            blocks <= blocks + 4'd1;
            if (blocks == 4'(VERIFY_BLOCKS - 1)) state <= T_DECIDE;
          end
        end

        T_DECIDE: begin
          if (verify_failed) begin
            state <= T_FAILED;
          end else if (word_index == 6'd63) begin
            aligned <= 1'b1;
            state   <= T_ALIGNED;
          end
        end

        T_ALIGNED: ;

        default: state <= T_FAILED;
      endcase
    end
  end

  assign delay_direction = 1'b0;

  // a failure is reported only once the eye ring and the head terms stand
  // still, because the retry that follows can keep the eye, and a link reset
  // that meets a moving ring can split a record
  assign failed = (state == T_FAILED) && !tracking && !eye_rotate_head && !eye_clear_head;

  // progress in Gray code, one bit per step, for the core domain. A failure
  // keeps the last code because the restart request crosses on its own. A
  // retry that keeps the eye goes from the wait straight to the load, so it
  // shows the scan code for one cycle on its way.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      progress <= 3'b000;
    end else begin
      case (state)
        T_WAIT:                            progress <= 3'b000;
        T_SCAN, T_SCAN_LAST, T_TRACK_LAST: progress <= 3'b001;
        T_VERIFY, T_DECIDE:                progress <= 3'b010;
        T_ALIGNED:                         progress <= 3'b110;
        T_FAILED:                          progress <= progress;
        default:                           progress <= (progress == 3'b000) ? 3'b001 : 3'b011;
      endcase
    end
  end

endmodule
