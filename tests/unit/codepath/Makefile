# ============================================================================
# Makefile  Unit test of the code path at four and eight lanes
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/codepath
RTL   := $(addprefix $(ROOT)/rtl/,fbc_pkg.sv fbc_clock_gate.sv fbc_residual.sv fbc_mode_select.sv fbc_packer.sv)
UNITS := fbc_residual fbc_mode_select fbc_packer

.PHONY: test lint synth

test: lint $(BUILD)/lanes4/Vcodepath_tb $(BUILD)/lanes8/Vcodepath_tb
	python3 codepath_ref.py --seed 11 --frames 30 --out $(BUILD)/mixed
	python3 codepath_ref.py --seed 12 --frames 12 --full-rate --out $(BUILD)/full
	for lanes in 4 8; do \
	  $(BUILD)/lanes$$lanes/Vcodepath_tb +vectors=$(BUILD)/mixed +verilator+seed+$$lanes && \
	  $(BUILD)/lanes$$lanes/Vcodepath_tb +vectors=$(BUILD)/full +full_rate && \
	  $(BUILD)/lanes$$lanes/Vcodepath_tb +vectors=$(BUILD)/full +reset_at=300 || exit 1; \
	done

lint:
	for unit in $(UNITS); do \
	  for lanes in 4 8; do \
	    verilator --lint-only -Wall lint.vlt $(RTL) $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv \
	      --top-module $$unit $$( [ $$unit = fbc_residual ] && echo -GLANES=$$lanes ) || exit 1; \
	  done; \
	done

$(BUILD)/lanes%/Vcodepath_tb: codepath_tb.sv top_snippet.sv $(RTL)
	mkdir -p $(BUILD)/lanes$*
	verilator --binary --timing -j 2 --timescale 1ns/1ps -GLANES=$* -I. --top-module codepath_tb \
	  --Mdir $(BUILD)/lanes$* lint.vlt $(RTL) $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv codepath_tb.sv

# Quick synthesis and worst register path, eight lanes unless LANES is given
LANES ?= 8

synth:
	mkdir -p $(BUILD)/lib
	for group in AO INVBUF OA SIMPLE; do \
	  for f in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_LVT_SS_nldm_*.lib.gz; do \
	    zcat $$f > $(BUILD)/lib/$$(basename $$f .gz); done; done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(BUILD)/lib/
	for unit in $(UNITS); do \
	  cd $(ROOT) && UNIT=$$unit LANES=$(LANES) BUILD=$(BUILD) \
	    yosys -q -c tests/unit/codepath/synth.tcl -l $(BUILD)/$$unit.l$(LANES).synth.log || exit 1; \
	  UNIT=$$unit LANES=$(LANES) BUILD=$(BUILD) sta -no_splash -exit tests/unit/codepath/sta.tcl \
	    > $(BUILD)/$$unit.l$(LANES).sta.rpt || exit 1; \
	  grep -E "Chip area|cells$$" $(BUILD)/$$unit.l$(LANES).stat; \
	  grep -E "^(wns|slack)" $(BUILD)/$$unit.l$(LANES).sta.rpt | head -1; \
	done
