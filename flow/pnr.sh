#!/usr/bin/env bash
set -euo pipefail

seed=${1:?seed}
out=${2:-build/pnr/seed$seed}
# the host bridge region by default; an empty third argument places without regions
regions=${3-constraints/host_region.txt}
mkdir -p "$out"

# cell to bel list for the floorplan drawing, written after routing
export CELL_BELS=$out/cell_bels.tsv.gz

export REGION_FILE=$regions
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json build/synth/moreen_top.json \
  --lpf constraints/moreen.lpf \
  ${regions:+--pre-place flow/regions.py} \
  --placer static --seed "$seed" \
  --router router1 --threads 4 \
  --post-route flow/cell_bels.py \
  --textcfg "$out/moreen.config" \
  --report "$out/report.json" \
  --sdf "$out/moreen.sdf" \
  --log "$out/nextpnr.log"
