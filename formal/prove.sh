#!/bin/sh
# usage: formal/prove.sh good|planted
set -eu
mode=${1:?mode}
out=build/formal/$mode
rm -rf "$out"
mkdir -p "$out"
cp sim/ecp5/LUT4.v rtl/link/link_pair.sv rtl/link/link_train.sv formal/progress_gray.sv formal/progress_gray.sby "$out"

# the gearing buffers are proved through as the logic they model
sed -i '/(\* blackbox \*)/d' "$out/LUT4.v"

# the planted fault sends a kept-eye retry from the wait code to the centre code
# in one step, which a trace from reset reaches in 18 cycles
task=prove
if [ "$mode" = planted ]; then
  task=trace
  sed -i "s/progress <= (progress == 3'b000) ? 3'b001 : 3'b011;/progress <= 3'b011;/" "$out/link_train.sv"
  grep -q "default: *progress <= 3'b011;" "$out/link_train.sv"
fi

cd "$out"
sby -f progress_gray.sby "$task" || exit 1
