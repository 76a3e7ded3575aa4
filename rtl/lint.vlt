`verilator_config

// unused outputs of vendor primitives are left open on purpose
lint_off -rule PINCONNECTEMPTY

// the target reset is sampled as data to answer accesses to a domain in reset
lint_off -rule SYNCASYNCNET -file "*rtl/common/reg_cdc.sv"

// the flush also steps the handshake and clears the pointer that the far side takes
lint_off -rule SYNCASYNCNET -file "*rtl/common/async_fifo.sv" -match "*_flush*"

// vendor primitive declarations are ports only
lint_off -file "/usr/local/share/yosys/ecp5/*"

// core words and the sdram ready flag have no load in the logger image
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/moreen_top.sv" -match "*core_valid*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/moreen_top.sv" -match "*core_mtp_start*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/moreen_top.sv" -match "*core_loss*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/moreen_top.sv" -match "*core_symbols*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/moreen_top.sv" -match "*sdram_initialized*"

// the pulse synchronizer's source toggle starts from its configuration value
lint_off -rule PROCASSINIT -file "*rtl/common/pulse_sync.sv"
