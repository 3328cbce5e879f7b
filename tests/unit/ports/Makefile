# ============================================================================
# Makefile  Unit tests of the tile former and the writer
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/ports
MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv $(ROOT)/tb/models/fakeram_256x64.sv
COMMON := $(addprefix $(ROOT)/rtl/,fbc_pkg.sv fbc_clock_gate.sv fbc_sram_256x64.sv)
FORMER := $(COMMON) $(ROOT)/rtl/fbc_tile_former.sv
WRITER := $(COMMON) $(ROOT)/rtl/fbc_writer.sv
SIM    := verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal

.PHONY: test lint former writer held_proof synth

test: lint former writer held_proof

lint:
	for lanes in 4 8; do \
	  verilator --lint-only -Wall lint.vlt $(FORMER) $(MODELS) --top-module fbc_tile_former -GLANES=$$lanes || exit 1; \
	done
	verilator --lint-only -Wall lint.vlt $(WRITER) $(MODELS) --top-module fbc_writer

former: $(BUILD)/former4/Vformer_tb $(BUILD)/former8/Vformer_tb
	for lanes in 4 8; do \
	  for mode in full errors stalls reset; do \
	    $(BUILD)/former$$lanes/Vformer_tb +mode=$$mode +verilator+seed+$$lanes | tee $(BUILD)/former$$lanes.$$mode.log; \
	    grep -q '^PASS' $(BUILD)/former$$lanes.$$mode.log || exit 1; \
	  done; \
	done

writer: $(BUILD)/writer/Vwriter_tb
	for mode in steady random narrow abort; do \
	  $(BUILD)/writer/Vwriter_tb +mode=$$mode +verilator+seed+3 | tee $(BUILD)/writer.$$mode.log; \
	  grep -q '^PASS' $(BUILD)/writer.$$mode.log || exit 1; \
	done

# No line-3 beat waits in the skid buffer for its row 3 at four lanes with
# any sink, or at eight lanes behind the residual unit. The lanes8_free task
# must fail, which shows that the assertion can fire.
held_proof: held.sby held_check.sv held_env.sv $(FORMER) $(ROOT)/rtl/fbc_residual.sv
	mkdir -p $(BUILD)
	sby -f --prefix $(BUILD)/held held.sby > $(BUILD)/held.log
	grep -E "DONE" $(BUILD)/held.log

$(BUILD)/former%/Vformer_tb: former_tb.sv lint.vlt $(FORMER)
	$(SIM) -GLANES=$* --top-module former_tb --Mdir $(BUILD)/former$* lint.vlt $(FORMER) $(MODELS) former_tb.sv

$(BUILD)/writer/Vwriter_tb: writer_tb.sv lint.vlt $(WRITER)
	$(SIM) --top-module writer_tb --Mdir $(BUILD)/writer lint.vlt $(WRITER) $(MODELS) writer_tb.sv

# Quick synthesis at SS against the kit that flow/kit_setup.sh builds
synth:
	test -f $(ROOT)/build/kit/lib/fakeram_256x64.lib || { echo "synth: build/kit is missing, run flow/kit_setup.sh"; exit 1; }
	for job in fbc_tile_former:4 fbc_tile_former:8 fbc_writer:8; do \
	  unit=$${job%:*}; lanes=$${job#*:}; \
	  (cd $(ROOT) && UNIT=$$unit LANES=$$lanes OUT=$(BUILD) yosys -q -c tests/unit/ports/synth.tcl) > $(BUILD)/$$unit.l$$lanes.synth.log 2>&1 || exit 1; \
	  (cd $(ROOT) && UNIT=$$unit LANES=$$lanes OUT=$(BUILD) sta -no_splash -exit tests/unit/ports/sta.tcl) > $(BUILD)/$$unit.l$$lanes.sta.rpt 2>&1 || exit 1; \
	  cells=$$(awk '/ cells$$/ {print $$1}' $(BUILD)/$$unit.l$$lanes.stat); \
	  flops=$$(awk '/DFFHQN/ {sum += $$1} END {print sum}' $(BUILD)/$$unit.l$$lanes.stat); \
	  slack=$$(awk '/^worst slack/ {print $$4}' $(BUILD)/$$unit.l$$lanes.sta.rpt); \
	  test -n "$$cells" -a -n "$$slack" || { echo "synth: no figures for $$unit"; exit 1; }; \
	  echo "$$unit LANES=$$lanes: $$cells cells with macros, $$flops flops, worst slack $$slack ps"; \
	done
