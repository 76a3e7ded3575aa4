`timescale 1ps/1ps

module tb_top;

  import "DPI-C" function int  tb_model_failed();
  import "DPI-C" function void tb_coverage_per_instance();
  import "DPI-C" function void tb_fe_create(input int seed, input real symbol_ppm, input real downspread,
                                            input int phases, input int skew0, input int skew1, input int skew2,
                                            input int skew3, input real jitter_ps, input int sr_interval,
                                            input int plain_source);
  import "DPI-C" function void tb_pair_skew(input int pair, input real skew_ps);
  import "DPI-C" function int  tb_fe_edge(input longint edge_index, input bit [139:0] taps, input int sample);
  import "DPI-C" function void tb_fe_stop_clock(input longint cycles);
  import "DPI-C" function longint tb_fe_cycle();
  import "DPI-C" function int  tb_fe_state();
  import "DPI-C" function void tb_fe_source_active(input int active);
  import "DPI-C" function void tb_fe_lane_phase(input int lane, input int phase);
  import "DPI-C" function void tb_fe_force_count(input int group, input longint block, input int count);
  import "DPI-C" function void tb_fe_inject_header(input int group, input longint block, input int mask);
  import "DPI-C" function longint tb_fe_next_block();
  import "DPI-C" function longint tb_fe_block_cycle(input longint block);
  import "DPI-C" function void tb_predict_headers(input longint first_block, input longint end_block,
                                                  output int errors0, output int errors1, output int errors2,
                                                  output int errors3, output int markers, output longint realign);
  import "DPI-C" function void tb_pair_eye(input int pair, output int centre, output int other_centre,
                                           output int width);
  import "DPI-C" function void tb_sb_configure(input real half_cell_ps, input real gap_limit_ps);
  import "DPI-C" function void tb_sb_reset_stats();
  import "DPI-C" function int  tb_sb_sample(input int level, input longint time_ps);
  import "DPI-C" function void tb_sb_forget_last();
  import "DPI-C" function void tb_sb_stats(output longint max_gap_ps, output longint frames,
                                           output longint bad_frames, output longint gaps_over,
                                           output longint violations);
  import "DPI-C" function void tb_sb_drop_next_change(input int count);
  import "DPI-C" function void tb_sb_irq(output longint pulses, output longint changes, output longint drops,
                                         output longint drop_end_ps, output int drop_header);
  import "DPI-C" function void tb_sb_last_frame(output longint start_ps, output longint end_ps);
  import "DPI-C" function int  tb_sb_half_cell();
  import "DPI-C" function void tb_capture_reset();
  import "DPI-C" function void tb_capture_word(input int word);
  import "DPI-C" function longint tb_check_lane(input int group, input longint arm_low, input longint arm_high,
                                                input longint words, input int flip);
  import "DPI-C" function longint tb_check_burst(input longint arm_low, input longint arm_high,
                                                 input int requested, input longint dropped, input int flip);

  // options
  string  test_name;
  string  inject;
  int     seed = 1;
  real    osc_ppm = 0.0;
  real    fe_ppm = 0.0;
  real    fe_ppm_per_ms = 0.0;
  real    symbol_ppm = 0.0;
  real    downspread = 0.0;
  real    jitter_ps = 150.0;
  int     long_run = 0;
  longint timeout_us = 20000;

  // board and I/O delays in ps, mid-range figures of the board plan's timing
  // budgets; the I/O cells themselves switch at their clock edges here
  longint usb_clock_delay = 3850;     // flight, pad to PLL C, clock tree
  longint usb_output_delay = 3370;    // output register to pad, flight
  longint usb_input_delay = 1300;     // flight, pad to input register
  longint sdram_clock_delay = 3200;   // clock pin against input register clock, flight
  longint sdram_output_delay = 3480;  // command and data pins, flight
  longint sdram_input_delay = 1400;   // flight, pad to input register

  int errors = 0;

  int stop_on_error = 0;

  task automatic error(input string message);
    /*verilator no_inline_task*/
    errors++;
    if (errors <= 40) $display("%0t ps ERROR %s", $time, message);
    if (stop_on_error != 0) finish_test();
  endtask

  function automatic real now_us();
    return $realtime / 1.0e6;
  endfunction

  // oscillator
  logic osc_25m = 1'b0;
  initial begin
    real half;
    #(7000);
    forever begin
      half = 20000.0 / (1.0 + osc_ppm * 1.0e-6);
      #(half) osc_25m = ~osc_25m;
    end
  end

  // pads
  logic        fe_clk_p = 1'b0;
  logic [19:0] fe_data_p = '0;
  logic        sb_in_p = 1'b0;
  wire         sb_out_p;
  wire  [1:0]  sdram_clk;
  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        usb_clk = 1'b0;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n = 1'b1, usb_txe_n = 1'b1;
  wire         usb_rd_n, usb_wr_n, usb_oe_n;
  wire  [1:0]  led;

  moreen_top dut (
    .osc_25m, .fe_clk_p, .fe_data_p, .sb_in_p, .sb_out_p,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .led
  );

  // sdram, two x16 parts behind the board
  logic [1:0]  part_clk = '0;
  logic        part_cke = 1'b0, part_cs_n = 1'b1, part_ras_n = 1'b1, part_cas_n = 1'b1, part_we_n = 1'b1;
  logic [1:0]  part_ba = '0;
  logic [12:0] part_a = '0;
  logic [3:0]  part_dqm = '1;
  wire  [31:0] part_dq;
  logic [31:0] dq_to_parts = '0, dq_to_image;
  logic [3:0]  parts_drive_at_image;
  wire  [3:0]  parts_drive = {u_sdram_high.drive_hi, u_sdram_high.drive_lo, u_sdram_low.drive_hi, u_sdram_low.drive_lo};

  always @(sdram_clk) part_clk <= #(sdram_clock_delay) sdram_clk;
  always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or sdram_dqm)
    {part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_ba, part_a, part_dqm} <=
      #(sdram_output_delay) {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
  always @(sdram_dq) dq_to_parts <= #(sdram_output_delay) sdram_dq;
  delay_line #(.WIDTH(36)) u_sdram_input (
    .delay (sdram_input_delay),
    .in    ({parts_drive, part_dq}),
    .out   ({parts_drive_at_image, dq_to_image})
  );

  for (genvar b = 0; b < 4; b++) begin : g_dq_lane
    assign part_dq[8*b +: 8] = parts_drive[b] ? 8'hzz : dq_to_parts[8*b +: 8];
    assign sdram_dq[8*b +: 8] = parts_drive_at_image[b] ? dq_to_image[8*b +: 8] : 8'hzz;
  end

  sdram_x16 #(.PART(0)) u_sdram_low (
    .clk(part_clk[0]), .cke(part_cke), .cs_n(part_cs_n), .ras_n(part_ras_n), .cas_n(part_cas_n),
    .we_n(part_we_n), .ba(part_ba), .a(part_a), .dqm(part_dqm[1:0]), .dq(part_dq[15:0])
  );

  sdram_x16 #(.PART(1)) u_sdram_high (
    .clk(part_clk[1]), .cke(part_cke), .cs_n(part_cs_n), .ras_n(part_ras_n), .cas_n(part_cas_n),
    .we_n(part_we_n), .ba(part_ba), .a(part_a), .dqm(part_dqm[3:2]), .dq(part_dq[31:16])
  );

`ifndef GATE_LEVEL
  // read latency that the calibration found
  initial begin
    @(posedge dut.u_sdram.calibrated);
    $display("sdram read latency %0d cycles (input delay %0d ps)", dut.u_sdram.latency, sdram_input_delay);
  end
`endif

  // word address bits 8:0 column, 10:9 bank, 23:11 row
  function automatic int sdram_index(int word_address);
    return ((word_address >> 9) & 3) * 8192 * 512 + ((word_address >> 11) & 8191) * 512 + (word_address & 511);
  endfunction

  function automatic logic [31:0] sdram_peek(int word_address);
    int index = sdram_index(word_address);
    return {u_sdram_high.read_word(index), u_sdram_low.read_word(index)};
  endfunction

  task automatic sdram_poke(int word_address, logic [31:0] value);
    /*verilator no_inline_task*/
    int index = sdram_index(word_address);
    u_sdram_high.mem[index] = value[31:16];
    u_sdram_low.mem[index] = value[15:0];
  endtask

  // usb bridge and the board between it and the image
  wire       bridge_clk;
  wire [7:0] bridge_data_out;
  wire       bridge_data_drive, bridge_rxf_n, bridge_txe_n;
  logic [7:0] bridge_data_in = '0;
  logic      bridge_rd_n = 1'b1, bridge_wr_n = 1'b1, bridge_oe_n = 1'b1;
  logic [7:0] data_to_image = '0;
  logic      drive_to_image = 1'b0;

  usb_bridge u_bridge (
    .clk(bridge_clk), .data_in(bridge_data_in), .data_out(bridge_data_out), .data_drive(bridge_data_drive),
    .rxf_n(bridge_rxf_n), .txe_n(bridge_txe_n), .rd_n(bridge_rd_n), .wr_n(bridge_wr_n), .oe_n(bridge_oe_n)
  );

  assign usb_data = drive_to_image ? data_to_image : 8'hzz;

  // board delays as transport delays
  always @(bridge_clk) usb_clk <= #(usb_clock_delay) bridge_clk;
  always @(bridge_rxf_n) usb_rxf_n <= #(usb_input_delay) bridge_rxf_n;
  always @(bridge_txe_n) usb_txe_n <= #(usb_input_delay) bridge_txe_n;
  always @(bridge_data_drive) drive_to_image <= #(usb_input_delay) bridge_data_drive;
  always @(bridge_data_out) data_to_image <= #(usb_input_delay) bridge_data_out;
  always @(usb_rd_n) bridge_rd_n <= #(usb_output_delay) usb_rd_n;
  always @(usb_wr_n) bridge_wr_n <= #(usb_output_delay) usb_wr_n;
  always @(usb_oe_n) bridge_oe_n <= #(usb_output_delay) usb_oe_n;
  always @(usb_data) if (!drive_to_image) bridge_data_in <= #(usb_output_delay) usb_data;

  // forwarded clock and data pairs
  // the front end samples each pair with the tap of its delay line
  wire [6:0] pair_tap [20];
`ifdef GATE_LEVEL
  `include "gate_taps.svh"
`else
  for (genvar i = 0; i < 20; i++) begin : g_tap
    assign pair_tap[i] = dut.u_link_rx.u_io.g_pair[i].u_delay.tap;
  end
`endif

  bit [139:0] taps;
  always_comb for (int i = 0; i < 20; i++) taps[7*i +: 7] = pair_tap[i];

  longint fe_edge = 0;
  bit     fe_started = 0;
  bit     fe_clock_on = 1;
  bit     fe_cable = 1;
  bit     fe_stop_request = 0;
  bit     fe_stopped = 0;
  real    fe_stop_time = 0.0;
  real    fe_return_time = 0.0;

  function automatic real fe_half_ps();
    real ppm;
    ppm = fe_ppm + fe_ppm_per_ms * ($realtime / 1.0e9);
    return 2000.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  task automatic wait_until(input real at);
    if (at - $realtime >= 1.0) #(at - $realtime);
  endtask

  initial begin : forwarded_clock
    real next_edge, half, stopped_at;
    int  bits;
    wait (fe_started);
    next_edge = $realtime + 2000.0;
    forever begin
      half = fe_half_ps();
      wait_until(next_edge - half / 2.0);
      if (fe_stop_request && !fe_stopped && fe_clk_p == 1'b0) begin
        // the clock stops low; the front end's own time runs on
        fe_stopped = 1;
        fe_stop_time = $realtime;
        stopped_at = $realtime;
        fe_data_p = '0;
        wait (!fe_stop_request);
        tb_fe_stop_clock(longint'(($realtime - stopped_at) / 8000.0));
        fe_stopped = 0;
        fe_return_time = $realtime;
        next_edge = $realtime + half / 2.0;
      end
      bits = tb_fe_edge(fe_edge, taps, fe_cable ? 1 : 0);
      fe_data_p = fe_cable ? bits[19:0] : '0;
      wait_until(next_edge);
      if (fe_cable) fe_clk_p = ~fe_edge[0];
      else fe_clk_p = 1'b0;
      fe_edge++;
      next_edge = next_edge + half;
    end
  end

  function automatic longint fe_now_cycle();
    return fe_edge / 4;
  endfunction

  // front-end sideband: four samples per half cell on the output pair, one
  // half cell at a time on the input pair, both from the front end's clock
  real sb_half_ps = 1.0e6 / 22.5;
  int  sb_last_header = -1;
  longint sb_frames_good = 0;

  // the output frame that started the latest IRQ_HPD pulse in the front end
  longint sb_pulses = 0;
  longint sb_pulse_start_ps = -1, sb_pulse_end_ps = -1;
  int     sb_pulse_header = -1;
  int     sb_headers [$];
  bit     sb_recording = 0;

  initial begin : sideband_sampler
    real next_sample;
    int  header;
    bit  was_connected;
    wait (fe_started);
    next_sample = $realtime;
    was_connected = 1;
    forever begin
      next_sample = next_sample + sb_half_ps / 4.0 / (1.0 + fe_ppm * 1.0e-6);
      wait_until(next_sample);
      if (fe_cable && !was_connected) tb_sb_forget_last();
      was_connected = fe_cable;
      header = tb_sb_sample(fe_cable ? int'(sb_out_p) : 0, longint'($realtime));
      if (header >= 0) begin
        longint pulses, changes, drops, drop_end, start_ps, end_ps;
        int drop_header;
        tb_sb_irq(pulses, changes, drops, drop_end, drop_header);
        if (pulses != sb_pulses) begin
          tb_sb_last_frame(start_ps, end_ps);
          sb_pulse_start_ps = start_ps;
          sb_pulse_end_ps = end_ps;
          sb_pulse_header = header & 255;
          sb_pulses = pulses;
        end
        if (sb_recording) sb_headers.push_back(header);
      end
      if (header >= 256) begin
        sb_last_header = header & 255;
        sb_frames_good++;
      end
    end
  end

  initial begin : sideband_sender
    real next_cell;
    int  level;
    wait (fe_started);
    next_cell = $realtime;
    forever begin
      next_cell = next_cell + sb_half_ps / (1.0 + fe_ppm * 1.0e-6);
      wait_until(next_cell);
      level = tb_sb_half_cell();
      sb_in_p = fe_cable ? level[0] : 1'b0;
    end
  end

  // host protocol
  typedef struct {
    byte unsigned opcode;
    byte unsigned tag;
    byte unsigned status;
    int unsigned  data;
    int unsigned  count;
    byte unsigned trailer_status;
    int unsigned  valid;
    real          time_us;
  } response_t;

  response_t    responses [$];
  int unsigned  dump_words [$];
  byte unsigned expected_tags [$];
  byte unsigned next_tag = 8'h10;
  bit           parser_resync = 0;
  longint       dump_bytes_seen = 0;
  byte unsigned raw_log [$];
  bit           raw_logging = 0;
  byte unsigned trailer_tag = 0, trailer_status = 0;
  int unsigned  trailer_words = 0;
  longint       trailers = 0;

  function automatic byte unsigned take_byte();
    byte unsigned value;
    value = u_bridge.host_take();
    if (raw_logging) raw_log.push_back(value);
    return value;
  endfunction

  task automatic wait_bytes(input int count);
    while (u_bridge.host_available() < count) @(posedge bridge_clk);
  endtask

  initial begin : response_parser
    byte unsigned opcode, tag, status, b0, b1, b2, b3, want;
    response_t r;
    forever begin
      wait_bytes(1);
      if (raw_logging) begin
        @(posedge bridge_clk);
        continue;
      end
      opcode = take_byte();
      r.opcode = opcode;
      r.data = 0;
      r.count = 0;
      r.trailer_status = 0;
      r.valid = 0;
      case (opcode)
        8'h81: begin
          wait_bytes(6);
          r.tag = take_byte(); r.status = take_byte();
          b0 = take_byte(); b1 = take_byte(); b2 = take_byte(); b3 = take_byte();
          r.data = {b3, b2, b1, b0};
        end
        8'h82: begin
          wait_bytes(2);
          r.tag = take_byte(); r.status = take_byte();
        end
        8'h83: begin
          wait_bytes(5);
          r.tag = take_byte(); r.status = take_byte();
          b0 = take_byte(); b1 = take_byte(); b2 = take_byte();
          r.count = {b2, b1, b0};
          for (int unsigned i = 0; i < r.count; i++) begin
            wait_bytes(4);
            b0 = take_byte(); b1 = take_byte(); b2 = take_byte(); b3 = take_byte();
            dump_words.push_back({b3, b2, b1, b0});
            dump_bytes_seen += 4;
          end
          // trailer: 0x84, tag, status, valid count
          wait_bytes(6);
          b0 = take_byte();
          if (b0 != 8'h84) error($sformatf("host: dump data followed by %02h, not the trailer", b0));
          b1 = take_byte();
          if (b1 != r.tag) error($sformatf("host: trailer tag %02h after header tag %02h", b1, r.tag));
          r.trailer_status = take_byte();
          b0 = take_byte(); b1 = take_byte(); b2 = take_byte();
          r.valid = {b2, b1, b0};
          if (r.status != 0 && (r.trailer_status != r.status || r.valid != 0))
            error($sformatf("host: trailer status %0d valid %0d after header status %0d", r.trailer_status, r.valid, r.status));
          if (r.status == 0 && !((r.trailer_status == 0 && r.valid == r.count) || (r.trailer_status == 4 && r.valid < r.count)))
            error($sformatf("host: trailer status %0d with %0d of %0d words valid", r.trailer_status, r.valid, r.count));
        end
        8'hFF: begin
          wait_bytes(2);
          r.tag = take_byte(); r.status = take_byte();
        end
        // a dump's trailer follows its data and answers no request of its own
        8'h84: begin
          wait_bytes(5);
          b0 = take_byte(); b1 = take_byte();
          trailer_tag = b0;
          trailer_status = b1;
          b0 = take_byte(); b1 = take_byte(); b2 = take_byte();
          trailer_words = {b2, b1, b0};
          trailers++;
          continue;
        end
        default: begin
          error($sformatf("host: response starts with byte %02h", opcode));
          continue;
        end
      endcase
      r.time_us = now_us();
      if (expected_tags.size() == 0) error($sformatf("host: response %02h tag %02h with no request outstanding", opcode, r.tag));
      else begin
        want = expected_tags.pop_front();
        if (r.tag != want) error($sformatf("host: response tag %02h out of order, expected %02h", r.tag, want));
      end
      responses.push_back(r);
    end
  end

  task automatic send(input byte unsigned bytes[$]);
    /*verilator no_inline_task*/
    foreach (bytes[i]) u_bridge.host_send(bytes[i]);
  endtask

  function automatic byte unsigned new_tag();
    next_tag = next_tag + 1;
    if (next_tag == 0) next_tag = 1;
    return next_tag;
  endfunction

  task automatic wait_response(input byte unsigned tag, input real limit_us, output response_t r, output bit ok);
    /*verilator no_inline_task*/
    real deadline = now_us() + limit_us;
    ok = 0;
    while (now_us() < deadline) begin
      for (int i = 0; i < responses.size(); i++)
        if (responses[i].tag == tag) begin
          r = responses[i];
          responses.delete(i);
          ok = 1;
          return;
        end
      @(posedge bridge_clk);
    end
  endtask

  task automatic reg_read(input int address, output int unsigned data, output int status);
    /*verilator no_inline_task*/
    response_t r;
    bit ok;
    byte unsigned tag = new_tag();
    expected_tags.push_back(tag);
    send('{8'h01, tag, address[7:0], address[15:8]});
    wait_response(tag, 400.0, r, ok);
    if (!ok) begin
      error($sformatf("host: read of %04h got no response", address));
      data = 32'hDEADDEAD;
      status = -1;
    end else begin
      if (r.opcode != 8'h81) error($sformatf("host: read of %04h answered with %02h", address, r.opcode));
      data = r.data;
      status = r.status;
    end
  endtask

  task automatic reg_write(input int address, input int unsigned value, output int status);
    /*verilator no_inline_task*/
    response_t r;
    bit ok;
    byte unsigned tag = new_tag();
    expected_tags.push_back(tag);
    send('{8'h02, tag, address[7:0], address[15:8], value[7:0], value[15:8], value[23:16], value[31:24]});
    wait_response(tag, 400.0, r, ok);
    if (!ok) begin
      error($sformatf("host: write of %04h got no response", address));
      status = -1;
    end else begin
      if (r.opcode != 8'h82) error($sformatf("host: write of %04h answered with %02h", address, r.opcode));
      status = r.status;
    end
  endtask

  // a read whose status must be 0
  task automatic read_reg(input int address, output int unsigned data);
    /*verilator no_inline_task*/
    int status;
    reg_read(address, data, status);
    if (status != 0) error($sformatf("register %04h read status %0d", address, status));
  endtask

  task automatic write_reg(input int address, input int unsigned value);
    /*verilator no_inline_task*/
    int status;
    reg_write(address, value, status);
    if (status != 0) error($sformatf("register %04h write status %0d", address, status));
  endtask

  task automatic dump(input int address, input int count, output int status, output int unsigned words[$]);
    /*verilator no_inline_task*/
    response_t r;
    bit ok;
    longint trailer_count;
    byte unsigned tag = new_tag();
    real limit = 500.0 + count * 0.2;
    dump_words.delete();
    expected_tags.push_back(tag);
    send('{8'h03, tag, address[7:0], address[15:8], address[23:16], count[7:0], count[15:8], count[23:16]});
    trailer_count = trailers;
    wait_response(tag, limit, r, ok);
    words = dump_words;
    dump_words.delete();

    // a trailer, where the image sends one, must name this dump and all its words
    #(2000000);
    if (trailers != trailer_count && ok && r.status == 0 &&
        (trailer_tag != tag || trailer_status != 0 || trailer_words != count))
      error($sformatf("host: dump of %0d words ended with trailer tag %02h status %0d for %0d words", count,
                      trailer_tag, trailer_status, trailer_words));
    if (!ok) begin
      error($sformatf("host: dump of %0d words at %06h got no response in %0.0f us", count, address, limit));
      status = -1;
    end else begin
      status = r.status;
      if (r.opcode != 8'h83) error($sformatf("host: dump answered with %02h", r.opcode));
      if (r.status == 0 && r.count != count) error($sformatf("host: dump returned count %0d for %0d", r.count, count));
      if (r.status != 0 && r.count != 0) error($sformatf("host: dump with status %0d returned count %0d", r.status, r.count));
      if (r.trailer_status == 4) error($sformatf("host: dump padded after %0d of %0d words", r.valid, r.count));
    end
  endtask

  task automatic wait_register(input int address, input int unsigned mask, input int unsigned value,
                               input real limit_us, output real waited_us);
    /*verilator no_inline_task*/
    int unsigned data;
    int status;
    real start = now_us();
    waited_us = -1.0;
    while (now_us() - start < limit_us) begin
      reg_read(address, data, status);
      if (status == 0 && (data & mask) == value) begin
        waited_us = now_us() - start;
        return;
      end
      #(2000000);
    end
    error($sformatf("register %04h did not reach %08h under mask %08h within %0.0f us (last %08h)",
                    address, value, mask, limit_us, data));
  endtask

  // registers
  localparam int ID = 16'h0000, VERSION = 16'h0004, CLOCK_STATUS = 16'h0008, RESET_CONTROL = 16'h000C;
  localparam int RESET_STATUS = 16'h0010, SCRATCH = 16'h0014;
  localparam int LINK_STATUS = 16'h0100, LINK_LOSS = 16'h0104, REALIGN_COUNT = 16'h0108;
  localparam int REALIGN_TIME = 16'h010C, LANE_MISMATCH = 16'h0110, HEADER_ERRORS0 = 16'h0120;
  localparam int LOSS_MARKERS = 16'h0130, PAIR_TAP0 = 16'h0140;
  localparam int SB_STATUS = 16'h0200, SB_TX_FRAMES = 16'h0204, SB_RX_FRAMES = 16'h0208, SB_RX_ERRORS = 16'h020C;
  localparam int LOG_CONTROL = 16'h0300, LOG_BURST = 16'h0304, LOG_STATUS = 16'h0308, LOG_WORDS = 16'h030C;
  localparam int LOG_DROPPED = 16'h0310, LOG_START = 16'h0314, SDRAM_STATUS = 16'h0400;

  // bring-up
  real link_up_us;
  int  diagnose_without_sdram_status = 0;

  task automatic show_pairs();
    /*verilator no_inline_task*/
    int unsigned data;
    int status;
    for (int pair = 0; pair < 20; pair++) begin
      reg_read(16'h0140 + 4 * pair, data, status);
      $display("pair %0d: delay line at tap %0d, PAIR_TAP tap %0d eye %0d phase %0d delay %0d", pair, pair_tap[pair],
               data & 32'h7F, (data >> 8) & 32'h7F, (data >> 16) & 32'hF, (data >> 20) & 32'hFF);
    end
  endtask

  task automatic bring_up();
    /*verilator no_inline_task*/
    int unsigned data;
    real waited;
    #(20000000);
    wait_register(CLOCK_STATUS, 32'h7, 32'h7, 200.0, waited);
    read_reg(ID, data);
    if (data != 32'h4D535442) error($sformatf("ID reads %08h", data));
    // a diagnostic run can wait instead of polling SDRAM_STATUS
    if (diagnose_without_sdram_status) #(250000000);
    else wait_register(SDRAM_STATUS, 32'h1, 32'h1, 600.0, waited);
    wait_register(LINK_STATUS, 32'h3, 32'h3, 1500.0, waited);
    if (waited < 0.0 || $test$plusargs("show_pairs")) show_pairs();
    link_up_us = now_us();
    $display("link aligned and lanes locked at %0.1f us", link_up_us);
  endtask

  // captures
  task automatic arm_logger(input int unsigned control, output longint arm_low, output longint arm_high);
    /*verilator no_inline_task*/
    arm_low = fe_now_cycle() - 96;
    write_reg(LOG_CONTROL, control | 32'h1);
    arm_high = fe_now_cycle() + 16;
  endtask

  task automatic wait_done(input real limit_us, output int unsigned status);
    /*verilator no_inline_task*/
    real start = now_us();
    status = 0;
    while (now_us() - start < limit_us) begin
      read_reg(LOG_STATUS, status);
      if (status & 32'h4) return;
      #(2000000);
    end
    error($sformatf("capture not done within %0.0f us (LOG_STATUS %02h)", limit_us, status));
  endtask

  // dump a finished lane capture and match it against the front end
  task automatic check_lane_capture(input int group, input int start, input longint arm_low, input longint arm_high,
                                    input real duration_us, input bit ended_by_loss, output bit pass);
    /*verilator no_inline_task*/
    longint located;
    int unsigned status, words, dropped;
    int unsigned data[$];
    int dump_status;
    int flip = (inject == "flip_expected") ? 1 : 0;
    pass = 0;
    read_reg(LOG_STATUS, status);
    read_reg(LOG_WORDS, words);
    read_reg(LOG_DROPPED, dropped);
    if (!ended_by_loss && (status & 32'h38)) error($sformatf("lane capture LOG_STATUS %02h", status));
    if (!ended_by_loss && dropped != 0) error($sformatf("lane capture dropped %0d words", dropped));
    if (words % 5 != 0 || words == 0) error($sformatf("lane capture LOG_WORDS %0d is not whole lines", words));
    // a lane word every link cycle, eight to a line of five SDRAM words
    if (words == 0 || words > 5 * (int'(duration_us * 125.0 / 8.0) + 400)) begin
      error($sformatf("lane capture LOG_WORDS %0d is far more than %0.1f us of one lane", words, duration_us));
      return;
    end
    dump(start, words, dump_status, data);
    if (dump_status != 0) begin
      error($sformatf("dump status %0d", dump_status));
      return;
    end
    tb_capture_reset();
    foreach (data[i]) tb_capture_word(data[i]);
    located = -1;
    for (int n = words / 5 * 8; n > words / 5 * 8 - 8 && n > 0 && located < 0; n--)
      located = tb_check_lane(group, arm_low, arm_high, n, flip);
    if (located < 0) error($sformatf("lane %0d capture of %0d SDRAM words is not the front end's words", group, words));
    else begin
      $display("lane %0d capture: %0d SDRAM words bit-exact from front-end cycle %0d (arm window %0d..%0d)",
               group, words, located, arm_low, arm_high);
      pass = 1;
    end
  endtask

  task automatic capture_lane(input int group, input real duration_us, input int start, output bit pass);
    /*verilator no_inline_task*/
    longint arm_low, arm_high;
    int unsigned status;
    write_reg(LOG_START, start);
    arm_logger((group & 3) << 4, arm_low, arm_high);
    #(duration_us * 1.0e6);
    write_reg(LOG_CONTROL, 32'h2);
    wait_done(200.0, status);
    check_lane_capture(group, start, arm_low, arm_high, duration_us, 0, pass);
  endtask

  task automatic capture_burst(input int requested, input int start, output bit pass, output int unsigned dropped);
    /*verilator no_inline_task*/
    longint arm_low, arm_high, located;
    int unsigned status, words;
    int unsigned data[$];
    int dump_status;
    int flip = (inject == "flip_expected") ? 1 : 0;
    pass = 0;
    dropped = 0;
    write_reg(LOG_START, start);
    write_reg(LOG_BURST, requested);
    arm_logger(32'h4, arm_low, arm_high);
    wait_done(200.0, status);
    read_reg(LOG_WORDS, words);
    read_reg(LOG_DROPPED, dropped);
    if (status & 32'h30) error($sformatf("burst LOG_STATUS %02h", status));
    if (((status >> 3) & 1) != (dropped != 0)) error($sformatf("burst overflow bit %0d with %0d dropped", (status >> 3) & 1, dropped));
    if (dropped > requested || words > 5 * (requested / 2 + 1)) begin
      error($sformatf("burst of %0d: LOG_WORDS %0d and LOG_DROPPED %0d are out of range", requested, words, dropped));
      return;
    end
    dump(start, words, dump_status, data);
    if (dump_status != 0) begin
      error($sformatf("dump status %0d", dump_status));
      return;
    end
    tb_capture_reset();
    foreach (data[i]) tb_capture_word(data[i]);
    located = tb_check_burst(arm_low, arm_high, requested, dropped, flip);
    if (located < 0) error($sformatf("burst of %0d: %0d SDRAM words, %0d dropped, not the front end's words", requested, words, dropped));
    else begin
      $display("burst of %0d words: %0d stored, %0d dropped, %0d SDRAM words bit-exact from cycle %0d",
               requested, requested - dropped, dropped, words, located);
      pass = 1;
    end
  endtask

  // tests; the link tests and memory monitors probe the RTL's hierarchy,
  // which a netlist does not have
`ifdef GATE_LEVEL
`undef TB_LINK_TESTS
`undef TB_MEMORY_PROBES
`undef TB_AUDIT_PROBES
`endif
  `include "tb_tests.svh"
  `include "tb_transport.svh"
  `include "tb_memory.svh"
  `include "tb_capture.svh"
`ifdef TB_LINK_TESTS
  `include "tb_tests_link.svh"
`endif
`ifdef TB_CONTROL_TESTS
  `include "tb_control.svh"
  `include "tb_audit.svh"
  `include "tb_sideband.svh"
`endif

  // run
  initial begin
    int phases = 0;
    int sr_interval = 0;
    int skew_symbols[4] = '{0, 0, 0, 0};
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("fe_ppm=%f", fe_ppm));
    void'($value$plusargs("fe_ppm_per_ms=%f", fe_ppm_per_ms));
    void'($value$plusargs("symbol_ppm=%f", symbol_ppm));
    void'($value$plusargs("downspread=%f", downspread));
    void'($value$plusargs("jitter_ps=%f", jitter_ps));
    void'($value$plusargs("long=%d", long_run));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("stop_on_error=%d", stop_on_error));
    void'($value$plusargs("usb_clock_delay=%d", usb_clock_delay));
    void'($value$plusargs("usb_output_delay=%d", usb_output_delay));
    void'($value$plusargs("usb_input_delay=%d", usb_input_delay));
    void'($value$plusargs("sdram_clock_delay=%d", sdram_clock_delay));
    void'($value$plusargs("sdram_output_delay=%d", sdram_output_delay));
    void'($value$plusargs("sdram_input_delay=%d", sdram_input_delay));
    void'($value$plusargs("sr_interval=%d", sr_interval));
    void'($value$plusargs("diagnose_without_sdram_status=%d", diagnose_without_sdram_status));
    void'($value$plusargs("phases=%d", phases));

    tb_fe_create(seed, symbol_ppm, downspread, phases, skew_symbols[0], skew_symbols[1], skew_symbols[2],
                 skew_symbols[3], jitter_ps, sr_interval, transport_test(test_name));
    // the front end's own check of the status interval: 19.993 us of its
    // clock, and one sample for each of the two edges that it times
    tb_sb_configure(sb_half_ps, (19.993e6 + sb_half_ps / 2.0) / (1.0 + fe_ppm * 1.0e-6));
    configure_test();
    fe_started = 1;

    $display("test %s seed %0d", test_name, seed);
    run_test();
    finish_test();
  end

  // watchdog
  initial begin
    #1;
    #(timeout_us * 1000000);
    error($sformatf("time-out after %0d us", timeout_us));
    finish_test();
  end

  real wall_start;
  initial wall_start = $realtime;
  initial tb_coverage_per_instance();

  task automatic finish_test();
    /*verilator no_inline_task*/
    int total;
`ifdef TB_MEMORY_PROBES
    memory_report();
`endif
    u_sdram_low.final_checks();
    u_sdram_high.final_checks();
    total = errors + u_sdram_low.errors + u_sdram_high.errors + u_bridge.errors + tb_model_failed();
    $display("checks: testbench %0d, sdram %0d/%0d, usb bridge %0d, model %0d",
             errors, u_sdram_low.errors, u_sdram_high.errors, u_bridge.errors, tb_model_failed());
    $display("simulated %0.1f us", now_us());
    if (total == 0) $display("PASS %s", test_name);
    else $display("FAIL %s", test_name);
    $finish;
  endtask

endmodule
