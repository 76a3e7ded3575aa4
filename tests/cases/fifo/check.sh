#!/bin/sh
set -e
name=$1
out=build/fifo_case/$name
sources="tests/cases/fifo/fifo_case.sv rtl/common/async_fifo.sv rtl/common/gray_decode.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv"

mkdir -p $out
yosys -q -l $out/yosys.log -p "read_slang -F flow/cells.f $sources --top fifo_case; synth_ecp5 -top fifo_case -json $out/netlist.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json $out/netlist.json --sdf $out/routed.sdf \
  --log $out/nextpnr.log -q

# planted faults: the RAM's read port routed 30 ns long, or not routed at all
case $name in
  good)
    sdf=$out/routed.sdf ;;
  late)
    sed -E 's#^( *\(INTERCONNECT [^ ]*DPRAM_COMB[0-9]/F [^ ]+) .*$#\1 (30000:30000:30000) (30000:30000:30000))#' \
      $out/routed.sdf > $out/late.sdf
    sdf=$out/late.sdf ;;
  missing)
    grep -v 'DPRAM_COMB[0-9]/F ' $out/routed.sdf > $out/missing.sdf
    sdf=$out/missing.sdf ;;
  *)
    echo "unknown case $name"
    exit 2 ;;
esac

python3 scripts/fifo_paths.py --netlist $out/netlist.json --sdf $sdf \
  --port-clock clk_core=core --port-clock clk_sdram=sdram \
  --clock 'core=90:clk_core$tr_io/O' --clock 'sdram=125:clk_sdram$tr_io/O'
