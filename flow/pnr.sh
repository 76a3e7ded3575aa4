#!/usr/bin/env bash
set -euo pipefail

seed=${1:?seed}
out=build/pnr/seed$seed
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json build/synth/moreen_top.json \
  --lpf constraints/moreen.lpf \
  --placer static --seed "$seed" \
  --router router1 --threads 4 \
  --textcfg "$out/moreen.config" \
  --report "$out/report.json" \
  --placed-svg "$out/placed.svg" \
  --sdf "$out/moreen.sdf" \
  --log "$out/nextpnr.log"
