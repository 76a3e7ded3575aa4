(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT fe_data_p\[0\]\$tr_io\$IOL/RXDATA0 u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[0\].u_first/A (812:869:926) (812:869:926))
        (INTERCONNECT u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[0\].u_first/F u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[0\].u_second/A (236:254:272) (236:254:272))
        (INTERCONNECT u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[0\].u_second/F u_link_rx.u_train.g_pair\[0\].u_pair.raw_word_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT fe_data_p\[0\]\$tr_io\$IOL/RXDATA1 u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[1\].u_first/A (774:826:878) (774:826:878))
        (INTERCONNECT u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[1\].u_first/F u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[1\].u_second/A (301:322:343) (301:322:343))
        (INTERCONNECT u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[1\].u_second/F u_link_rx.u_train.g_pair\[0\].u_pair.raw_word_TRELLIS_FF_Q_1/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[2\].u_first/F u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[2\].u_second/A (236:254:272) (236:254:272))
        (INTERCONNECT u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[2\].u_second/F u_link_rx.u_train.g_pair\[0\].u_pair.raw_word_TRELLIS_FF_Q_2/DI (98:108:118) (98:108:118))
        (INTERCONNECT fe_data_p\[0\]\$tr_io\$IOL/RXDATA3 u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[3\].u_first/A (743:795:847) (743:795:847))
        (INTERCONNECT u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[3\].u_first/F u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[3\].u_second/A (262:281:300) (262:281:300))
        (INTERCONNECT u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[3\].u_second/F u_link_rx.u_train.g_pair\[0\].u_pair.raw_word_TRELLIS_FF_Q_3/DI (98:108:118) (98:108:118))
      )
    )
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE fe_data_p\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA3 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA2 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[0\].u_first)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[0\].u_second)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.raw_word_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[1\].u_first)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[1\].u_second)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.raw_word_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[2\].u_first)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[2\].u_second)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.raw_word_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[3\].u_first)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.g_hold\[3\].u_second)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link_rx.u_train.g_pair\[0\].u_pair.raw_word_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
)
