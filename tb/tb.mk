TB_BUILD    := build/tb
ECP5_SIM    := /usr/local/share/yosys/ecp5/cells_sim.v
MODEL_LIB   := $(or $(SHARED_MODEL_LIB),$(TB_BUILD)/model/libmoreen_model.a)
JOBS        ?= 4
NETLIST     ?= $(TB_BUILD)/gate/moreen_top_syn.v

ECP5_MODELS := $(sort $(wildcard sim/ecp5/*.v))
TB_SOURCES  := tb/delay_line.sv tb/sdram_x16.sv tb/usb_bridge.sv tb/tb_top.sv
TB_CPP      := tb/tb_model.cpp tb/tb_transport.cpp $(wildcard tb/tb_source.cpp) $(wildcard tb/tb_audit.cpp)
TB_DEPENDS  := $(TB_SOURCES) $(wildcard tb/*.svh) $(TB_CPP) $(ECP5_MODELS) $(MODEL_LIB)

# probes into units that the top level instantiates; a test that needs a
# missing unit fails instead of skipping
TOP_TEXT    := $(shell cat rtl/top/moreen_top.sv)
TB_DEFINES  := $(if $(findstring stream_block,$(TOP_TEXT)),-DTB_STREAM_PROBES) \
               $(if $(findstring alloc_done,$(TOP_TEXT)),-DTB_DEMUX_PROBES) \
               $(if $(and $(findstring stream_block,$(TOP_TEXT)),$(findstring capture u_capture,$(TOP_TEXT)),$(findstring msg_engine u_engine,$(TOP_TEXT))),-DTB_MEMORY_PROBES) \
               $(if $(and $(wildcard tb/tb_tests_link.svh),$(findstring lock_event,$(shell cat rtl/link/link_rx.sv))),-DTB_LINK_TESTS) \
               $(if $(and $(wildcard tb/tb_control.svh),$(wildcard tb/tb_source.cpp)),-DTB_CONTROL_TESTS) \
               $(if $(wildcard rtl/sideband/msg_audit.sv),-DTB_AUDIT_PROBES)
SIM_DIR     := $(TB_BUILD)/obj

# the placeholder top stands in while the real top is being written
ifeq ($(PLACEHOLDER),1)
RTL_SOURCES := $(sort $(wildcard rtl/common/*.sv)) rtl/top/clock_reset.sv rtl/top/soft_reset_stretch.sv \
               $(TB_BUILD)/placeholder/moreen_top.sv
else
RTL_SOURCES := $(sort $(wildcard rtl/*/*.sv))
endif

# Every task of the testbench is kept out of line (no_inline_task), because
# Verilator would otherwise inline all of them into one coroutine that takes
# gcc many minutes. IMPURE only notes that those tasks use module variables.
# Life analysis is off because Verilator 5.046 folds variables that a loop
# with a timing control and a break or continue changes into the constants
# they had before the loop.
VERILATOR_JOBS ?= 0
VERILATOR_FLAGS := --binary --timing -j $(VERILATOR_JOBS) --top-module tb_top -Itb $(TB_DEFINES) -fno-life \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-IMPURE \
  --output-split 20000 --output-split-cfuncs 2000 \
  -CFLAGS "-std=c++17 -O1 -I$(abspath model/include)" -LDFLAGS "$(abspath $(MODEL_LIB))"

COVERAGE_SKIP := $(abspath tb) $(abspath sim)

.PHONY: tb firmware test-ci test-ci-fast test-full selftest gate-smoke x-check coverage model-lib clean-tb

tb: $(SIM_DIR)/tb_sim firmware

# the control core reads its firmware image when the simulation starts, so
# every run of the testbench needs it built first; control_core_isa loads the
# instruction-set self-test through the host
firmware: FORCE
	@$(MAKE) --no-print-directory -C firmware BUILD=$(abspath build/firmware) all selftest

# a private build of the model, so that other builds of it never race this one;
# the model's own make decides whether it is out of date. The planted-fault
# copies link one library built beforehand (SHARED_MODEL_LIB) and never rebuild it.
ifeq ($(SHARED_MODEL_LIB),)
model-lib $(MODEL_LIB): FORCE
	@$(MAKE) --no-print-directory -f model/model.mk MODEL_BUILD=$(TB_BUILD)/model model-lib
endif

FORCE:

$(SIM_DIR)/tb_sim: $(TB_DEPENDS) $(RTL_SOURCES)
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR) -o tb_sim \
	  $(ECP5_MODELS) $(RTL_SOURCES) $(TB_SOURCES) $(TB_CPP) > $(TB_BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

test-ci: tb
	python3 tb/run_tests.py --sim $(SIM_DIR)/tb_sim --list tests/cases/tb/ci.list --logs $(TB_BUILD)/logs/ci --jobs $(JOBS) $(RUN_FLAGS)

# stops at the first error, for the planted-fault copies
test-ci-fast: tb
	python3 tb/run_tests.py --sim $(SIM_DIR)/tb_sim --list tests/cases/tb/ci.list --logs $(TB_BUILD)/logs/ci --jobs $(JOBS) \
	  --fail-fast $(if $(FIRST_TEST),--first $(FIRST_TEST)) $(if $(ONLY_TESTS),--only $(ONLY_TESTS)) --extra +stop_on_error=1

test-full: tb
	python3 tb/run_tests.py --sim $(SIM_DIR)/tb_sim --list tests/cases/tb/full.list --logs $(TB_BUILD)/logs/full --jobs $(JOBS)

# every check of the models and of the scoreboard must fail on a planted error
$(TB_BUILD)/unit/sdram_vl: tb/unit/sdram_model_tb.sv tb/sdram_x16.sv
	@mkdir -p $(TB_BUILD)/unit
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sdram_model_tb \
	  -Mdir $(TB_BUILD)/unit/sdram -o sdram_vl $^ > $(TB_BUILD)/unit/sdram.log 2>&1 || { tail -20 $(TB_BUILD)/unit/sdram.log; exit 1; }
	cp $(TB_BUILD)/unit/sdram/sdram_vl $@

$(TB_BUILD)/unit/usb_vl: tb/unit/usb_bridge_tb.sv tb/usb_bridge.sv
	@mkdir -p $(TB_BUILD)/unit
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module usb_bridge_tb \
	  -Mdir $(TB_BUILD)/unit/usb -o usb_vl $^ > $(TB_BUILD)/unit/usb.log 2>&1 || { tail -20 $(TB_BUILD)/unit/usb.log; exit 1; }
	cp $(TB_BUILD)/unit/usb/usb_vl $@

$(TB_BUILD)/unit/ecp5_iv: tb/unit/ecp5_models_tb.sv $(ECP5_MODELS)
	@mkdir -p $(TB_BUILD)/unit
	iverilog -g2012 -o $@ $^

selftest: $(TB_BUILD)/unit/sdram_vl $(TB_BUILD)/unit/usb_vl $(TB_BUILD)/unit/ecp5_iv $(TB_BUILD)/xcheck/x_check tb
	python3 tb/run_tests.py --unit-dir $(TB_BUILD)/unit --sim $(SIM_DIR)/tb_sim \
	  --list tests/cases/tb/selftest.list --logs $(TB_BUILD)/logs/selftest --jobs $(JOBS)

# smoke on the synthesized netlist: ECP5 logic cells from Yosys, I/O and clock
# primitives from sim/ecp5
GATE_MODELS := $(filter-out sim/ecp5/LUT4.v,$(ECP5_MODELS))

# the same synthesis as the flow, into the testbench's own folder
# synthesis reads the control core's images, so they come first
$(TB_BUILD)/gate/moreen_top_syn.v: $(sort $(wildcard rtl/*/*.sv)) | firmware
	@mkdir -p $(TB_BUILD)/gate
	yosys -q -l $(TB_BUILD)/gate/yosys.log -p "read_slang -F flow/cells.f $^ --top moreen_top; \
	  hierarchy -check -top moreen_top; synth_ecp5 -top moreen_top -nowidelut; write_verilog -noattr $@"

$(TB_BUILD)/gate/gate_taps.svh: $(NETLIST) tb/gate_taps.py
	@mkdir -p $(TB_BUILD)/gate
	python3 tb/gate_taps.py $(NETLIST) > $@

# the vendor library declares DP16KD as a black box, so the gate-level run
# takes the library without it and the model in sim/ecp5 instead
$(TB_BUILD)/gate/cells_sim_nobram.v: $(ECP5_SIM)
	@mkdir -p $(TB_BUILD)/gate
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  out, n = re.subn(r'\(\* blackbox \*\)\s*module DP16KD\b.*?endmodule\n', '', text, flags=re.S); \
	  sys.exit('DP16KD black box not found in ' + sys.argv[1]) if n != 1 else print(out, end='')" $< > $@

$(TB_BUILD)/gate/tb_sim: $(NETLIST) $(TB_DEPENDS) tb/gate_cells.v $(TB_BUILD)/gate/gate_taps.svh $(TB_BUILD)/gate/cells_sim_nobram.v
	verilator $(VERILATOR_FLAGS) -DGATE_LEVEL -I$(TB_BUILD)/gate -I$(dir $(ECP5_SIM)) -Wno-UNOPTFLAT -Mdir $(TB_BUILD)/gate/obj -o ../tb_sim \
	  $(TB_BUILD)/gate/cells_sim_nobram.v $(GATE_MODELS) tb/gate_cells.v $(NETLIST) $(TB_SOURCES) $(TB_CPP) > $(TB_BUILD)/gate/verilator.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/gate/verilator.log; exit 1; }

gate-smoke: $(TB_BUILD)/gate/tb_sim firmware
	python3 tb/run_tests.py --sim $(TB_BUILD)/gate/tb_sim --list tests/cases/tb/gate.list --logs $(TB_BUILD)/logs/gate --jobs $(JOBS)

# four-state run from reset through lane lock and stream frames under Icarus
include tb/x_check.mk

# line coverage of the RTL over the ci list
$(TB_BUILD)/cov/tb_sim: $(TB_DEPENDS) $(RTL_SOURCES)
	@mkdir -p $(TB_BUILD)/cov
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(TB_BUILD)/cov/obj -o ../tb_sim \
	  $(ECP5_MODELS) $(RTL_SOURCES) $(TB_SOURCES) $(TB_CPP) > $(TB_BUILD)/cov/verilator.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/cov/verilator.log; exit 1; }

# The report is written also when a test fails, and the target then fails,
# because the figures are not those of the whole list.
COV_LIST ?= tests/cases/tb/ci.list

coverage: $(TB_BUILD)/cov/tb_sim firmware
	rm -rf $(TB_BUILD)/cov/data && mkdir -p $(TB_BUILD)/cov/data
	tests=0; python3 tb/run_tests.py --sim $(TB_BUILD)/cov/tb_sim --list $(COV_LIST) --logs $(TB_BUILD)/logs/cov \
	  --jobs $(JOBS) --coverage $(TB_BUILD)/cov/data || tests=$$?; \
	verilator_coverage --write $(TB_BUILD)/cov/total.dat $(TB_BUILD)/cov/data/*.dat && \
	verilator_coverage --annotate $(TB_BUILD)/cov/annotated --annotate-all --annotate-min 1 $(TB_BUILD)/cov/total.dat > /dev/null && \
	python3 tb/coverage_report.py $(TB_BUILD)/cov/total.dat rtl || exit 1; \
	if [ $$tests -ne 0 ]; then echo "coverage: FAIL a test of $(COV_LIST) failed (exit $$tests), so the figures are not the list's"; exit 1; fi

clean-tb:
	rm -rf $(TB_BUILD)/obj $(TB_BUILD)/gate $(TB_BUILD)/xcheck $(TB_BUILD)/cov $(TB_BUILD)/unit $(TB_BUILD)/logs
