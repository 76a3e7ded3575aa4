# Report excerpts

## Synthesis

From build/synth/stat.txt:

```
     4087   CCU2C
      101   DP16KD
        3   EHXPLLL
    47509   LUT4
      715   TRELLIS_DPR16X4
    49161   TRELLIS_FF
```

## Place and route, seed 1

From build/pnr/seed1/nextpnr.log:

```
Info: Max frequency for clock   '$glbnet$clk_usb': 83.13 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_link': 142.23 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$clk_cpu': 72.63 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$clk_sdram': 140.43 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_core': 109.11 MHz (PASS at 90.00 MHz)
Info: Clock '$glbnet$clk_sdram_shift' has no interior paths
Info: Max delay <async>                   -> posedge $glbnet$clk_core : 3.62 ns
Info: Max delay posedge $glbnet$clk_core  -> <async>                  : 6.23 ns
Info: Max delay posedge $glbnet$clk_core  -> posedge $glbnet$clk_cpu  : 2.17 ns
Info: Max delay posedge $glbnet$clk_core  -> posedge $glbnet$clk_link : 6.73 ns
Info: Max delay posedge $glbnet$clk_core  -> posedge $glbnet$clk_sdram: 4.28 ns
Info: Max delay posedge $glbnet$clk_cpu   -> posedge $glbnet$clk_core : 1.81 ns
Info: Max delay posedge $glbnet$clk_cpu   -> posedge $glbnet$clk_sdram: 1.83 ns
Info: Max delay posedge $glbnet$clk_cpu   -> posedge $glbnet$clk_usb  : 3.22 ns
Info: Max delay posedge $glbnet$clk_link  -> posedge $glbnet$clk_core : 2.47 ns
Info: Max delay posedge $glbnet$clk_link  -> posedge $glbnet$clk_sdram: 5.57 ns
Info: Max delay posedge $glbnet$clk_sdram -> <async>                  : 8.40 ns
Info: Max delay posedge $glbnet$clk_sdram -> posedge $glbnet$clk_core : 2.99 ns
Info: Max delay posedge $glbnet$clk_sdram -> posedge $glbnet$clk_cpu  : 2.07 ns
Info: Max delay posedge $glbnet$clk_sdram -> posedge $glbnet$clk_link : 3.01 ns
Info: Max delay posedge $glbnet$clk_sdram -> posedge $glbnet$clk_usb  : 2.94 ns
Info: Max delay posedge $glbnet$clk_usb   -> <async>                  : 2.64 ns
Info: Max delay posedge $glbnet$clk_usb   -> posedge $glbnet$clk_cpu  : 2.80 ns
Info: Max delay posedge $glbnet$clk_usb   -> posedge $glbnet$clk_sdram: 2.34 ns
```

## Utilisation, seed 1

From build/pnr/seed1/nextpnr.log:

```
Info: 	          TRELLIS_IO:      98/    365    26%
Info: 	                DCCA:       7/     56    12%
Info: 	              DP16KD:     101/    208    48%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             IOLOGIC:      20/    224     8%
Info: 	            SIOLOGIC:      71/    141    50%
Info: 	             CLKDIVF:       1/      4    25%
Info: 	           ECLKSYNCB:       1/     10    10%
Info: 	     TRELLIS_ECLKBUF:       1/      8    12%
Info: 	          TRELLIS_FF:   49140/  83640    58%
Info: 	        TRELLIS_COMB:   62653/  83640    74%
Info: 	        TRELLIS_RAMW:     715/  10455     6%
```

## Timing summary, seed 1

From build/release/timing-seed1.log:

```
clock    target     Fmax    setup     hold  status   net / note
core       90.0   109.11    1.946    0.317  PASS     $glbnet$clk_core
cpu        50.0    72.63    6.231    0.359  PASS     $glbnet$clk_cpu
sdram     125.0   140.43    0.879    0.359  PASS     $glbnet$clk_sdram
link      125.0   142.23    0.969    0.359  PASS     $glbnet$clk_link
edge      250.0        -        -        -  no paths drives only 1 CLKDIVF, 20 IOLOGIC, 1 TRELLIS_ECLKBUF; nextpnr times no path on it
usb        60.0    83.13    4.638    0.359  PASS     $glbnet$clk_usb
Fmax and setup slack (ns) are nextpnr's. Hold slack (ns) is computed from the delay file with the minimum routed delays; nextpnr listed 0 hold violations.
```

## Interface budgets, seed 1

From build/release/budget-seed1.log:

```
USB bus, 60 MHz
  output setup         0.806 ns  worst pin usb_data[0]      T - t_SU_b - t_ck_max - d_out_max - t_fd_max
  output hold          5.318 ns  worst pin usb_data[0]      t_ck_min + d_out_min + t_fd_min - t_H_b
  input setup          1.678 ns  worst pin usb_data[0]      t_ck_min + T/2 - t_su - t_CO_max - t_fd_max - d_in_max
  input hold           6.047 ns  worst pin usb_data[0]      T/2 + t_CO_min + t_fd_min + d_in_min - t_ck_max - t_h
SDRAM, 125 MHz
  command setup        1.696 ns  worst pin sdram_cke        phi - skew_out_max - t_IS - m_b
  command hold         3.396 ns  worst pin sdram_cke        T - phi + skew_out_min - t_IH - m_b
  read setup           1.489 ns  worst pin sdram_dq[0]      edge - t_su - phi - d_ck_max - t_fck_max - t_AC - t_fd_max - d_pi_max
  read hold            1.882 ns  worst pin sdram_dq[0]      T + phi + d_ck_min + t_fck_min + t_OH + t_fd_min + d_pi_min - edge - t_h
Sources: assumed figures are the board plan's, database figures come from the device timing database, routed figures from the delay file of this run.
```

## Clock crossings, seed 1

From build/release/cdc-seed1.log:

```
from                  to          mechanism                                    regs  routed max   bound  result
async PLL lock        core        reset_sync                                     15           -       -  PASS (no source clock, no routed bound)
async PLL lock        cpu         reset_sync                                      2           -       -  PASS (no source clock, no routed bound)
async PLL lock        cpu         sync_bits                                       3           -       -  PASS (no source clock, no routed bound)
async PLL lock        link        reset_sync                                     10           -       -  PASS (no source clock, no routed bound)
async PLL lock        sdram       reset_sync                                      9           -       -  PASS (no source clock, no routed bound)
async PLL lock        usb         reset_sync                                      4           -       -  PASS (no source clock, no routed bound)
async input sb_in_p   core        sync_bits                                       1           -       -  PASS (no source clock, no routed bound)
core                  cpu         reg_cdc acknowledge                             1       1.259  20.000  PASS
core                  cpu         reg_cdc held answer                            33       1.855  20.000  PASS
core                  cpu         reg_cdc target reset                            1       2.317  20.000  PASS
core                  cpu         sync_bits                                       2       2.166  20.000  PASS
core                  edge        gearing start (CLKDIVF RST)                     1       4.330       -  PASS (no routed bound)
core                  edge        gearing start (ECLKSYNCB STOP)                  1       3.766       -  PASS (no routed bound)
core                  link        async_fifo Gray pointer                        46       3.730   8.000  PASS (bit skew 2.466 ns)
core                  link        async_fifo flush handshake                      1       1.463   8.000  PASS
core                  link        gearing start (IDDRX2F RST)                    20           -       -  PASS (no routed bound)
core                  link        reset_sync                                     10       6.591       -  PASS (no routed bound)
core                  link        sync_bits                                       2       1.299   8.000  PASS
core                  sdram       async_fifo Gray pointer                        10       2.032   8.000  PASS (bit skew 0.918 ns)
core                  sdram       async_fifo flush handshake                      1       1.087   8.000  PASS
core                  sdram       async_fifo memory read                         35           -       -  PASS (write to read inside the LUT RAM, no routed path)
core                  sdram       dual-clock block RAM, FIFO-passed buffers       4           -       -  PASS (inside the block RAM)
core                  sdram       reset_sync                                      2       4.140       -  PASS (no routed bound)
core                  sdram       sync_bits                                       3       1.316   8.000  PASS
cpu                   core        pulse_sync toggle                               2       1.298  11.111  PASS
cpu                   core        reg_cdc held request                           49       1.958  11.111  PASS
cpu                   core        reg_cdc request                                 1       1.318  11.111  PASS
cpu                   sdram       pulse_sync toggle                               1       1.286   8.000  PASS
cpu                   sdram       reg_cdc held request                           49       1.983   8.000  PASS
cpu                   sdram       reg_cdc request                                 1       1.140   8.000  PASS
cpu                   usb         async_fifo Gray pointer                         6       1.290  16.667  PASS (bit skew 0.383 ns)
cpu                   usb         async_fifo flush handshake                      1       1.060  16.667  PASS
cpu                   usb         async_fifo memory read                         48           -       -  PASS (write to read inside the LUT RAM, no routed path)
cpu                   usb         pulse_sync toggle                               1       1.371  16.667  PASS
cpu                   usb         reset_sync                                      2       3.082       -  PASS (no routed bound)
link                  core        async_fifo Gray pointer                        46       2.617   8.000  PASS (bit skew 1.535 ns)
link                  core        async_fifo block RAM, write and read ports      8           -       -  PASS (inside the block RAM)
link                  core        async_fifo flush handshake                      1       1.571  11.111  PASS
link                  core        async_fifo memory read                         26           -       -  PASS (write to read inside the LUT RAM, no routed path)
```

## Gearing outputs, seed 1

From build/release/gearing-seed1.log:

```
gearing outputs: 80 of 80 paths through 2 hold buffers, period 8 ns, clock skew 0.5 ns (assumed)
  worst setup slack   4.168 ns  pair 3 RXDATA1, 3.332 ns to u_link_rx.u_train.g_pair[3].u_pair.raw_word_TRELLIS_FF_Q_2
  worst hold slack    0.558 ns  pair 7 RXDATA0, 1.290 ns to u_link_rx.u_train.g_pair[7].u_pair.raw_word_TRELLIS_FF_Q_1
PASS
```

## Bitstream

From build/release/ecppack.log:

```
```
