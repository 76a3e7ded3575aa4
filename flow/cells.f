-v /usr/local/share/yosys/ecp5/cells_bb.v
-v ../sim/ecp5/LUT4.v
