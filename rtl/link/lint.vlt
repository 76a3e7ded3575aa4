`verilator_config

// the delay limit flags are left open because the training counts its own
// taps, and so are the FIFO outputs that nothing reads
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/link_io.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/link_rx.sv"

// only the borrow of the span difference is read
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_train.sv" -match "*span_less_taps*"
