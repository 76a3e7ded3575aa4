#!/bin/sh
set -e
top=$1
out=build/cdc_case/$top
sources="tests/cases/cdc/staging.sv rtl/common/async_fifo.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv"

mkdir -p $out
yosys -q -l $out/yosys.log -p "read_slang -F flow/cells.f $sources --top $top; synth_ecp5 -top $top -nowidelut -json $out/netlist.json"
python3 scripts/cdc_check.py --structural --netlist $out/netlist.json --sources $sources \
  --port-clock clk_core=core --port-clock clk_sdram=sdram
