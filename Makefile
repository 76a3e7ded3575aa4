SHELL   := /bin/bash
RTL     := $(sort $(wildcard rtl/*/*.sv))
LPF     := constraints/moreen.lpf
SEED    ?= 1
REGIONS ?= constraints/host_region.txt
SEEDS   := 1 2 3 4 5 6 7 8
JOBS    ?= 6
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8

.PHONY: test lint model-test common-test pins pinlist firmware synth pack cdc tb tb-fast faults fault-check fault-equivalence \
        pnr pnr-check pnr-seeds bit flash release model formal clean

# checks
test:
	python3 scripts/run_checks.py ci

fault-check:
	python3 scripts/run_checks.py fault --fail-fast $(if $(FAULT_FIRST),--first $(FAULT_FIRST)) $(if $(FAULT_ONLY),--only $(FAULT_ONLY))

lint:
	verilator --lint-only -Wall $(wildcard rtl/*.vlt rtl/*/*.vlt) -F flow/cells.f $(RTL) --top-module moreen_top

model-test:
	$(MAKE) --no-print-directory -f model/model.mk test

common-test:
	$(MAKE) --no-print-directory -f tb/common/common.mk test

pins:
	python3 scripts/check_pins.py $(LPF)

pinlist:
	python3 scripts/pin_list.py --lpf $(LPF)

formal:
	formal/prove.sh good

tb: firmware
	$(MAKE) --no-print-directory -f tb/tb.mk test-ci JOBS=$(JOBS)

tb-fast: firmware
	$(MAKE) --no-print-directory -f tb/tb.mk test-ci-fast JOBS=$(JOBS)

faults:
	python3 scripts/faults.py run

# a row's planted copy of its module proved equal to the original
fault-equivalence:
	python3 scripts/faults.py equivalence $(FAULT)

# control core program, loaded into its block rams by synthesis and simulation
FIRMWARE := build/firmware/firmware_instruction.hex build/firmware/firmware_data.hex

firmware:
	$(MAKE) --no-print-directory -C firmware BUILD=$(abspath build/firmware) all

# implementation
synth: firmware
	@mkdir -p build/synth
	scripts/stage.py synth --in $(RTL) $(FIRMWARE) flow/synth.tcl flow/cells.f --out build/synth/moreen_top.json -- \
	  yosys -q -l build/synth/yosys.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL)$$" build/synth/stat.txt

pack: synth
	@mkdir -p build/pack
	scripts/stage.py pack --in build/synth/moreen_top.json $(LPF) --out build/pack/nextpnr.log -- \
	  $(NEXTPNR) --json build/synth/moreen_top.json --lpf $(LPF) --pack-only --log build/pack/nextpnr.log

pnr: synth
	scripts/stage.py pnr-seed$(SEED) --in build/synth/moreen_top.json $(LPF) flow/pnr.sh flow/cell_bels.py \
	  flow/regions.py $(REGIONS) --out build/pnr/seed$(SEED)/report.json -- flow/pnr.sh $(SEED) build/pnr/seed$(SEED) "$(REGIONS)"

pnr-check: pnr
	python3 scripts/timing_summary.py --dir build/pnr/seed$(SEED)
	python3 scripts/io_budget.py --dir build/pnr/seed$(SEED)
	python3 scripts/cdc_check.py --dir build/pnr/seed$(SEED)
	python3 scripts/fifo_paths.py --dir build/pnr/seed$(SEED)

cdc: synth
	python3 scripts/cdc_check.py --structural

pnr-seeds: synth
	$(MAKE) -j8 --no-print-directory $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) --no-print-directory pnr SEED=$*

bit: pnr
	ecppack --compress build/pnr/seed$(SEED)/moreen.config build/pnr/seed$(SEED)/moreen.bit

# spi flash image of the committed seed
flash:
	$(MAKE) --no-print-directory pnr SEED=1
	flow/flash.sh build/pnr/seed1/moreen.config build/flash/moreen_flash.bit

# full-size runs outside ci
release:
	python3 scripts/release.py

model:
	$(MAKE) --no-print-directory -f model/murphi/model.mk model

clean:
	rm -rf build/*
