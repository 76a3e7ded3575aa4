module link_pair (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] raw,
  output logic [3:0] raw_word,

  // dwell check
  input  logic       check_clear,
  input  logic       check_enable,
  output logic       pass,

  // delay control
  input  logic       move_all,
  input  logic       move_token,
  input  logic       move_one,
  output logic       move,

  // alignment
  input  logic [1:0] bit_phase,
  input  logic [3:0] cycle_delay,
  input  logic       undelayed,
  input  logic [3:0] line_write,
  output logic [3:0] aligned,

  // verify
  input  logic [3:0] expected,
  output logic       verify_error
);

  // hold delay
  // each gearing output passes two kept LUTs on its way to the first
  // register, because the placer puts that register beside the gearing cell
  // with less routing delay than the assumed skew of the global clock
  logic [3:0] raw_through, raw_delayed;

  for (genvar k = 0; k < 4; k++) begin : g_hold
    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) u_first (.A(raw[k]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(raw_through[k]));

    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) u_second (.A(raw_through[k]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(raw_delayed[k]));
  end

  logic [3:0] raw_1;
  logic [3:1] raw_2;

  always_ff @(posedge clk) begin
    raw_word <= raw_delayed;
    raw_1    <= raw_word;
    raw_2    <= raw_1[3:1];
  end

  // prbs-7 prediction
  logic [10:0] window;
  logic [3:0]  correct;

  assign window = {raw_word, raw_1, raw_2};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) correct[k] <= (window[k+7] == (window[k] ^ window[k+1]));
  end

  // run of correct predictions
  // the run is 4 * words + tail bits. Pass is set once 4 * words + tail +
  // leading reaches 240 and then holds. A count of 60 words is always seen
  // first at 59 with a whole correct word, so only 59 is decoded. Words count
  // in a maximal-length LFSR from 1, so the count needs no adder and may wrap
  // once pass is set.
  localparam logic [5:0] WORDS_0  = 6'h01;
  localparam logic [5:0] WORDS_59 = lfsr_state(59);

  function automatic logic [5:0] lfsr_next(input logic [5:0] value);
    return {value[4:0], value[5] ^ value[4]};
  endfunction

  function automatic logic [5:0] lfsr_state(input int steps);
    logic [5:0] value;
    value = WORDS_0;
    for (int n = 0; n < steps; n++) value = lfsr_next(value);
    return value;
  endfunction

  logic [5:0] words;
  logic [1:0] tail, trailing;
  logic [2:0] leading;
  logic       reached, broken, passed;

  always_comb begin
    leading = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (correct[k] && leading == 3'(k)) leading = 3'(k + 1);
    end
    trailing = 2'd0;
    for (int k = 3; k >= 1; k--) begin
      if (correct[k] && trailing == 2'(3 - k)) trailing = 2'(4 - k);
    end
    reached = (words == WORDS_59) && ({1'b0, tail} + leading >= 3'd4);
    broken  = (correct != 4'hF);
  end

  // the result leaves through a register of its own, so that the enable
  // logic of passed stays beside the pair while the training logic that
  // collects all 20 results may be placed anywhere; the training logic reads
  // it two cycles after the last check
  always_ff @(posedge clk) begin
    if (check_clear) begin
      words  <= WORDS_0;
      tail   <= '0;
      passed <= 1'b0;
    end else if (check_enable) begin
      if (reached) passed <= 1'b1;
      if (broken) begin
        words <= WORDS_0;
        tail  <= trailing;
      end else begin
        words <= lfsr_next(words);
      end
    end
  end

  always_ff @(posedge clk) pass <= passed;

  // delay steps
  always_ff @(posedge clk or posedge rst) begin
    if (rst) move <= 1'b0;
    else     move <= move_all || (move_token && move_one);
  end

  // bit phase in two steps
  logic [6:0] pair_window;
  logic [4:0] half_shifted;
  logic [3:0] shifted;

  assign pair_window = {raw_word[2:0], raw_1};

  always_ff @(posedge clk) begin
    half_shifted <= bit_phase[1] ? pair_window[6:2] : pair_window[4:0];
    shifted      <= bit_phase[0] ? half_shifted[4:1] : half_shifted[3:0];
  end

  // cycle delay
  // a delay of 16 reads the entry that is being overwritten, which still
  // holds the word written 16 cycles earlier, and a delay of 0 bypasses the
  // line
  (* ram_style = "distributed" *) logic [3:0] line [16];

  always_ff @(posedge clk) begin
    line[line_write] <= shifted;
    aligned          <= undelayed ? shifted : line[line_write - cycle_delay];
    verify_error     <= (aligned != expected);
  end

endmodule
