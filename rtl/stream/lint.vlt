`verilator_config

// the engine takes its slots from the owner tags alone and never needs the epoch
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream/stream_engine.sv" -match "*tp_epoch*"

// prefix instances leave open the output that they do not need
lint_off -rule PINCONNECTEMPTY -file "*rtl/stream/stream_engine_parser.sv"

// the slot counts and the counters' low parts clear synchronously with the reset
lint_off -rule SYNCASYNCNET -file "*rtl/stream/stream_engine.sv"
