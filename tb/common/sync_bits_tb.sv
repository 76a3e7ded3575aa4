`timescale 1ns/1fs

module sync_bits_tb;
  import tb_common_pkg::*;

  `define CHECK(cond, msg) \
    begin if (!(cond)) begin \
      if (errors < 20) $display("ERROR t=%0.3f ns: %s", $realtime, $sformatf msg); \
      errors++; \
      if (errors >= 50) begin \
        $display("FAIL %0d errors, stopped", errors); \
        $finish; \
      end \
    end end

  int  errors = 0;
  int  seed = 1;
  int  cycles = 20000;
  real src_period = 8.0;
  real dst_period = 11.111;

  logic src_clk, dst_clk;
  logic dst_clk_on = 1'b1;
  logic rst = 1'b0;
  logic       d_one = 1'b0;
  logic [5:0] d_six = '0;
  logic       q_one;
  logic [5:0] q_six;
  logic [2:0] q_preset;

  tb_clock u_src_clock (.enable(1'b1), .clk(src_clk));
  tb_clock u_dst_clock (.enable(dst_clk_on), .clk(dst_clk));

  sync_bits dut_one (.clk(dst_clk), .rst, .d(d_one), .q(q_one));
  sync_bits #(.WIDTH(6), .STAGES(3)) dut_six (.clk(dst_clk), .rst, .d(d_six), .q(q_six));
  sync_bits #(.WIDTH(3), .RESET_VALUE(3'b101)) dut_preset (.clk(dst_clk), .rst, .d(d_six[2:0]), .q(q_preset));

  logic [31:0] src_rng, ctl_rng;

  function automatic int unsigned src_rand(input int unsigned n);
    src_rng = next_random(src_rng);
    return src_rng % n;
  endfunction

  function automatic int unsigned ctl_rand(input int unsigned n);
    ctl_rng = next_random(ctl_rng);
    return ctl_rng % n;
  endfunction

  // source side changes its inputs on its own edges
  always @(posedge src_clk) begin
    if (src_rand(3) == 0) d_one <= ~d_one;
    if (src_rand(3) == 0) d_six <= src_rand(64);
  end

  // reference: the input seen at each destination edge, delayed by the stage count
  logic       model_one [2];
  logic [5:0] model_six [3];
  logic [2:0] model_preset [2];
  int         edges = 0, resets = 0;

  task automatic clear_model();
    for (int i = 0; i < 2; i++) model_one[i] = 1'b0;
    for (int i = 0; i < 3; i++) model_six[i] = '0;
    for (int i = 0; i < 2; i++) model_preset[i] = 3'b101;
  endtask

  initial clear_model();

  always @(posedge dst_clk) begin
    edges++;
    `CHECK(q_one === model_one[1], ("1-bit q %b, %b expected", q_one, model_one[1]))
    `CHECK(q_six === model_six[2], ("6-bit q %h, %h expected", q_six, model_six[2]))
    `CHECK(q_preset === model_preset[1], ("preset q %b, %b expected", q_preset, model_preset[1]))
    if (rst) begin
      clear_model();
    end else begin
      model_one[1] = model_one[0];
      model_one[0] = d_one;
      model_six[2] = model_six[1];
      model_six[1] = model_six[0];
      model_six[0] = d_six;
      model_preset[1] = model_preset[0];
      model_preset[0] = d_six[2:0];
    end
  end

  task automatic wait_until(input real delay);
    real target;
    target = whole_ps($realtime + delay) + 0.0005;
    #(target - $realtime);
  endtask

  task automatic reset_pulse(input logic stop_clock);
    if (stop_clock) begin
      @(negedge dst_clk);
      dst_clk_on = 1'b0;
    end
    wait_until(ctl_rand(2000) / 100.0);
    rst = 1'b1;
    resets++;
    clear_model();
    #0.0001;
    `CHECK(q_one === 1'b0 && q_six === '0, ("q not cleared at once by rst (%b %h)", q_one, q_six))
    `CHECK(q_preset === 3'b101, ("preset q %b at once after rst, 101 expected", q_preset))
    if (stop_clock) begin
      #500;
      `CHECK(q_one === 1'b0 && q_six === '0 && q_preset === 3'b101, ("q not held at its reset value with the clock stopped"))
      dst_clk_on = 1'b1;
    end
    repeat (1 + ctl_rand(20)) @(posedge dst_clk);
    rst <= 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("src_period=%f", src_period));
    void'($value$plusargs("dst_period=%f", dst_period));
    src_rng = seed_state(seed, 1);
    ctl_rng = seed_state(seed, 3);
    u_src_clock.setup(seed, 11, src_period, real'(int'(ctl_rand(601)) - 300), 0.03);
    u_dst_clock.setup(seed, 12, dst_period, real'(int'(ctl_rand(601)) - 300), 0.03);
    $display("sync_bits seed %0d: source %0.3f ns, destination %0.3f ns", seed, src_period, dst_period);
    #0.0005 rst = 1'b1;

    repeat (4) @(posedge dst_clk);
    rst <= 1'b0;
    while (edges < cycles) begin
      repeat (10 + ctl_rand(300)) @(posedge dst_clk);
      reset_pulse(ctl_rand(4) == 0);
    end
    repeat (10) @(posedge dst_clk);

    $display("destination edges %0d, resets %0d", edges, resets);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR time-out");
    $display("FAIL time-out");
    $finish;
  end

endmodule
