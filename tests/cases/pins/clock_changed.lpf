# reference oscillator, bank 0
LOCATE COMP "osc_25m" SITE "A2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25m" 25 MHZ;

# forwarded link clock, bank 6
LOCATE COMP "fe_clk_p" SITE "H2";
IOBUF PORT "fe_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "fe_clk_p" 250 MHZ;

# lane group 0, bank 6
LOCATE COMP "fe_data_p[0]" SITE "H3";
IOBUF PORT "fe_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[1]" SITE "K2";
IOBUF PORT "fe_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[2]" SITE "K3";
IOBUF PORT "fe_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[3]" SITE "L2";
IOBUF PORT "fe_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[4]" SITE "K1";
IOBUF PORT "fe_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;

# lane group 1, bank 6
LOCATE COMP "fe_data_p[5]" SITE "P4";
IOBUF PORT "fe_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[6]" SITE "P6";
IOBUF PORT "fe_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[7]" SITE "R4";
IOBUF PORT "fe_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[8]" SITE "R6";
IOBUF PORT "fe_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[9]" SITE "V4";
IOBUF PORT "fe_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;

# lane group 2, bank 6
LOCATE COMP "fe_data_p[10]" SITE "U6";
IOBUF PORT "fe_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[11]" SITE "W4";
IOBUF PORT "fe_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[12]" SITE "W5";
IOBUF PORT "fe_data_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[13]" SITE "T3";
IOBUF PORT "fe_data_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[14]" SITE "R3";
IOBUF PORT "fe_data_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;

# lane group 3, bank 6
LOCATE COMP "fe_data_p[15]" SITE "P2";
IOBUF PORT "fe_data_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[16]" SITE "T2";
IOBUF PORT "fe_data_p[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[17]" SITE "V1";
IOBUF PORT "fe_data_p[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[18]" SITE "U1";
IOBUF PORT "fe_data_p[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_data_p[19]" SITE "V3";
IOBUF PORT "fe_data_p[19]" IO_TYPE=LVDS DIFFRESISTOR=100;

# sideband pairs, bank 7
LOCATE COMP "sb_in_p" SITE "H4";
IOBUF PORT "sb_in_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sb_out_p" SITE "J6";
IOBUF PORT "sb_out_p" IO_TYPE=LVDS;

# sdram part 0, bank 0
LOCATE COMP "sdram_dq[0]" SITE "B4";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "A4";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "D5";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "C5";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "E6";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "D6";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "C6";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "B6";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "A5";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk[0]" SITE "A6";
IOBUF PORT "sdram_clk[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "A8";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "A9";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "B8";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "C8";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "E8";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "D8";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "D9";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "C9";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "E10";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram address and command, banks 0 and 1
LOCATE COMP "sdram_a[0]" SITE "D10";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "C10";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "B10";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "A10";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "A11";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "C11";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "B11";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "E11";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "D11";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "A12";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "A13";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "E13";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "E14";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "D13";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "D14";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "C13";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "C14";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "B13";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "B14";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "A14";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram part 1, bank 1
LOCATE COMP "sdram_dq[16]" SITE "A15";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "D16";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "E16";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "B16";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "C16";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "A16";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "A17";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "B17";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "C17";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk[1]" SITE "D17";
IOBUF PORT "sdram_clk[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "E17";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "C18";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "D18";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "E19";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "D19";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "C19";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "B19";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "A18";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "A19";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# usb fifo bridge, bank 4
LOCATE COMP "usb_clk" SITE "AB26";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clk" 66 MHZ;
LOCATE COMP "usb_data[0]" SITE "AA22";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[1]" SITE "AA23";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[2]" SITE "AB24";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[3]" SITE "AA24";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[4]" SITE "AB25";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[5]" SITE "AA25";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[6]" SITE "AE25";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[7]" SITE "AD25";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_rxf_n" SITE "AF25";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_txe_n" SITE "AE26";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "AD26";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_wr_n" SITE "AC26";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_oe_n" SITE "AA26";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# status leds, bank 8
LOCATE COMP "led[0]" SITE "AA1";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "AB1";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
