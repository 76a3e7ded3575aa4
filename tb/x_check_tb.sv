`timescale 1ps/1ps

module x_check_tb;

  reg         osc_25m = 1'b0;
  reg         fe_start = 1'b0, act_request = 1'b0, frames_enable = 1'b1, data_enable = 1'b1;
  wire        fe_clk_p, sb_in_p, sb_out_p;
  wire [19:0] fe_data_p;
  wire [1:0]  sdram_clk, sdram_ba, led;
  wire        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire [7:0]  usb_data;
  wire        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;

  always #20000 osc_25m = ~osc_25m;

  moreen_top dut (
    .osc_25m(osc_25m), .fe_clk_p(fe_clk_p), .fe_data_p(fe_data_p), .sb_in_p(sb_in_p), .sb_out_p(sb_out_p),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq), .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .led(led)
  );

  // the front end reads each pair's delay tap, as the top-level testbench
  // does; the names are those of the flattened elaboration in tb/x_check.mk
  wire [139:0] taps = {
    dut.\u_link_rx.u_io.g_pair[19].u_delay .tap, dut.\u_link_rx.u_io.g_pair[18].u_delay .tap,
    dut.\u_link_rx.u_io.g_pair[17].u_delay .tap, dut.\u_link_rx.u_io.g_pair[16].u_delay .tap,
    dut.\u_link_rx.u_io.g_pair[15].u_delay .tap, dut.\u_link_rx.u_io.g_pair[14].u_delay .tap,
    dut.\u_link_rx.u_io.g_pair[13].u_delay .tap, dut.\u_link_rx.u_io.g_pair[12].u_delay .tap,
    dut.\u_link_rx.u_io.g_pair[11].u_delay .tap, dut.\u_link_rx.u_io.g_pair[10].u_delay .tap,
    dut.\u_link_rx.u_io.g_pair[9].u_delay .tap, dut.\u_link_rx.u_io.g_pair[8].u_delay .tap,
    dut.\u_link_rx.u_io.g_pair[7].u_delay .tap, dut.\u_link_rx.u_io.g_pair[6].u_delay .tap,
    dut.\u_link_rx.u_io.g_pair[5].u_delay .tap, dut.\u_link_rx.u_io.g_pair[4].u_delay .tap,
    dut.\u_link_rx.u_io.g_pair[3].u_delay .tap, dut.\u_link_rx.u_io.g_pair[2].u_delay .tap,
    dut.\u_link_rx.u_io.g_pair[1].u_delay .tap, dut.\u_link_rx.u_io.g_pair[0].u_delay .tap};

  x_check_front_end u_front_end (
    .fe_clk_p(fe_clk_p), .fe_data_p(fe_data_p), .taps(taps), .sb_out_p(sb_out_p), .sb_in_p(sb_in_p),
    .start(fe_start), .act_request(act_request), .frames_enable(frames_enable), .data_enable(data_enable)
  );

  x_check_sdram u_sdram (
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  x_check_usb u_usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n)
  );

  // control outputs must be 0 or 1; bus bits may also be released, but an
  // unknown level there is a driven X or a conflict
  wire [40:0] control = {sb_out_p, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                         sdram_ba, sdram_a, sdram_dqm, usb_rd_n, usb_wr_n, usb_oe_n, led, 7'd0};
  integer failures = 0;
  integer checks = 0;
  integer errors = 0;
  reg     checking = 1'b0;
  integer i, bit_index;
  reg [8*16-1:0] inject;

  task check_now;
    begin
      checks = checks + 1;
      if (^control === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("%0t ps X or Z on a control output: sb_out %b sdram_clk %b cke %b cs %b ras %b cas %b we %b ba %b a %b dqm %b rd %b wr %b oe %b led %b",
                   $time, sb_out_p, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                   sdram_a, sdram_dqm, usb_rd_n, usb_wr_n, usb_oe_n, led);
      end
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
        if (sdram_dq[bit_index] === 1'bx) begin
          failures = failures + 1;
          if (failures <= 10) $display("%0t ps sdram_dq[%0d] is X", $time, bit_index);
        end
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        if (usb_data[bit_index] === 1'bx) begin
          failures = failures + 1;
          if (failures <= 10) $display("%0t ps usb_data[%0d] is X", $time, bit_index);
        end
    end
  endtask

  // every change after reset, and a sample each microsecond
  always @(control or sdram_dq or usb_data) if (checking) check_now;
  always #1000000 if (checking) check_now;

  task error(input [8*120-1:0] message);
    begin
      errors = errors + 1;
      $display("%0t ps ERROR %0s", $time, message);
    end
  endtask

  // host accesses through the usb bridge, one at a time
  reg  [7:0] tag = 8'h10;

  task host_access(input write, input [15:0] address, input [31:0] value, output [31:0] data, output integer status);
    reg [7:0] opcode, answer_tag, answer, b0, b1, b2, b3;
    integer need, waited;
    begin
      tag = tag + 1;
      u_usb.put(write ? 8'h02 : 8'h01);
      u_usb.put(tag);
      u_usb.put(address[7:0]);
      u_usb.put(address[15:8]);
      if (write) begin
        u_usb.put(value[7:0]);
        u_usb.put(value[15:8]);
        u_usb.put(value[23:16]);
        u_usb.put(value[31:24]);
      end
      need = write ? 3 : 7;
      waited = 0;
      while (u_usb.from_tail - u_usb.from_head < need && waited < 2000) begin
        #100000;
        waited = waited + 1;
      end
      data = 32'hDEADDEAD;
      status = -1;
      if (u_usb.from_tail - u_usb.from_head < need) begin
        $display("%0t ps ERROR host: no response to the access of %04h", $time, address);
        errors = errors + 1;
      end else begin
        u_usb.take(opcode);
        u_usb.take(answer_tag);
        u_usb.take(answer);
        if (!write) begin
          u_usb.take(b0);
          u_usb.take(b1);
          u_usb.take(b2);
          u_usb.take(b3);
          data = {b3, b2, b1, b0};
        end
        status = answer;
        if (opcode != (write ? 8'h82 : 8'h81) || answer_tag != tag) begin
          $display("%0t ps ERROR host: access of %04h answered %02h tag %02h", $time, address, opcode, answer_tag);
          errors = errors + 1;
        end
      end
    end
  endtask

  task write_reg(input [15:0] address, input [31:0] value);
    reg [31:0] data;
    integer status;
    begin
      host_access(1'b1, address, value, data, status);
      if (status != 0) begin
        $display("%0t ps ERROR host: write of %04h status %0d", $time, address, status);
        errors = errors + 1;
      end
    end
  endtask

  task read_reg(input [15:0] address, output [31:0] data);
    integer status;
    begin
      host_access(1'b0, address, 32'd0, data, status);
      if (status != 0) begin
        $display("%0t ps ERROR host: read of %04h status %0d", $time, address, status);
        errors = errors + 1;
      end
    end
  endtask

  // registers
  localparam [15:0] ID = 16'h0000, LINK_STATUS = 16'h0100, REALIGN_TIME = 16'h010C, SB_RX_FRAMES = 16'h0208,
                    SB_RX_ERRORS = 16'h020C, ACT_SWITCHES = 16'h050C, ALLOC_WRITES = 16'h0514,
                    ALLOC_ERRORS = 16'h0518, DPCD_ADDRESS = 16'h063C, DPCD_DATA = 16'h0640,
                    STAT_CONTROL = 16'h0800, UNIT_PAGE = 16'h1000;
  localparam [15:0] STREAM_CONFIG = 16'h00, STREAM_SIZE = 16'h04, STREAM_STATUS = 16'h18, FRAMES = 16'h1C;

  // waits in steps of 5 us until (register & mask) == value; a domain still
  // in reset answers with status 1 meanwhile
  task wait_register(input [15:0] address, input [31:0] mask, input [31:0] value, input integer limit_us,
                     output reg reached);
    reg [31:0] data;
    integer start_us, status;
    begin
      reached = 1'b0;
      start_us = $time / 1000000;
      data = 32'd0;
      while (!reached && $time / 1000000 - start_us < limit_us) begin
        host_access(1'b0, address, 32'd0, data, status);
        if (status == 0 && (data & mask) == value) reached = 1'b1;
        else #5000000;
      end
      if (!reached) begin
        $display("%0t ps ERROR register %04h read %08h, not %08h under mask %08h, within %0d us", $time, address,
                 data, value, mask, limit_us);
        errors = errors + 1;
      end
    end
  endtask

  task dpcd_read(input [19:0] address, output [7:0] value);
    reg [31:0] data;
    begin
      write_reg(DPCD_ADDRESS, {12'd0, address});
      read_reg(DPCD_DATA, data);
      value = data[7:0];
    end
  endtask

  // progress
  initial forever begin
    #50000000;
    $display("%0t ps: %0d training and %0d data blocks sent, front end %0s, %0d good and %0d bad sideband frames, %0d unknown outputs",
             $time, u_front_end.training_blocks, u_front_end.data_blocks, u_front_end.aligned ? "aligned" : "unaligned",
             u_front_end.status_frames, u_front_end.bad_frames, failures);
  end

  // run
  reg  [31:0] data;
  reg  [7:0]  dpcd;
  reg         reached, locked;
  integer     unit, frames_us, lock_limit_us, lock_us, switch_us;
  integer     frames [0:15], sent [0:15];
  integer     counter [0:127];
  integer     short_units, error_units;

  initial begin
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (!$value$plusargs("frames_us=%d", frames_us)) frames_us = 12;
    if (!$value$plusargs("lock_limit_us=%d", lock_limit_us)) lock_limit_us = 1000;
    if (inject == "no_frames") frames_enable = 1'b0;
    if (inject == "no_data") data_enable = 1'b0;
    fe_start = 1'b1;

    // resets are released once the plls lock, a few microseconds in
    #30000000;
    checking = 1'b1;
    wait_register(ID, 32'hFFFFFFFF, 32'h4D535442, 100, reached);

    // stream units through the register bus: bytes format, checks on, the
    // sizes of the front end's streams
    for (unit = 0; unit < 16; unit = unit + 1) begin
      write_reg(UNIT_PAGE + 16'h40 * unit + STREAM_SIZE,
                (u_front_end.stream_height(unit) << 16) | u_front_end.stream_width(unit));
      write_reg(UNIT_PAGE + 16'h40 * unit + STREAM_CONFIG, 32'h9);
    end

    // sixteen payloads of three slots from slot 1, written through the
    // register bus into DPCD_DATA, which applies them as an AUX write would;
    // ID n + 1 takes unit n
    for (unit = 0; unit < 16; unit = unit + 1) begin
      write_reg(DPCD_ADDRESS, 32'h001C0);
      write_reg(DPCD_DATA, unit + 1);
      write_reg(DPCD_DATA, 1 + 3 * unit);
      write_reg(DPCD_DATA, 3);
    end
    dpcd_read(20'h002C0, dpcd);
    if (!dpcd[0]) error("PAYLOAD_TABLE_UPDATE_STATUS shows no table update after the allocations");
    $display("%0t ps: %0d stream units configured and allocated", $time, 16);

    // training, alignment and lane lock
    wait_register(LINK_STATUS, 32'h3, 32'h3, lock_limit_us - $time / 1000000, locked);
    lock_us = $time / 1000000;
    if (locked) $display("%0t ps: pairs aligned and lanes locked, first data block %0d", $time,
                         u_front_end.first_data_block);

    // ACT sequence, then frames on every stream
    if (locked) begin
      act_request = 1'b1;
      reached = 1'b0;
      while (!reached && $time / 1000000 - lock_us < 100) begin
        dpcd_read(20'h002C0, dpcd);
        if (dpcd[1]) reached = 1'b1;
        else #2000000;
      end
      if (!reached) error("ACT handled not set within 100 us of the ACT request");
      switch_us = $time / 1000000;
      $display("%0t ps: ACT handled, switch at source MTP %0d", $time, u_front_end.switch_mtp);

      if (inject == "x_output") begin
        #2000000;
        force dut.sb_out_p = 1'bx;
        #1000000;
        release dut.sb_out_p;
      end
      #(frames_us * 1000000);

      // counters through the snapshot
      write_reg(STAT_CONTROL, 32'h1);
      for (unit = 0; unit < 16; unit = unit + 1) sent[unit] = u_front_end.frames_sent[unit];
      #1000000;
      short_units = 0;
      error_units = 0;
      for (unit = 0; unit < 16; unit = unit + 1) begin
        read_reg(UNIT_PAGE + 16'h40 * unit + FRAMES, data);
        frames[unit] = data;
        for (i = 0; i < 8; i = i + 1) begin
          read_reg(UNIT_PAGE + 16'h40 * unit + FRAMES + 4 * (i + 1), data);
          counter[8 * unit + i] = data;
        end
        $display("unit %2d: FRAMES %0d, %0d sent, CRC %0d VOIDED %0d LINE_LENGTH %0d LINE_COUNT %0d FRAMING %0d FRAME_TIME %0d LINE_TIME %0d SLOTS %0d",
                 unit, frames[unit], sent[unit], counter[8 * unit + 0], counter[8 * unit + 1],
                 counter[8 * unit + 2], counter[8 * unit + 3], counter[8 * unit + 4], counter[8 * unit + 5], counter[8 * unit + 6],
                 counter[8 * unit + 7]);
        if (!(frames[unit] >= 1 && frames[unit] <= sent[unit])) short_units = short_units + 1;
        for (i = 0; i < 7; i = i + 1) if (counter[8 * unit + i] !== 0) error_units = error_units + 1;
      end
      if (short_units != 0) error("a stream unit checked no frame, or more frames than were sent");
      if (error_units != 0) error("a stream unit counted an error");
      read_reg(ACT_SWITCHES, data);
      if (data !== 32'd1) error("ACT_SWITCHES is not 1");
      read_reg(ALLOC_WRITES, data);
      if (data !== 32'd16) error("ALLOC_WRITES is not 16");
      read_reg(ALLOC_ERRORS, data);
      if (data !== 32'd0) error("ALLOC_ERRORS is not 0");
      read_reg(REALIGN_TIME, data);
      $display("REALIGN_TIME %0d core cycles", data);
      read_reg(SB_RX_FRAMES, data);
      $display("SB_RX_FRAMES %0d, %0d front-end status frames sent", data, u_front_end.input_frames);
      if (!(data >= 1)) error("the image accepted no front-end status frame");
      read_reg(SB_RX_ERRORS, data);
      if (data !== 32'd0) error("SB_RX_ERRORS is not 0");
      read_reg(LINK_STATUS, data);
      if ((data & 32'h3) !== 32'h3) error("lanes not locked at the end");
    end else error("the lanes never locked");

    $display("x_check: %0d checks from 30 us to %0d us, %0d with an unknown output", checks, $time / 1000000,
             failures);
    if (locked) $display("x_check: lanes locked at %0d us, switch at %0d us, %0d us of frames", lock_us, switch_us,
                         frames_us);
    if (failures == 0 && errors == 0 && locked) $display("PASS x_check");
    else $display("FAIL x_check");
    $finish;
  end

endmodule
