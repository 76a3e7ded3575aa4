TB_BUILD     ?= build/tb
ECP5_MODELS  ?= $(sort $(wildcard sim/ecp5/*.v))
XCHECK_DIR   := $(TB_BUILD)/xcheck
XCHECK_RTL   := $(sort $(wildcard rtl/*/*.sv))
XCHECK_TB    := tb/x_check_tb.sv tb/x_check_front_end.sv tb/x_check_sdram.sv tb/x_check_usb.sv
XCHECK_HEX   := build/firmware/firmware_instruction.hex
XCHECK_FLAGS ?=

.PHONY: x-check

$(XCHECK_HEX):
	$(MAKE) --no-print-directory -C firmware BUILD=$(abspath build/firmware) all

# Icarus cannot parse parts of the RTL (case inside, '{default: ...}), so it
# runs the design as slang elaborates it, with processes lowered and nothing
# optimized; the firmware images are read at elaboration
$(XCHECK_DIR)/moreen_top_elab.v: $(XCHECK_RTL) $(XCHECK_HEX)
	@mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/yosys.log -p "read_slang -F flow/cells.f $(XCHECK_RTL) \
	  --top moreen_top; hierarchy -check -top moreen_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

$(XCHECK_DIR)/x_check: $(XCHECK_TB) $(ECP5_MODELS) $(XCHECK_DIR)/moreen_top_elab.v
	iverilog -g2012 -o $@ -s x_check_tb $^ > $(XCHECK_DIR)/iverilog.log 2>&1 \
	  || { tail -40 $(XCHECK_DIR)/iverilog.log; exit 1; }

x-check: $(XCHECK_DIR)/x_check
	vvp -n $< $(XCHECK_FLAGS) | tee $(XCHECK_DIR)/run.log
	@grep -q "^PASS x_check" $(XCHECK_DIR)/run.log
