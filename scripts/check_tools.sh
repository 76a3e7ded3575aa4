#!/usr/bin/env bash
status=0
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog sby yosys-smtbmc yices-smt2 g++ make python3 riscv64-unknown-elf-gcc; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    status=1
  fi
done
if ! yosys -p 'help read_slang' >/dev/null 2>&1; then
  echo "yosys has no read_slang"
  status=1
fi
for file in /usr/local/share/yosys/ecp5/cells_bb.v /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json; do
  [ -f "$file" ] || { echo "missing file: $file"; status=1; }
done
if ! echo 'int main(void) { return 0; }' | riscv64-unknown-elf-gcc -march=rv32i -mabi=ilp32 --specs=picolibc.specs \
     -x c - -o /dev/null >/dev/null 2>&1; then
  echo "riscv64-unknown-elf-gcc cannot link against picolibc for rv32i"
  status=1
fi
[ $status -eq 0 ] && echo "tools present"
exit $status
