#!/usr/bin/env bash
# usage: flow/ooc.sh top mhz outdir seed file...
set -euo pipefail

top=${1:?top}
mhz=${2:?mhz}
out=${3:?outdir}
seed=${4:?seed}
shift 4
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
  read_slang -F flow/cells.f $* --top $top
  hierarchy -check -top $top
  synth_ecp5 -top $top -nowidelut -json $out/$top.json
  tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/$top.json" \
  --out-of-context --freq "$mhz" \
  --placer static --seed "$seed" \
  --report "$out/report.json" \
  --log "$out/nextpnr.log"

grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n 4
