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
        (INTERCONNECT fe_data_p\[0\]\$tr_io\$IOL/RXDATA0 u_pair.raw_word_TRELLIS_FF_Q_0/M (1375:1463:1551) (1375:1463:1551))
        (INTERCONNECT fe_data_p\[0\]\$tr_io\$IOL/RXDATA1 u_pair.raw_word_TRELLIS_FF_Q_1/M (1336:1414:1492) (1336:1414:1492))
        (INTERCONNECT fe_data_p\[0\]\$tr_io\$IOL/RXDATA2 u_pair.raw_word_TRELLIS_FF_Q_2/M (1762:1863:1965) (1762:1863:1965))
        (INTERCONNECT fe_data_p\[0\]\$tr_io\$IOL/RXDATA3 u_pair.raw_word_TRELLIS_FF_Q_3/M (1474:1563:1653) (1474:1563:1653))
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_pair.raw_word_TRELLIS_FF_Q_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_pair.raw_word_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_pair.raw_word_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_pair.raw_word_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
)
