`verilator_config

// the core decodes addresses partially, so the upper bits alias the memories
// and the windows, and the low two bits are taken by the core itself
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpu/control_core.sv" -match "*fetch_address*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpu/control_core.sv" -match "*data_address*"
