`verilator_config

// the unit takes its slots from the owner tags alone and never needs the epoch
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/stream_unit.sv" -match "*tp_epoch*"


// prefix instances leave open the output that they do not need
lint_off -rule PINCONNECTEMPTY -file "*rtl/stream/stream_parser.sv"
