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
	verilator --binary --timing -j 2 -CFLAGS -O0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --top-module refpath_tb \
	  -Mdir $(BUILD)/obj_dir -o refpath_tb lint.vlt $(RTL) $(MODELS) refpath_tb.sv
	$(BUILD)/obj_dir/refpath_tb +seed=$(SEED) | tee $(BUILD)/sim.log
	grep -q "^PASS refpath" $(BUILD)/sim.log

# Quick synthesis at SS and the worst paths of each unit
UNITS := fbc_ref_fetch fbc_ref_decoder

synth:
	mkdir -p $(BUILD)/lib
	for group in AO INVBUF OA SIMPLE; do \
	  for f in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_LVT_SS_nldm_*.lib.gz; do \
	    zcat $$f > $(BUILD)/lib/$$(basename $$f .gz); done; done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(BUILD)/lib/
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(BUILD)/lib/
	for unit in $(UNITS); do \
	  cd $(ROOT) && UNIT=$$unit BUILD=$(BUILD) \
	    yosys -q -c tests/unit/refpath/synth.tcl -l $(BUILD)/$$unit.synth.log || exit 1; \
	  UNIT=$$unit BUILD=$(BUILD) sta -no_splash -exit tests/unit/refpath/sta.tcl \
	    > $(BUILD)/$$unit.sta.rpt || exit 1; \
	  grep -E "Chip area|cells$$" $(BUILD)/$$unit.stat; \
	  grep -E "^(wns|tns)" $(BUILD)/$$unit.sta.rpt; \
	done
