`timescale 1ps/1ps

// gate-level model of the block RAM. Port widths 1, 2, 4, 9 and 18 address
// one array of 1,024 18-bit words: a narrow word sits inside an 18-bit word
// by the address bits below bit 4, the 9-bit halves at bits 0 and 9 and the
// 1, 2 and 4-bit words packed into the eight data bits of each half. This is
// the arrangement in which synth_ecp5 writes INITVAL and connects mixed-width
// ports; the 36-bit mode writes on port A and reads on port B.
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output reg DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output reg DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  localparam WIDE = DATA_WIDTH_A == 36;

  function automatic bit width_ok(input integer width);
    width_ok = width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
  endfunction

  initial begin
    if (!((width_ok(DATA_WIDTH_A) || WIDE) && (width_ok(DATA_WIDTH_B) || (WIDE && DATA_WIDTH_B == 36)))
        || !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG")
        || CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
      $display("DP16KD model: unsupported configuration %0d/%0d %s/%s", DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B);
      $finish;
    end
  end

  function automatic [319:0] initval(input integer k);
    case (k)
      0: initval = INITVAL_00;
      1: initval = INITVAL_01;
      2: initval = INITVAL_02;
      3: initval = INITVAL_03;
      4: initval = INITVAL_04;
      5: initval = INITVAL_05;
      6: initval = INITVAL_06;
      7: initval = INITVAL_07;
      8: initval = INITVAL_08;
      9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = 320'h0;
    endcase
  endfunction

  reg [17:0] mem [0:1023];
  integer k, i;
  initial
    for (k = 0; k < 64; k = k + 1)
      for (i = 0; i < 16; i = i + 1) mem[16 * k + i] = initval(k) >> (20 * i);

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire clka = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clkb = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire sela = {CSA2, CSA1, CSA0} == 3'b000;
  wire rsta_async = RESETMODE == "ASYNC" && RSTA;
  wire rstb_async = RESETMODE == "ASYNC" && RSTB;
  wire selb = {CSB2, CSB1, CSB0} == 3'b000;

  // first bit of a narrow word inside its 18-bit word
  function automatic integer first(input integer width, input [13:0] address);
    case (width)
      9: first = address[3] * 9;
      4: first = address[3] * 9 + address[2] * 4;
      2: first = address[3] * 9 + address[2:1] * 2;
      1: first = address[3] * 9 + address[2:0];
      default: first = 0;
    endcase
  endfunction

  function automatic [17:0] lane(input integer width, input [13:0] address);
    lane = (width == 18) ? 18'h3ffff : ((18'd1 << width) - 18'd1) << first(width, address);
  endfunction

  function automatic [17:0] spread(input integer width, input [13:0] address, input [17:0] data);
    spread = data << first(width, address);
  endfunction

  function automatic [17:0] pick(input integer width, input [13:0] address, input [17:0] word);
    pick = (word & lane(width, address)) >> first(width, address);
  endfunction

  // the 18-bit port writes the halves that address bits 1 and 0 enable
  function automatic [17:0] written(input integer width, input [13:0] address);
    written = (width == 18) ? {{9{address[1]}}, {9{address[0]}}} : lane(width, address);
  endfunction

  reg [17:0] doa, dob, doa_q, dob_q;
  always @* {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? doa_q : doa;
  always @* {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? dob_q : dob;
  initial begin doa = 0; dob = 0; doa_q = 0; dob_q = 0; end

  generate
    if (!WIDE) begin : g_dual
      wire [9:0] worda = ada[13:4];
      wire [9:0] wordb = adb[13:4];
      wire [17:0] maska = written(DATA_WIDTH_A, ada);
      wire [17:0] maskb = written(DATA_WIDTH_B, adb);
      wire [17:0] newa = (mem[worda] & ~maska) | (spread(DATA_WIDTH_A, ada, dia) & maska);
      wire [17:0] newb = (mem[wordb] & ~maskb) | (spread(DATA_WIDTH_B, adb, dib) & maskb);

      always @(posedge clka or posedge rsta_async) begin
        if (RSTA) doa <= 18'd0;
        else if (CEA && sela) begin
          if (WEA) begin
            mem[worda] <= newa;
            if (WRITEMODE_A == "READBEFOREWRITE") doa <= pick(DATA_WIDTH_A, ada, mem[worda]);
            else if (WRITEMODE_A == "WRITETHROUGH") doa <= pick(DATA_WIDTH_A, ada, newa);
          end else doa <= pick(DATA_WIDTH_A, ada, mem[worda]);
        end
      end

      always @(posedge clkb or posedge rstb_async) begin
        if (RSTB) dob <= 18'd0;
        else if (CEB && selb) begin
          if (WEB) begin
            mem[wordb] <= newb;
            if (WRITEMODE_B == "READBEFOREWRITE") dob <= pick(DATA_WIDTH_B, adb, mem[wordb]);
            else if (WRITEMODE_B == "WRITETHROUGH") dob <= pick(DATA_WIDTH_B, adb, newb);
          end else dob <= pick(DATA_WIDTH_B, adb, mem[wordb]);
        end
      end
    end else begin : g_wide
      // port a writes 36 bits as two 18-bit words with four byte enables
      wire [9:0] even = {ada[13:5], 1'b0};
      wire [9:0] odd = {ada[13:5], 1'b1};
      always @(posedge clka) begin
        if (CEA && WEA && sela) begin
          mem[even] <= (mem[even] & ~written(18, ada)) | (dia & written(18, ada));
          mem[odd] <= (mem[odd] & ~written(18, {10'd0, ada[3:2]})) | (dib & written(18, {10'd0, ada[3:2]}));
        end
      end

      if (DATA_WIDTH_B == 36) begin : g_wide_read
        always @(posedge clkb or posedge rstb_async) begin
          if (RSTB) begin
            doa <= 18'd0;
            dob <= 18'd0;
          end else if (CEB && selb) begin
            doa <= mem[{adb[13:5], 1'b0}];
            dob <= mem[{adb[13:5], 1'b1}];
          end
        end
      end else begin : g_narrow_read
        always @(posedge clkb or posedge rstb_async) begin
          if (RSTB) dob <= 18'd0;
          else if (CEB && selb) dob <= pick(DATA_WIDTH_B, adb, mem[adb[13:4]]);
        end
      end
    end
  endgenerate

  // output registers
  always @(posedge clka) if (OCEA) doa_q <= doa;
  always @(posedge clkb) if (OCEB) begin
    if (WIDE && DATA_WIDTH_B == 36) doa_q <= doa;
    dob_q <= dob;
  end
endmodule
