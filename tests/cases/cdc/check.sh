#!/bin/sh
set -e
top=$1
form=${2:-structural}
plant=${3:-}
testbench=${4:-}
out=build/cdc_case/$top$plant
sources="tests/cases/cdc/staging.sv tests/cases/cdc/resets.sv tests/cases/cdc/eye_ring.sv rtl/common/async_fifo.sv rtl/common/gray_decode.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv"
options="--sources $sources --port-clock clk_core=core --port-clock clk_sdram=sdram ${plant:+--parameter PLANT=$plant} \
  ${testbench:+--testbench $testbench}"

mkdir -p $out
yosys -q -l $out/yosys.log -p "read_slang -F flow/cells.f $sources --top $top ${plant:+-G PLANT=$plant}; \
  synth_ecp5 -top $top -nowidelut -json $out/netlist.json"
if [ "$form" = structural ]; then
  python3 scripts/cdc_check.py --structural --netlist $out/netlist.json $options
  exit 0
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json $out/netlist.json --sdf $out/routed.sdf \
  --log $out/nextpnr.log -q

# planted faults in the routed design: the run flag's synchronizer fed through a two-input cell, the
# remote reset's synchronizer output reaching a data pin, or the remote reset request routed 30 ns long
sdf=$out/$form.sdf
case $form in
  routed)
    sdf=$out/routed.sdf ;;
  routed-logic)
    sed 's#(INTERCONNECT running_TRELLIS_FF_Q/Q u_running_sync#(INTERCONNECT g_writer_sync.u_writer_reset.arst_LUT4_Z/F u_running_sync#' \
      $out/routed.sdf > $sdf ;;
  routed-load)
    sed '/u_remote_reset.rst_TRELLIS_FF_Q\/Q remote_count_TRELLIS_FF_Q\/LSR/{p;s#/LSR#/DI#}' $out/routed.sdf > $sdf ;;
  routed-late)
    sed -E 's#^( *\(INTERCONNECT remote_request_TRELLIS_FF_Q/Q [^ ]*u_remote_reset.hold_TRELLIS_FF_Q/LSR) .*$#\1 (30000:30000:30000) (30000:30000:30000))#' \
      $out/routed.sdf > $sdf ;;
  *)
    echo "unknown form $form"
    exit 2 ;;
esac

python3 scripts/cdc_check.py --netlist $out/netlist.json --sdf $sdf $options
