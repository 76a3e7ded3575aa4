yosys -import

set top moreen_top
set out build/synth
set rtl [lsort [glob rtl/*/*.sv]]

file mkdir $out
yosys read_slang -F flow/cells.f {*}$rtl --top $top
yosys hierarchy -check -top $top
yosys synth_ecp5 -top $top -nowidelut -json $out/$top.json
yosys tee -o $out/stat.txt stat
yosys write_verilog -noattr $out/$top.v
