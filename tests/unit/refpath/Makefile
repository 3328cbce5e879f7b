# =============================================================================
# Makefile  Reference path unit checks
# =============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/refpath
SEED  ?= 1

RTL := $(ROOT)/rtl/fbc_pkg.sv \
       $(ROOT)/rtl/fbc_clock_gate.sv \
       $(ROOT)/rtl/fbc_sram_256x64.sv \
       $(ROOT)/rtl/fbc_ref_fetch.sv \
       $(ROOT)/rtl/fbc_ref_decoder.sv

MODELS := $(ROOT)/tb/models/fakeram_256x64.sv \
          $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: test lint sim synth

test: lint sim

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) $(MODELS) --top-module fbc_ref_fetch
	verilator --lint-only -Wall lint.vlt $(RTL) $(MODELS) --top-module fbc_ref_decoder

sim:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module refpath_tb \
	  -Mdir $(BUILD)/obj_dir -o refpath_tb $(RTL) $(MODELS) refpath_tb.sv
	$(BUILD)/obj_dir/refpath_tb +seed=$(SEED) | tee $(BUILD)/sim.log
	grep -q "^PASS refpath" $(BUILD)/sim.log

synth:
	mkdir -p $(BUILD)
	cd $(BUILD) && ROOT=$(ROOT) yosys -q -c $(CURDIR)/synth.tcl -l $(BUILD)/synth.log
