module link_sequencer #(
  parameter int LOST_CYCLES   = 90,
  parameter int STEADY_CYCLES = 900,
  parameter int STEADY_GAP    = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clock_toggle,
  input  logic        realign_request,
  input  logic        retry_request,
  input  logic        lane_mismatch,
  input  logic        soft_reset,
  input  logic        lanes_locked,
  input  logic        eye_found,

  output logic        link_hold,
  output logic        eclk_stop,
  output logic        io_reset,
  output logic        clock_running,
  output logic        restarting,
  output logic        retry,
  output logic        keep_eye,
  output logic        down_start,
  output logic [2:0]  down_cause,
  output logic        alignment_done,
  output logic [31:0] alignment_time
);

  typedef enum logic [2:0] {
    S_NO_CLOCK, S_ENTER, S_STOP, S_DIVIDER_RESET, S_DIVIDER_RELEASE, S_HOLD, S_RUN
  } state_t;

  state_t      state;
  logic [6:0]  count;
  logic [9:0]  steady;
  logic [6:0]  gap;
  logic        toggle_seen;
  logic        timing;
  logic [31:0] timer;
  logic [32:0] timer_step;
  logic        soft_request;

  // the soft reset pulse comes from the clock and reset block across the die,
  // so it is registered here before any decode
  always_ff @(posedge clk or posedge rst) begin
    if (rst) soft_request <= 1'b0;
    else     soft_request <= soft_reset;
  end

  // clock watcher
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      gap         <= 7'd127;
    end else begin
      toggle_seen <= clock_toggle;
      if (clock_toggle != toggle_seen) gap <= '0;
      else if (gap != 7'd127)          gap <= gap + 7'd1;
    end
  end

  logic lost_now, quiet;

  assign lost_now = (gap >= 7'(LOST_CYCLES));
  assign quiet    = (gap >= 7'(STEADY_GAP));

  // restart sequence
  // clock_running is CLOCK_STATUS bit 3 and crosses to the cpu domain, so it
  // is a register set with every step into and out of S_NO_CLOCK rather than
  // a decode of the state bits, which can pulse as several of them change
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= S_NO_CLOCK;
      clock_running <= 1'b0;
      count         <= '0;
      steady        <= '0;
      link_hold     <= 1'b1;
      eclk_stop     <= 1'b0;
      io_reset      <= 1'b0;
      retry         <= 1'b0;
      keep_eye      <= 1'b0;
      down_start    <= 1'b0;
      down_cause    <= '0;
    end else begin
      count      <= count + 7'd1;
      down_start <= 1'b0;

      case (state)
        S_NO_CLOCK: begin
          link_hold <= 1'b1;
          retry     <= 1'b0;
          keep_eye  <= 1'b0;
          if (quiet) steady <= '0;
          else       steady <= steady + 10'd1;
          if (steady == 10'(STEADY_CYCLES - 1)) begin
            count         <= '0;
            clock_running <= 1'b1;
            state         <= S_ENTER;
          end
        end

        S_ENTER: begin
          if (lost_now) begin
            steady        <= '0;
            down_start    <= 1'b1;
            down_cause    <= 3'd0;
            clock_running <= 1'b0;
            state         <= S_NO_CLOCK;
          end else if (count == 7'd7) begin
            eclk_stop <= 1'b1;
            count     <= '0;
            state     <= S_STOP;
          end
        end

        S_STOP: begin
          if (count == 7'd15) begin
            io_reset <= 1'b1;
            count    <= '0;
            state    <= S_DIVIDER_RESET;
          end
        end

        S_DIVIDER_RESET: begin
          if (count == 7'd15) begin
            io_reset <= 1'b0;
            count    <= '0;
            state    <= S_DIVIDER_RELEASE;
          end
        end

        S_DIVIDER_RELEASE: begin
          if (count == 7'd15) begin
            eclk_stop <= 1'b0;
            count     <= '0;
            state     <= S_HOLD;
          end
        end

        // release once the divided clock runs
        S_HOLD: begin
          if (count >= 7'd16 && lost_now) begin
            steady        <= '0;
            down_start    <= 1'b1;
            down_cause    <= 3'd0;
            clock_running <= 1'b0;
            state         <= S_NO_CLOCK;
          end else if (count >= 7'd63 && !quiet) begin
            link_hold <= 1'b0;
            state     <= S_RUN;
          end
        end

        // a retry keeps the eye of an attempt that found one and did not
        // keep it itself, so every second attempt at least scans afresh
        S_RUN: begin
          if (lost_now) begin
            link_hold     <= 1'b1;
            retry         <= 1'b0;
            keep_eye      <= 1'b0;
            steady        <= '0;
            down_start    <= 1'b1;
            down_cause    <= 3'd0;
            clock_running <= 1'b0;
            state         <= S_NO_CLOCK;
          end else if (realign_request || lane_mismatch || soft_request) begin
            link_hold  <= 1'b1;
            count      <= '0;
            retry      <= 1'b0;
            keep_eye   <= 1'b0;
            down_start <= 1'b1;
            down_cause <= soft_request ? 3'd1 : (realign_request ? 3'd2 : 3'd4);
            state      <= S_ENTER;
          end else if (retry_request) begin
            link_hold <= 1'b1;
            count     <= '0;
            retry     <= 1'b1;
            keep_eye  <= eye_found && !keep_eye;
            state     <= S_ENTER;
          end
        end

        default: begin
          clock_running <= 1'b0;
          state         <= S_NO_CLOCK;
        end
      endcase
    end
  end

  assign restarting    = (state != S_NO_CLOCK) && (state != S_RUN);

  // alignment time
  // counted from the first cycle of the steady run that ends a clock loss,
  // and not restarted by a retry after a training failure. The carry out of
  // the increment stops the count at all ones.
  assign timer_step = {1'b0, timer} + 33'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      timing         <= 1'b1;
      timer          <= '0;
      alignment_done <= 1'b0;
      alignment_time <= '0;
    end else begin
      alignment_done <= 1'b0;
      if (state == S_NO_CLOCK) begin
        timing <= 1'b1;
        timer  <= quiet ? 32'd0 : timer_step[31:0];
      end else if (state == S_RUN && (realign_request || lane_mismatch || soft_request) && !lost_now) begin
        timing <= 1'b1;
        timer  <= '0;
      end else begin
        if (!timer_step[32]) timer <= timer_step[31:0];
        if (timing && state == S_RUN && lanes_locked) begin
          timing         <= 1'b0;
          alignment_done <= 1'b1;
          alignment_time <= timer;
        end
      end
    end
  end

endmodule
