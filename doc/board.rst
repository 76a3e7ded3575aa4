===============================
MST branch emulator: board plan
===============================

The image runs on the LFE5U-85F-8BG554. The front-end connector is on the left
edge, so the forwarded link clock and the 20 data pairs sit in bank 6 and the
sideband pairs in bank 7, both at 2.5 V. The SDRAM uses the top banks 0 and 1,
the USB FIFO bridge the bottom bank 4 and the status LEDs bank 8, all at
3.3 V. Balls, banks and pairs are taken from the Project Trellis device
database for the LFE5U-85F in the CABGA554 package. The constraints file
``constraints/moreen.lpf`` carries the same assignments, and
``scripts/check_pins.py`` checks it against this plan and the database.

Banks
=====

====  ======  ======  ================================================  ========
Bank  Side    VCCIO   Contents                                          Used
====  ======  ======  ================================================  ========
0     top     3.3 V   oscillator, SDRAM part 0, address and command     31 of 32
1     top     3.3 V   address and command, SDRAM part 1                 28 of 40
2     right   unused  no pins                                           0 of 32
3     right   unused  no pins                                           0 of 48
4     bottom  3.3 V   USB FIFO bridge                                   14 of 14
6     left    2.5 V   forwarded clock, data pairs 0 to 19               42 of 48
7     left    2.5 V   sideband input and output pairs                   4 of 32
8     bottom  3.3 V   configuration flash, status LEDs                  2 of 13
====  ======  ======  ================================================  ========

Bank 6 has 24 pairs, 12 on A/B pins and 12 on C/D pins, and every one of them
takes an LVDS input with DELAYF and IDDRX2F (see Checks of the pin plan). The
forwarded clock and all 20 data pairs therefore share the bank's edge clock,
and no lane group is split to bank 7. Bank 4 has exactly 14 pins in this package, which the USB bus uses
completely, and none of them is a clock input.

Pins
====

Every port bit of ``moreen_top`` is listed below. A differential port is
constrained on its true pin, and its complement (Comp.) is the other pin of
the same PIO pair. Inputs ``usb_rxf_n`` and ``usb_txe_n`` are pulled up, so a
bridge that is not powered reads as empty and full.

The pin list for the board's schematic, ``doc/pinlist.csv``, is generated from
the constraints file, the port list and the device database by
``scripts/pin_list.py`` (``make pinlist``). It adds each ball's PIO site and
dedicated function and its pull setting, and CI fails when it differs from the
constraints.

=============  ====  =====  ====  ========  =====  ============  =====  ====
Port           Ball  Comp.  Bank  Standard  Dir.   Termination   Drive  Slew
=============  ====  =====  ====  ========  =====  ============  =====  ====
osc_25m        A2    -      0     LVCMOS33  in     none          -      -
fe_clk_p       H2    H1     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[0]   H3    J3     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[1]   K2    J1     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[2]   K3    L3     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[3]   L2    M1     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[4]   K1    L1     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[5]   P4    P5     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[6]   P6    N4     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[7]   R4    T5     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[8]   R6    T4     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[9]   V4    U5     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[10]  U6    U4     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[11]  W4    V6     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[12]  W5    W6     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[13]  T3    U3     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[14]  R3    P3     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[15]  P2    P1     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[16]  T2    R1     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[17]  V1    U2     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[18]  U1    T1     6     LVDS      in     on-die 100 Ω  -      -
fe_data_p[19]  V3    W1     6     LVDS      in     on-die 100 Ω  -      -
sb_in_p        H4    L5     7     LVDS      in     on-die 100 Ω  -      -
sb_out_p       J6    K6     7     LVDS      out    at receiver   -      -
sdram_clk[0]   A6    -      0     LVCMOS33  out    none          8 mA   fast
sdram_clk[1]   D17   -      1     LVCMOS33  out    none          8 mA   fast
sdram_cke      A14   -      1     LVCMOS33  out    none          8 mA   fast
sdram_cs_n     C13   -      1     LVCMOS33  out    none          8 mA   fast
sdram_ras_n    C14   -      1     LVCMOS33  out    none          8 mA   fast
sdram_cas_n    B13   -      1     LVCMOS33  out    none          8 mA   fast
sdram_we_n     B14   -      1     LVCMOS33  out    none          8 mA   fast
sdram_ba[0]    D13   -      1     LVCMOS33  out    none          8 mA   fast
sdram_ba[1]    D14   -      1     LVCMOS33  out    none          8 mA   fast
sdram_a[0]     D10   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[1]     C10   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[2]     B10   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[3]     A10   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[4]     A11   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[5]     C11   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[6]     B11   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[7]     E11   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[8]     D11   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[9]     A12   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[10]    A13   -      0     LVCMOS33  out    none          8 mA   fast
sdram_a[11]    E13   -      1     LVCMOS33  out    none          8 mA   fast
sdram_a[12]    E14   -      1     LVCMOS33  out    none          8 mA   fast
sdram_dqm[0]   A5    -      0     LVCMOS33  out    none          8 mA   fast
sdram_dqm[1]   A8    -      0     LVCMOS33  out    none          8 mA   fast
sdram_dqm[2]   C17   -      1     LVCMOS33  out    none          8 mA   fast
sdram_dqm[3]   E17   -      1     LVCMOS33  out    none          8 mA   fast
sdram_dq[0]    B4    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[1]    A4    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[2]    D5    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[3]    C5    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[4]    E6    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[5]    D6    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[6]    C6    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[7]    B6    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[8]    A9    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[9]    B8    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[10]   C8    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[11]   E8    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[12]   D8    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[13]   D9    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[14]   C9    -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[15]   E10   -      0     LVCMOS33  inout  none          8 mA   fast
sdram_dq[16]   A15   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[17]   D16   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[18]   E16   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[19]   B16   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[20]   C16   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[21]   A16   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[22]   A17   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[23]   B17   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[24]   C18   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[25]   D18   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[26]   E19   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[27]   D19   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[28]   C19   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[29]   B19   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[30]   A18   -      1     LVCMOS33  inout  none          8 mA   fast
sdram_dq[31]   A19   -      1     LVCMOS33  inout  none          8 mA   fast
usb_clk        AB26  -      4     LVCMOS33  in     none          -      -
usb_data[0]    AA22  -      4     LVCMOS33  inout  none          8 mA   fast
usb_data[1]    AA23  -      4     LVCMOS33  inout  none          8 mA   fast
usb_data[2]    AB24  -      4     LVCMOS33  inout  none          8 mA   fast
usb_data[3]    AA24  -      4     LVCMOS33  inout  none          8 mA   fast
usb_data[4]    AB25  -      4     LVCMOS33  inout  none          8 mA   fast
usb_data[5]    AA25  -      4     LVCMOS33  inout  none          8 mA   fast
usb_data[6]    AE25  -      4     LVCMOS33  inout  none          8 mA   fast
usb_data[7]    AD25  -      4     LVCMOS33  inout  none          8 mA   fast
usb_rxf_n      AF25  -      4     LVCMOS33  in     none          -      -
usb_txe_n      AE26  -      4     LVCMOS33  in     none          -      -
usb_rd_n       AD26  -      4     LVCMOS33  out    none          8 mA   fast
usb_wr_n       AC26  -      4     LVCMOS33  out    none          8 mA   fast
usb_oe_n       AA26  -      4     LVCMOS33  out    none          8 mA   fast
led[0]         AA1   -      8     LVCMOS33  out    none          4 mA   slow
led[1]         AB1   -      8     LVCMOS33  out    none          4 mA   slow
=============  ====  =====  ====  ========  =====  ============  =====  ====

Pair ``i`` belongs to lane group ``i / 5``, as defined in the interface
manual, section Front-end link. Each lane group keeps its five pairs on
adjacent rows of bank 6. The forwarded clock takes the PCLKT6_0 pair at row 47
beside lane group 0.

==========  =====  ============  ======================
Lane group  Pairs  Bank 6 rows   True balls
==========  =====  ============  ======================
0           0-4    47 to 53      H3 K2 K3 L2 K1
1           5-9    71 to 77      P4 P6 R4 R6 V4
2           10-14  77 to 83      U6 W4 W5 T3 R3
3           15-19  86 to 92      P2 T2 V1 U1 V3
==========  =====  ============  ======================

The SDRAM pins are grouped by part. Part 0 (``sdram_dq[15:0]``,
``sdram_dqm[1:0]``, ``sdram_clk[0]``) takes bank 0 from column 6 to column 54,
part 1 (``sdram_dq[31:16]``, ``sdram_dqm[3:2]``, ``sdram_clk[1]``) takes bank 1
from column 78 to column 107, and the shared address and command pins lie
between them across the bank 0 and bank 1 boundary. Each part's clock sits in
the middle of its data group.

The LEDs use D7 and D6 of bank 8, which only the parallel configuration modes
need. The SPI flash pins (CSSPIN, D0 to D3) and the other configuration pins
are left alone (see Configuration).

Spare balls are N1/N2 and N3/M3 (row 56) and W2/W3 (row 92, C/D) in bank 6,
every pair of bank 7 except the sideband, A3 in bank 0, and A21, A22, B21,
C21, D21, E21, C22, D22, A23, B23, A24 and A25 in bank 1. N2 is the bank 6
VREF pin and W2 is a reference input of the lower-left PLL.

Termination
-----------

Each LVDS input is terminated on the die by the 100 Ω differential resistor of
its pair (``DIFFRESISTOR=100``), so the board needs no terminator at the FPGA.
The Project Trellis device database has this setting only in the left and
right I/O tiles and only for PIO A and PIO C, the true pins of the pairs. The
nextpnr ECP5 constraint documentation lists ``DIFFRESISTOR=100`` for
differential I/O with reference to the ECP5 and ECP5-5G sysI/O Usage Guide,
whose MIPI D-PHY receiver section describes the 100 Ω differential input
termination. The sideband output ``sb_out_p`` is terminated by the front end's
receiver.

Clocks
======

=============  =========  ============================  ============================
Clock          Frequency  Source                        Use
=============  =========  ============================  ============================
osc            25 MHz     ``osc_25m`` on A2             reference of PLL A and PLL B
core           90 MHz     PLL A CLKOP                   transport, streams, sideband
cpu            50 MHz     PLL A CLKOS                   control core, register bus
sdram          125 MHz    PLL B CLKOP                   SDRAM controller and pins
sdram_shifted  125 MHz    PLL B CLKOS, 3.5 ns late      SDRAM clock pins
link_edge      250 MHz    ``fe_clk_p``, ECLKSYNCB       IDDRX2F edge clock
link           125 MHz    CLKDIVF of link_edge          gearing, alignment, logger
usb            60 MHz     PLL C CLKOS, 1.042 ns early   host bridge and USB pins
=============  =========  ============================  ============================

PLLs
----

The VCO runs at ``f_CLKI / CLKI_DIV * CLKFB_DIV * DIV_fb``, where ``DIV_fb``
is the divider of the output that ``FEEDBK_PATH`` selects, and every output
runs at the VCO frequency over its own divider. The phase detector runs at
``f_CLKI / CLKI_DIV``. The VCO range is 400 to 800 MHz. The phase detector is
kept at or above 10 MHz (assumed lower limit). A CPHASE of DIV - 1 with
FPHASE 0 is the reference phase, each further CPHASE step delays the output by
one VCO period and each FPHASE step by an eighth of one.

====================  ====================  ====================  ======================
Setting               PLL A                 PLL B                 PLL C
====================  ====================  ====================  ======================
site                  EHXPLL_UL (X1/Y4)     EHXPLL_UR (X125/Y4)   EHXPLL_LR (X124/Y94)
reference             A2, dedicated input   A2 through a DCCA     AB26 through fabric
CLKI_DIV              1                     1                     1
FEEDBK_PATH           CLKOS                 CLKOP                 INT_OP
CLKFB_DIV             2                     5                     1
phase detector        25 MHz                25 MHz                60 MHz
VCO                   450 MHz               500 MHz               600 MHz
CLKOP_DIV             5                     4                     10
CLKOP_CPHASE, FPHASE  4, 0                  3, 0                  9, 0
CLKOP                 core 90 MHz           sdram 125 MHz         60 MHz, feedback only
CLKOS_DIV             9                     4                     10
CLKOS_CPHASE, FPHASE  8, 0                  4, 6                  18, 3
CLKOS                 cpu 50 MHz            sdram_shifted         usb 60 MHz
phase steps           2.222 ns, 0.278 ns    2.000 ns, 0.250 ns    1.667 ns, 0.208 ns
====================  ====================  ====================  ======================

PLL A feeds back from the cpu output, so ``25 / 1 * 2 * 9 = 450`` MHz. Feedback
from the core output would need CLKI_DIV 5 and CLKFB_DIV 18, a 5 MHz phase
detector. PLL B gives ``25 / 1 * 5 * 4 = 500`` MHz and PLL C
``60 / 1 * 1 * 10 = 600`` MHz. PLL C uses internal feedback, so its output is
aligned to CLKI at the PLL and the clock-tree delay appears in the USB budget.
Its CLKOS lags by 18 - 9 + 3/8 = 9.375 VCO periods, 15.625 ns, which is an
advance of 1.042 ns within the 16.667 ns period. The PLL B and PLL C phases
are derived in the budgets below from assumed and database figures, and they
are recomputed from the routed delays.

A2 reaches only the upper-left PLL over a dedicated path, so PLL A is placed
there. PLL B gets the oscillator through a DCCA, which puts it on a primary
clock to the upper-right PLL instead of general routing. Bank 4 has no path to
any PLL reference, so ``usb_clk`` reaches the lower-right PLL through the
fabric. Without placement attributes nextpnr put the two oscillator PLLs at
the upper-left and lower-left sites, so the RTL fixes every PLL with a ``BEL``
attribute (``X1/Y4/EHXPLL_UL``, ``X125/Y4/EHXPLL_UR``,
``X124/Y94/EHXPLL_LR``). The lower-left PLL is spare.
Its dedicated inputs are the bank 6 PCLK pins and W2.

Edge clock
----------

``fe_clk_p`` enters on H2 (PCLKT6_0), which drives ECLKSYNC0 of bank 6
(``X0/Y47``) over the dedicated path. ECLKSYNCB drives the bank's ECLK0, which
reaches the IDDRX2F of every pair from row 47 to row 92. CLKDIVF at CLKDIV0
(``X0/Y46``) with ``DIV="2.0"`` makes the 125 MHz link clock, which runs on a
primary clock. The start sequence asserts ECLKSYNCB ``STOP``, resets CLKDIVF,
releases the reset and then releases ``STOP``.

Resets
======

A power-on reset is asserted from configuration until PLL A and PLL B both
report lock, and again whenever either loses lock. Each domain has its own
reset, asserted asynchronously and released by two flip-flops clocked by the
domain's own clock. The core, sdram and link resets then pass a third
register that is repeated for each group of loads (eleven copies in the core
domain, five in the sdram domain and six in the link domain, one of them for
each deframer). The copies of a domain are released in the same cycle, so no
reset net has to reach every register of its domain.

======  ======  ===============================================================
Domain  Clock   Reset asserted while
======  ======  ===============================================================
core    core    power-on reset, RESET_CONTROL bit 1
cpu     cpu     power-on reset
sdram   sdram   power-on reset, RESET_CONTROL bit 2
usb     usb     power-on reset, PLL C unlocked, RESET_CONTROL bit 3
link    link    power-on reset, forwarded clock lost, RESET_CONTROL bit 0, edge
                clock start sequence not finished
======  ======  ===============================================================

The toggle divider on the CLKDIVF output, which the core domain watches for a
running forwarded clock, is cleared only by the power-on reset. Each soft
reset stretcher drives its reset synchronizer from a register, and the
sequencer's hold request, which asserts the link reset, is a core register.

A reset never reaches an asynchronous input in a domain that keeps running.
Where logic of another domain reads a reset, it takes it through two
flip-flops of its own clock, whose first stage the reset register drives
directly (Clock crossings, Reset crossings). A core reset therefore reaches
the capture writer on the third or fourth sdram edge after it, and the SDRAM
controller, which reads the writer's port, sees it change between sdram
edges only under the sdram reset, which holds the controller as well. The
FIFO handshake is given in the interface manual (Resets, Flush handshake).

Configuration
=============

The FPGA loads its image at power-up from a quad SPI flash in bank 8, with
the FPGA as SPI master and its configuration clock pin (MCLK) driving the
flash. The flash pins are the configuration functions of these balls in the
Project Trellis device database:

=========  ====  ===========================
Flash pin  Ball  Function in the database
=========  ====  ===========================
CS#        AA2   CSSPIN
IO0        AE2   D0/MOSI
IO1        AD2   D1/MISO
IO2        AF2   D2
IO3        AE1   D3
CLK        -     MCLK, a dedicated pin
=========  ====  ===========================

The flash image is made by ``flow/flash.sh`` (``make flash`` for the
committed seed 1) with these ecppack settings:

===============  ===========================  ===============================================
Setting          Option                       Reason
===============  ===========================  ===============================================
SPI read mode    ``--spimode qspi``           all four data lines are wired, so four bits
                                              arrive per clock
master clock     ``--freq 38.8``              the highest setting below 62.0 MHz, so the
                                              flash keeps margin above the oscillator's
                                              spread (assumed at most 20 %)
compression      ``--compress``               a smaller image loads sooner
USERCODE         ``--usercode``               the first 32 bits of the commit, so JTAG tells
                                              which source the running image came from
===============  ===========================  ===============================================

ecppack offers the read modes fast-read, dual-spi and qspi and master clocks
of 2.4, 4.8, 9.7, 19.4, 38.8 and 62.0 MHz, and places the mode command ahead
of the configuration data. The master clock is made by the on-chip
oscillator, whose tolerance is not given in any document available here, so
the flash must support quad output reads at 38.8 MHz plus that spread (20 %
assumed, 46.6 MHz). USERCODE is written by the bitstream's
``ISC_PROGRAM_USERCODE`` command (Project Trellis documentation, Bitstream
format, Control Commands), so it is part of the image and readable over JTAG
once the image has loaded.

The LFE5U-85F has 13,294 configuration frames of 1,136 bits (Bitstream format,
Device-Specific Information), 1,887,748 bytes before block RAM contents and
compression. The compressed flash image of seed 1 of 8a0823d (release 1.1,
build 3) is 1,565,500 bytes, so at four bits per 38.8 MHz clock it loads in
80.7 ms, and in 100.9 ms if the oscillator runs 20 % slow. The VERSION
register and USERCODE tell the release and the commit of a running image
(see the interface manual, Image version).

Floorplan
=========

The die has logic columns X1 to X125 and rows Y1 to Y94 inside its I/O ring.
Bank 6 lies on X0 between Y47 and Y92, the sideband pairs of bank 7 at Y38,
the SDRAM pins of banks 0 and 1 on Y0 from X6 to X107 (address and command
from X54 to X78), and the USB pins of bank 4 on Y95 from X107 to X121. Block
RAM sits in rows Y22, Y46, Y70 and Y82. The plan places each unit beside the
pins or the unit it exchanges most signals with:

=================  ===============  =========================================================
Region             Beside           Logic
=================  ===============  =========================================================
X1-X24, Y36-Y94    bank 6           link receiver: gearing (in the I/O cells), training and
                                    alignment, deframers, lane FIFO write side, and the link
                                    soft reset synchronizer
X1-X12, Y10-Y35    bank 7           sideband framer and message engine
X25-X50, Y35-Y60   left of centre   demux, slot-table head and first broadcast stage
X50-X75, Y35-Y60   centre           statistics and event log
one per quadrant   die quadrants    one stream engine and its capture port, fed by its own
                                    broadcast stage
X36-X96, Y1-Y22    banks 0 and 1    SDRAM controller, capture writer and its staging RAMs in
                                    row Y22, sdram reset synchronizer
X36-X96, Y23-Y34   below banks 0    capture control and packer, logger write side, readout
                   and 1
X96-X125, Y72-Y94  bank 4, PLL C    host bridge
X96-X125, Y50-Y71  right edge       register bus and control core
=================  ===============  =========================================================

The link receiver stays at the left edge because all of the link domain
works on the geared words of the 20 pairs, whose IDDRX2F outputs leave the
I/O cells of bank 6 through the kept LUT4 buffers that the gearing check
bounds, and only the read sides of the lane FIFOs reach into the core. The
SDRAM controller's command and data registers drive the I/O cells of banks 0
and 1 at 125 MHz, so the controller and the capture writer that feeds it sit
under those banks, with the writer's staging RAMs in the block RAM row
nearest the edge. The host bridge runs the USB bus at 60 MHz from PLL C
(X124/Y94), beside bank 4. Each stream engine takes the 16-symbol core word
and the slot table from its own broadcast stage, so the four engines sit one
per quadrant around the demux near the centre and every broadcast stage is one
short hop. The statistics unit takes event flags from all four engines and is
placed where the quadrants meet. The capture packer reads the capture ports
of every quadrant and hands its records to the writer beside the SDRAM
controller, so the crossing into the sdram domain stays short.

Placement of the released image
-------------------------------

The flow holds only the USB side of the host bridge in a region (Region
constraints, below). Otherwise the static placer places by wire length and
timing alone, and the release record draws the result of seed 1 by unit
(placement.png, from the cell list that ``flow/cell_bels.py`` writes after
routing). Seed 1 of release 1.0 build 2 (6539d7a) puts 80 % of the cells of
each unit in these ranges (10th to 90th percentile of the cells' tiles):

==========================  ==========  ==========
Unit                        Columns     Rows
==========================  ==========  ==========
link receiver               X4-X30      Y54-Y81
transport demux             X42-X72     Y49-Y91
stream engine 0             X5-X89      Y23-Y45
stream engine 1             X9-X48      Y8-Y65
stream engine 2             X79-X121    Y4-Y52
stream engine 3             X34-X73     Y4-Y54
message engine, sideband    X14-X90     Y81-Y92
control core                X101-X122   Y79-Y91
capture, SDRAM, readout     X37-X113    Y18-Y59
host bridge, register bus   X91-X119    Y61-Y83
statistics, event log       X78-X96     Y59-Y75
raw logger                  X48-X122    Y61-Y69
clocks and resets           X96-X106    Y63-Y92
==========================  ==========  ==========

The link receiver lands at the left edge and the SDRAM side under the top
banks without help. The host bridge's pads, bus and command decoder sit in
the region beside bank 4 (bus X109-X124, Y72-Y93), and its dump FIFOs reach
up the right edge toward the readout (X106-X120, Y38-Y74). The register
bus, which serves every unit, spreads over the lower half. The engines are
not one per quadrant: engine 2 takes the top right, engines 1 and 3 the top
left and centre, and engine 0 a band across the upper middle. Before the
region, seed 1 of 0cbff1d and of d6b35ea put the host bridge at the top
right, about 85 rows from bank 4, beside the control core and the clocks
and resets block, from where the link soft reset pulse crossed the die to
the link sequencer (fixed in the sequencer, design review P1).

Region constraints
------------------

nextpnr-ecp5 reads no region syntax from the LPF, so ``flow/pnr.sh`` takes
a region list as its third argument, ``constraints/host_region.txt`` unless
an empty one is given (``make pnr REGIONS=`` places without regions). Its
pre-placement script ``flow/regions.py`` creates one rectangle per line,
constrains every logic cell, LUT RAM and block RAM of the listed instances to
it, and stops when a rectangle has fewer sites of a kind than cells.
``scripts/region_check.py`` counts the constrained cells placed outside
their rectangle and how far; the release run fails a cell more than four
tiles outside.

The list holds one rectangle, X96-X125, Y72-Y94 beside bank 4 and PLL C,
for the USB side of the host bridge (its pads, bus and command decoder) and
the usb reset synchronizer, stretcher and power-on copy. The bridge's four
FIFOs and two drains are left to the placer, because their other sides
serve the register bus in clk_cpu and the readout in clk_sdram. On the
netlist of d6b35ea this list met every clock with hold on seeds 1 to 4 and
the placer kept 0 or 1 of 373 constrained cells outside, at most 3 tiles
over the edge, while a rectangle holding the whole bridge missed clk_sdram
on seed 1 (runs/2026-12-24-host-region). The release run checks the region
on every seed. On seed 1 of 13f550e the legaliser put one LUT of the command
decoder at X86/Y69, 10 tiles outside, between the dump FIFO's block RAM and
its load in the rectangle, and that check failed (runs/2026-12-25-region-probe).
On seeds 1 to 8 of 2fde428 no cell was more than 3 tiles outside. On seed
3 of 8a0823d two LUTs that decode the dump FIFO's block RAM words were 5
tiles outside, and that check failed.

An earlier list, still in ``constraints/regions.txt`` and not used by
default, held three rectangles: the link receiver with the link soft reset
synchronizer in X1-X24, Y36-Y94, the SDRAM controller, the capture writer
and the sdram reset synchronizer in X36-X96, Y1-Y22, and the host bridge in
X96-X125, Y72-Y94. The static placer honoured them for all but about 0.2 %
of the constrained cells, but on seed 1 it did not finish its final
legalisation, and on seeds 2 to 4 the sdram clock, the one with the least
margin, lost 25 and 17 MHz on seeds 2 and 3, because the raw logger's sdram
side, which no rectangle holds, was pushed away from the controller. The
link receiver and the SDRAM side land near their banks without a region
(runs/2026-12-24-floorplan).

Clock crossings
===============

A bit of a Gray-coded pointer may take at most the smaller of the two clock
periods from its source flip-flop to the first synchronizer flip-flop, so that
no two bits of one pointer are in flight together. Data held under a request
and acknowledge handshake must settle within one destination period, because
the request takes at least two to cross. A single status bit is bounded by one
destination period to bound its latency. Every synchronizer has two
flip-flops, and its first flip-flop takes the source register's output with no
logic between them, so that it never samples a decode that can glitch. An
input with no source clock (unclocked in the table) has no routed bound,
because its delay only moves the edge at which it is taken. The block RAM rows
are bounded by the order of write and read, since their path lies inside the
block RAM. The routed column is filled from the place-and-route run.

======  =======  ===============================  ================================  ==========  ======
From    To       Signal                           Synchronizer                      Bound       Routed
======  =======  ===============================  ================================  ==========  ======
link    core     lane words, four FIFOs           asynchronous FIFO, Gray pointers  8.0 ns      -
link    core     per-pair training results        asynchronous FIFO, Gray pointers  8.0 ns      -
link    core     training progress                Gray code, two flip-flops         8.0 ns      -
link    core     alignment status, clock toggle   two flip-flops                    11.1 ns     -
link    core     retry request, eye found and     two flip-flops                    11.1 ns     -
                 each group's realign flag
link    core     each group's header error        toggle, two flip-flops            11.1 ns     -
core    link     retry and keep-eye mode          two flip-flops                    8.0 ns      -
link    sdram    raw logger words                 asynchronous FIFO, Gray pointers  8.0 ns      -
link    sdram    logger end record                asynchronous FIFO, Gray pointers  8.0 ns      -
sdram   link     logger configuration record      asynchronous FIFO, Gray pointers  8.0 ns      -
sdram   link     logger request                   two flip-flops                    8.0 ns      -
link    sdram    logger active and started        two flip-flops                    8.0 ns      -
usb     sdram    dump requests                    asynchronous FIFO, Gray pointers  8.0 ns      -
core    sdram    capture records, ring start and  asynchronous FIFO, Gray pointers  8.0 ns      -
                 end
sdram   core     capture buffers returned, end    asynchronous FIFO, Gray pointers  8.0 ns      -
                 written
core    sdram    capture staging words            dual-clock block RAM, read only   16.0 ns     -
                                                  after the record's FIFO entry
core    sdram    capture running, ring bit        two flip-flops, ring set a core   8.0 ns      -
                                                  cycle before running rises
sdram   core     capture write pointer            toggle handshake, held data       11.1 ns     -
core    sdram    capture write pointer            two flip-flops                    8.0 ns      -
                 acknowledge
sdram   core     logger running                   two flip-flops                    11.1 ns     -
sdram   usb      readout data                     asynchronous FIFO, Gray pointers  8.0 ns      -
usb     cpu      host commands                    asynchronous FIFO, Gray pointers  16.7 ns     -
cpu     usb      responses                        asynchronous FIFO, Gray pointers  16.7 ns     -
sdram   usb      sdram running                    two flip-flops                    16.7 ns     -
usb     cpu      usb running                      two flip-flops                    20.0 ns     -
usb     sdram    usb running                      two flip-flops                    8.0 ns      -
core    cpu      link clock running               two flip-flops                    20.0 ns     -
PLL     cpu      PLL lock                         two flip-flops                    unclocked   -
pad     core     sideband input line              two flip-flops                    unclocked   -
cpu     core     register bus request, data       request and acknowledge           11.1 ns     -
core    cpu      register bus response            request and acknowledge           20.0 ns     -
cpu     sdram    register bus request, data       request and acknowledge           8.0 ns      -
sdram   cpu      register bus response            request and acknowledge           20.0 ns     -
link    core     training results, LUT RAM        pointer after data                22.2 ns     2.560
sdram   link     logger configuration, LUT RAM    pointer after data                16.0 ns     1.067
link    sdram    logger end record, LUT RAM       pointer after data                16.0 ns     1.067
usb     sdram    dump requests, LUT RAM           pointer after data                16.0 ns     1.067
core    sdram    capture records, LUT RAM         pointer after data                16.0 ns     1.067
sdram   core     returned buffers, LUT RAM        pointer after data                22.2 ns     1.067
usb     cpu      host commands, LUT RAM           pointer after data                40.0 ns     1.067
cpu     usb      responses, LUT RAM               pointer after data                33.3 ns     1.067
link    core     lane words, block RAM            read of another address,          22.2 ns     -
                                                  pointer after data
link    sdram    raw logger words, block RAM      read of another address,          16.0 ns     -
                                                  pointer after data
sdram   usb      readout data, block RAM          read of another address,          33.3 ns     -
                                                  pointer after data
======  =======  ===============================  ================================  ==========  ======

The training progress code changes at most one bit a link cycle out of
reset, which `make formal` proves on the training logic by induction. A
link reset may clear two bits at once, but the core masks the code while the
sequencer reports restarting, which covers every link reset. The staging
block RAM is read only after a record's FIFO entry has crossed, at least two
sdram cycles after its last write, and is written again only after the buffer
has come back through the returned-buffer FIFO. The demux, the stream units,
the message engine, the statistics unit and the capture's control and packer
run in the core domain, and the control core runs in the cpu domain with the
register bus, its timer and its mailbox, so none of them adds a crossing
beyond those of the capture.

Reset crossings
---------------

A reset synchronizer (``reset_sync``) asserts its output as soon as its input
rises and releases it on the second edge of its own clock after the input
falls. Its input is the power-on reset, a PLL lock or a reset of its own
domain, or an OR of these. A reset of another domain reaches a running domain
through a two-flop synchronizer, whose first stage the reset register drives
directly, so that it takes effect on an edge of the clock it resets. A reset
request taken directly from a register of another domain is allowed only
where the reset it makes holds every register of its domain that reads what
it clears. A reset synchronizer's output drives asynchronous clear and preset
pins, the next register of the synchronizer and the first flip-flop of
another domain's synchronizer. A register of the same domain may read a
domain's own reset as data only where the reset clears it, sets it to a
constant, or holds it and it is a single flip-flop, because the whole domain
is then in reset for at least one full cycle before the release. A reset
input from a register of another domain is bounded by one destination period,
like a status bit. The release inside each domain is timed by nextpnr as a
path of that domain.

======  =======  ================================  ================================  ==========  ======
From    To       Reset                             Synchronizer                      Bound       Routed
======  =======  ================================  ================================  ==========  ======
lock    core     power-on reset                    reset synchronizer, 11 copies     unclocked   -
lock    cpu      power-on reset                    reset synchronizer                unclocked   -
lock    sdram    power-on reset                    reset synchronizer, 5 copies      unclocked   -
lock    usb      power-on reset, PLL C lock        reset synchronizer                unclocked   -
lock    link     power-on reset                    reset synchronizer, 6 copies,     unclocked   -
                                                   and one for the clock toggle
cpu     core     soft reset request                toggle, two flip-flops, then the  11.1 ns     -
                                                   stretcher into the core reset
                                                   synchronizer
cpu     sdram    soft reset request                toggle, two flip-flops, then the  8.0 ns      -
                                                   stretcher into the sdram reset
                                                   synchronizer
cpu     usb      soft reset request                toggle, two flip-flops, then the  16.7 ns     -
                                                   stretcher into the usb reset
                                                   synchronizer
cpu     core     link soft reset request           toggle, two flip-flops            11.1 ns     -
core    link     link reset request, the           link reset synchronizer           8.0 ns      -
                 sequencer's hold alone
core    edge     ECLKSYNCB stop, CLKDIVF reset     start sequence, 16 core cycles    177.8 ns    -
                                                   a step
core    link     IDDRX2F reset                     start sequence, 16 core cycles    177.8 ns    -
                                                   a step
sdram   core     sdram reset to the capture        two flip-flops                    11.1 ns     -
                 control
core    sdram    core reset to the capture writer  two flip-flops, then the          8.0 ns      -
                                                   writer's reset register
any     any      FIFO side's held reset to the     two flip-flops, then the far      one period  -
                 far side                          side's flush register
any     any      FIFO side ready                   two flip-flops                    one period  -
core    cpu      core reset to its register bus    two flip-flops                    20.0 ns     -
                 bridge
sdram   cpu      sdram reset to its register bus   two flip-flops                    20.0 ns     -
                 bridge
any     cpu      link, core, sdram and usb resets  two flip-flops                    20.0 ns     -
                 (RESET_STATUS)
======  =======  ================================  ================================  ==========  ======

A FIFO row's period is that of the side that receives the crossing. The
stretcher of each domain is cleared only by that domain's power-on reset
synchronizer. The link reset is asserted asynchronously to the link clock by
the core sequencer's hold, which a core reset, and so the power-on reset,
also sets. The link reset does not hold the training's eye ring and head
terms, which only the power-on reset clears so that a retry can keep the eye,
and a record that it splits is never read, because the training requests a
retry only once the ring has stopped (a testbench assertion checks this at
every link reset that keeps the eye) and every other restart clears the ring
first. The start sequence changes the edge clock stop, the divider reset and
the IDDRX2F reset 16 core cycles apart, so each of them may take up to
177.8 ns.

Every asynchronous FIFO writes a word and advances its Gray write pointer at
the same write edge. The read side takes the word two read edges after the
first synchronizer stage has captured the pointer at the earliest (the second
stage, then the registered empty flag), so the word must be readable by then.
For a FIFO in LUT RAM, ``scripts/fifo_paths.py`` bounds on every routed seed
the path from the write clock through the RAM's read port to the first read
register. The path is the RAM's write-to-output delay (0.717 ns, SDPRAME WCK
to F in the device timing database, because the delay file has no such arc),
the routed delay and the register's setup. The bound is two read periods plus
the earliest routed arrival of the pointer at the first stage less its hold,
less 0.2 ns of assumed clock skew on each side, since nextpnr gives the global
clock network no delay. The LUT RAM rows give the two read periods and the
longest path of seeds 1 to 4 of 0cbff1d. On seeds 1 to 8 of 8a0823d the
smallest margin was 14.935 ns (the logger configuration FIFO on seed 2). The script also checks
each RAM's write address, data and enable against the write period, and it
fails on a FIFO whose RAM, pointer synchronizer or read register has no routed
path.

A FIFO in block RAM reads its head entry on every read cycle, so while it is
empty the read port reads the entry that is being written, and the DP16KD
returns an undefined word for a read of the address that the other port
writes. That word is never taken. A taken word lies behind the write pointer
that the read side has seen, and the write port writes only ahead of that
pointer until the read pointer has come back, so every taken read is a read of
another address. Its data was written at the edge that launched the pointer,
at least two read periods before the read. The FIFO monitors of
``tb/tb_memory.svh`` check both in every RTL test. A word that a block RAM
FIFO presents must be an entry written since the last flush, more than one
write period (8 ns) before the read that loaded it, and not written again
after that read. A copy of the RTL that passes the write pointer to the read
side without its synchronizer fails them in ``smoke`` and ``logger_burst``.

Timing budgets
==============

Each budget gives every path as a formula. Symbols marked routed are read
from the nextpnr report of the image, and until that run exists their values
in the tables are assumed. Database figures are from the Project
Trellis ECP5 timing database for speed grade 8 (IOLOGIC and PIO cells).

Front-end link
--------------

Each pair runs at 500 Mb/s with the 250 MHz forwarded clock edge-aligned to
the data. Training centres every pair in its own eye, so static skew between
pairs, between the clock and the data, and across the edge-clock tree is
removed and costs no margin.

==========  =============================================  ============  ==========
Symbol      Meaning                                        Value         Source
==========  =============================================  ============  ==========
UI          bit period                                     2.000 ns      derived
t_tx        front-end jitter and clock-to-data skew, p-p   0.250 ns      assumed
t_isi       ISI and crosstalk at the receiver              0.150 ns      assumed
t_rx        IDDRX2F setup plus hold (0.284 + 0.098)        0.382 ns      database
t_tap       DELAYF step                                    0.025 ns      assumed
n_tap       DELAYF steps                                   128           device
k_tap       step variation over process and temperature    30 %          assumed
t_drift     clock-to-data drift after training             0.200 ns      assumed
s_pair      static skew of a pair in its lane group        +-0.5 ns      assumed
S_eclk      spread of ECLK arrival over the 20 pairs       0.5 ns        routed
==========  =============================================  ============  ==========

============================  ==============================================  =========
Path                          Formula                                         Value
============================  ==============================================  =========
eye after training            ``E = UI - t_tx - t_isi - t_rx``                1.218 ns
margin each side of centre    ``M = (E - t_tap - t_drift) / 2``               0.497 ns
delay range beyond one UI     ``R = n_tap * t_tap * (1 - k_tap) - UI``        0.240 ns
pair skew in bits             ``b = ceil((2 * s_pair + S_eclk) / UI)``        1 bit
IDDRX2F to link fabric        ``8 ns - S_link - t_su - (t_co + t_route)``     routed
============================  ==============================================  =========

nextpnr does not time the 80 paths from the IDDRX2F outputs (RXDATA0 to
RXDATA3) to their first fabric registers, so the release run bounds them from
the routed delay file. Each path takes the larger of the database's 0.353 ns
and the routed file's clock-to-output figure, its routed delay and the
register's setup, against the 8 ns link period less an assumed clock skew
``S_link`` of 0.5 ns between the I/O cells' SCLK and the fabric registers,
because nextpnr gives the global clock nets no delay. Hold is checked the
same way against the shortest delays.

The placer puts the first register beside its gearing cell, where 0.7 to
1.0 ns of routing left as little as 0.036 ns of hold margin. Each output
therefore passes two kept LUT4 buffers (``g_hold`` in ``link_pair``) on its
way to the register, and ``t_route`` is the sum of the three routed wires
and the two LUTs' own routed delays (at least 0.153 ns each), which left
0.400 ns of hold margin at least in the release run of 8a0823d. A missing
path, a path with more than one load, a path that does not pass both
buffers and a negative slack all fail the check.

No Lattice document found for this plan gives the DELAYF step, and the
Project Trellis timing database has no DELAYF entry. 25 ps is the figure that
open-source ECP5 delay drivers use. R must stay positive so that a tap scan
always spans one whole eye, and the per-pair delay line must hold b bits.

SDRAM
-----

The SDRAM runs at 125 MHz with CAS latency 3 and burst length 1. Command, address, write data and
read capture use the sdram clock in the I/O cells, and the SDRAM clock pins
are driven by ODDRX1F from the shifted output, ``phi`` after it. Read data
launched by the SDRAM clock edge that follows sdram edge ``n`` are captured at
sdram edge ``n + 2``.

==============  ==============================================  ===============  ==========
Symbol          Meaning                                         Value            Source
==============  ==============================================  ===============  ==========
T               clock period                                    8.000 ns         derived
phi             delay of sdram_shifted after sdram              3.500 ns         setting
t_IS, t_IH      SDRAM input setup, hold                         1.5, 0.8 ns      assumed
t_AC            SDRAM access time from clock, CL 3              5.4 ns           assumed
t_OH            SDRAM output hold from clock                    2.7 ns           assumed
t_fd, t_fck     board flight of data and clock                  0.3 to 0.6 ns    assumed
m_b             flight mismatch of data against clock           0.1 ns           assumed
skew_out        d_co - d_ck, same corner, over output pins      0.075 to 0.479   routed
d_ck - d_ci     clock pin output against input register clock   2.358 to 3.136   routed
d_pi            pad to input register                           0.921 to 0.970   database
t_su, t_h       input register setup, hold                      0.317, 0.258 ns  database
t_LZ            SDRAM output on, after edge CL - 1 of a READ    1.0 ns           assumed
t_HZ            SDRAM output off, after edge CL + 1 of a READ   5.4 ns           assumed
L_o             command register to I/O cell output, cycles     1 to 3           assumed
k_off, k_on     drive register off and on after READ, cycles    2, 9             design
d_drv           drive register to the tristate input            1.630 to 7.348   routed
d_oe            pad output enable and disable (PADDT to PAD)    2.113 to 2.542   database
s_oe            drive register clock against the clock pins     +-0.4 ns         assumed
==============  ==============================================  ===============  ==========

``d_co`` is the delay from CLKOP to an output pad, ``d_ck`` from CLKOS to an
SDRAM clock pad and ``d_ci`` from CLKOP to the clock of an input register.
Until the routed run, the clock trees of the two outputs are assumed to differ
by at most 0.2 ns, and the cell delays are database figures (output register
1.018 ns, ODDRX1F 0.739 to 0.743 ns, LVCMOS33 output 1.819 to 2.193 ns).

==================  =================================================================  ========
Path                Formula                                                            Value
==================  =================================================================  ========
command setup       ``S_w = phi - skew_out_max - t_IS - m_b``                          1.421 ns
command hold        ``H_w = T - phi + skew_out_min - t_IH - m_b``                      3.675 ns
read setup          ``S_r = 2*T - t_su - phi - (d_ck - d_ci)_max - t_fck_max - t_AC``  1.477 ns
                    ``- t_fd_max - d_pi_max``
read hold           ``H_r = phi + (d_ck - d_ci)_min + t_fck_min + t_OH + t_fd_min``    1.821 ns
                    ``+ d_pi_min - T - t_h``
==================  =================================================================  ========

S_w and H_r grow with ``phi`` while H_w and S_r shrink. ``phi`` is chosen in
0.25 ns steps to make the smallest of the four largest, which with these
figures is 3.5 ns (CLKOS_CPHASE 4, CLKOS_FPHASE 6).

The image drives the data pins except around reads. Their drive register sits
in the fabric, because the ECP5 I/O cell has no single data rate tristate
register, and it is low from ``k_off`` to ``k_on`` cycles after the edge that
loads READ into the command register. The command leaves its I/O cell ``L_o``
cycles after that edge, 1 with the ODDRX1F taken as one register and 3 with
the two further stages of the vendor's simulation model. With burst length 1
the SDRAM drives the bus from ``t_LZ`` after its clock edge CL - 1 after the
READ until ``t_HZ`` after edge CL + 1. ``s_oe`` covers 0.2 ns between the two
clock trees and 0.2 ns between a fabric register and the I/O cells of one
clock, since nextpnr gives the global clock network no delay.

=============  ===================================================================  =========
Path           Formula                                                              Value
=============  ===================================================================  =========
bus release    ``R_o = (L_o_min + CL - 1 - k_off)*T + phi + d_ck_min + t_fck_min``  5.104 ns
               ``+ t_LZ - s_oe_max - d_drv_max - d_oe_max``
bus take-over  ``R_t = (k_on - L_o_max - CL - 1)*T - phi - d_ck_max - t_fck_max``   7.004 ns
               ``- t_HZ + s_oe_min + d_drv_min + d_oe_min``
=============  ===================================================================  =========

The take-over is the tighter of the two when ``L_o`` is 3, where the SDRAM
may still drive its last word until ``t_HZ`` after edge CL + 1. With the
drive register on 8 cycles after READ, the image of 0cbff1d failed it by
1.287 ns on seed 4 (runs/2026-12-24-budgets), so the drive register now stays
low one cycle longer, from a tail register behind the read tokens. A write
still follows a read by at least nine cycles, so its data is driven before
its command reaches the pins. The values are the worst of seeds 1 to 8 of
the release run of 8a0823d, from its routed drive paths.

After reset the controller calibrates its read latency. It writes 0 and all
ones, reads them back in the pattern 0 0 0 0 1 0 0 0 0 0 and sets the
latency, 4 to 23 cycles after READ, to the cycle in which the ones word
reaches the fabric. The calibration moves the capture by whole cycles only,
and the capture edge stays fixed. A round trip (clock pin to SDRAM and data
back to the input register) that is longer than the plan's worst figures by
``x`` is therefore read correctly for ``-H_r <= x - n*T <= S_r``, where
``n`` cycles of latency are added, so the range is -1.821 to +1.477 ns with
the latency of the plan (n = 0). For ``x`` from 1.477 to 6.179 ns no edge
falls inside the data window, and reads fail at every latency. The next band
(n = 1, from 6.179 to 9.477 ns) can only be used while the bus take-over
holds, which needs ``x <= R_t`` (7.004 ns) when ``L_o`` is 3 and
``x <= R_t + 2*T`` when ``L_o`` is 1, and the latency range allows n up to
14. A longer clock-tree delay than assumed (nextpnr gives the global clock
network none) therefore has 1.477 ns of room, not a whole cycle.

The testbench uses mid figures (``sdram_input_delay`` 1.4 ns, ``t_OH``
3.0 ns, no flight spread, ``L_o`` of 1), with which the capture edge falls
2.5 ns after the data window opens and 3.1 ns before it closes. Its reads
pass for an input delay of 0 to 3.9 ns at the plan's latency (7 cycles),
and again one and two cycles later from 6.3 ns. The short list runs
``dump_sdram_reset`` at 0 and 3.8 ns, and the run at 4.1 ns fails
(runs/2026-12-24-sdram-delay).

USB bus
-------

The bridge clock feeds PLL C, whose output is advanced by ``t_adv``. Outputs
are launched on the rising edge and inputs are captured on the falling edge.
All times are measured from the clock edge at the bridge's own pin.

==============  ==============================================  ===============  ==========
Symbol          Meaning                                         Value            Source
==============  ==============================================  ===============  ==========
T               clock period                                    16.667 ns        derived
t_CO            bridge output valid after its clock             1.0 to 7.15 ns   assumed
t_SU_b, t_H_b   bridge input setup, hold                        8.0, 0.0 ns      assumed
t_fc, t_fd      board flight of clock and data                  0.2 to 0.5 ns    assumed
d_ref           ``usb_clk`` pad to PLL C CLKI                   1.0 to 2.0 ns    routed
t_pll           static phase error of PLL C                     +-0.2 ns         assumed
d_tree          PLL C CLKOS to the I/O register clocks          1.5 to 2.5 ns    routed
t_adv           advance of CLKOS, see below                     1.042 ns         setting
d_out           output register to pad                          2.837 to 3.211   database
d_in            pad to input register                           0.921 to 0.970   database
t_su, t_h       input register setup, hold                      0.317, 0.258 ns  database
n_rel, n_take   edges from OE# low to release, high to drive    0, 2             design
d_drv           drive register to the tristate input            1.124 to 2.987   routed
d_oe            pad output enable and disable (PADDT to PAD)    2.113 to 2.542   database
s_oe            drive register clock against the I/O cells      +-0.2 ns         assumed
==============  ==============================================  ===============  ==========

The advance is ``t_adv = T - (CLKOS_CPHASE - 9 + CLKOS_FPHASE / 8) * T / 10``.
The clock reaches the I/O registers at
``t_ck = t_fc + d_ref + t_pll + d_tree - t_adv``, which is 1.458 to 4.158 ns
with these figures.

==============  ===================================================================  ========
Path            Formula                                                              Value
==============  ===================================================================  ========
output setup    ``S_o = T - t_SU_b - t_ck_max - d_out_max - t_fd_max``               0.797 ns
output hold     ``H_o = t_ck_min + d_out_min + t_fd_min - t_H_b``                    4.495 ns
input setup     ``S_i = t_ck_min + T/2 - t_su - t_CO_max - t_fd_max - d_in_max``     0.855 ns
input hold      ``H_i = T/2 + t_CO_min + t_fd_min + d_in_min - t_ck_max - t_h``      6.038 ns
==============  ===================================================================  ========

The image drives the data lines while the bus sequencer sends. The drive
register sits in the fabric like that of the SDRAM data pins. It falls at the
edge that asserts OE# and rises two edges after the edge that releases it
(``n_rel`` and ``n_take``). The bridge is taken to switch its data drivers
within ``t_CO`` of the first rising edge that sees OE# changed, as it does its
other outputs (assumed).

=============  =====================================================================  =========
Path           Formula                                                                Value
=============  =====================================================================  =========
bus release    ``U_r = (1 - n_rel)*T + t_CO_min - t_ck_max - s_oe_max - d_drv_max``   7.420 ns
               ``- d_oe_max``
bus take-over  ``U_t = (n_take - 1)*T + t_ck_min + s_oe_min + d_drv_min + d_oe_min``  15.014 ns
               ``- t_CO_max``
=============  =====================================================================  =========

The values are the worst of seeds 1 to 8 of the release run of 8a0823d. A
bridge that enabled its drivers as soon as OE# fell, without waiting for an
edge, would overlap the image's drivers by up to 1.726 ns on the seeds of
0cbff1d.

Output setup and input setup bound ``t_ck`` from both sides, between 0.604
and 4.956 ns here, and ``t_adv`` is chosen in 0.208 ns steps to centre the
spread of ``t_ck`` in that window. Most of the spread comes from ``d_ref`` and
``d_tree``, so the margins grow once they are routed figures. Capture on the
rising edge would fail input hold by 2.3 ns with the same clock.

Checks of the pin plan
======================

A throwaway design with the real primitives was synthesized with
``synth_ecp5`` and placed and routed with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --lpf constraints/moreen.lpf``. It has DELAYF and IDDRX2F
on every data pair, ECLKSYNCB and CLKDIVF on ``fe_clk_p``, the three EHXPLLL
with the settings above, ODDRX1F on the SDRAM clock pins, plain registers on
the other SDRAM and USB pins, and LVDS buffers on the sideband pairs.

================================  =============================================================
Check                             Result
================================  =============================================================
I/O placement                     all 98 port bits placed on the balls of the pin table
gearing                           20 DELAYF and IDDRX2F packed into the I/O cells of bank 6,
                                  on PIO A and PIO C from row 47 to row 92
edge clock                        ``fe_clk_p`` on H2 routed over the dedicated path to
                                  ECLKSYNC0 of bank 6, CLKDIVF at CLKDIV0
edge clock on H3 (PCLKT6_1)       also routed over the dedicated path, with data pairs moved
                                  to H2, N1, N3 and W2, so all 24 pairs of bank 6 take
                                  DELAYF and IDDRX2F
edge clock on N1                  fails: unable to route the edge clock source using
                                  dedicated routing
PLL sites                         A at EHXPLL_UL, B at EHXPLL_UR, C at EHXPLL_LR, as fixed
                                  by the ``BEL`` attributes
PLL sites without ``BEL``         the two oscillator PLLs went to the upper-left and
                                  lower-left sites
oscillator path                   A2 to REFCLK0 of the upper-left PLL over its dedicated
                                  input, and over a primary clock to PLL B with the DCCA
``usb_clk`` path                  AB26 to PLL C CLKI through the fabric, 1.02 ns routed
termination                       ``DIFFRESISTOR 100`` set on the 22 LVDS inputs
pin check script                  98 passed, 0 failed
pin check with one wrong pin      ``sb_out_p`` on H5 (PIO C): 97 passed, 1 failed. nextpnr
                                  accepts that pin and writes an LVDS output on PIO C
bitstream                         ``ecppack`` packed the routed test design
================================  =============================================================

The SDRAM and USB registers of the test design stayed in the fabric, so the
packing of those registers into the I/O cells, and the falling-edge capture in
particular, is left to the image's own run. The test design's timing figures
are not used in the budgets.

The dedicated reference inputs of each PLL site were read from the nextpnr
routing graph. The upper-left PLL takes A2, C2 and the PCLK pins of banks 0
and 7, the upper-right PLL A24, C25 and the PCLK pins of banks 1 and 2, the
lower-left PLL the bank 6 PCLK pins and W2, and the lower-right PLL the bank 3
PCLK pins and W25.
