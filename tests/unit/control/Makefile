# ============================================================================
# Makefile  Unit tests of the register file and the APB bridge
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/control
VERILATOR ?= verilator
SEEDS     ?= 1 2 3 4 5 6 7 8

COMMON    := $(ROOT)/rtl/fbc_pkg.sv $(ROOT)/rtl/fbc_reset_sync.sv \
             $(ROOT)/rtl/fbc_clock_gate.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv \
             $(ROOT)/rtl/fbc_apb_bridge.sv $(ROOT)/rtl/fbc_regs.sv
RTL_FILES := $(ROOT)/rtl/fbc_sync.sv $(COMMON)

# Random initial values in every flop, so power-up is tested from any state
SIM_FLAGS := --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-ZERODLY lint.vlt --x-assign unique --x-initial unique

.PHONY: test lint bridge bridge_jitter regs four_state resync_proof late_sync synth

test: lint bridge bridge_jitter regs four_state resync_proof

lint:
	$(VERILATOR) --lint-only -Wall --top-module fbc_apb_bridge lint.vlt $(RTL_FILES)
	$(VERILATOR) --lint-only -Wall --top-module fbc_regs lint.vlt $(RTL_FILES)

$(BUILD)/bridge/Vbridge_tb: bridge_tb.sv $(RTL_FILES)
	$(VERILATOR) $(SIM_FLAGS) --top-module bridge_tb -Mdir $(BUILD)/bridge \
	  -o Vbridge_tb $(RTL_FILES) bridge_tb.sv

# Same bench with synchronizers that resolve a changing input late at random
$(BUILD)/jitter/Vbridge_tb: bridge_tb.sv sync_jitter.sv $(COMMON)
	$(VERILATOR) $(SIM_FLAGS) --top-module bridge_tb -Mdir $(BUILD)/jitter \
	  -o Vbridge_tb sync_jitter.sv $(COMMON) bridge_tb.sv

$(BUILD)/regs/Vregs_tb: regs_tb.sv $(RTL_FILES)
	$(VERILATOR) $(SIM_FLAGS) --top-module regs_tb -Mdir $(BUILD)/regs \
	  -o Vregs_tb $(RTL_FILES) regs_tb.sv

bridge: $(BUILD)/bridge/Vbridge_tb
	@for s in $(SEEDS); do \
	  $< +seed=$$s +verilator+seed+$$s +verilator+rand+reset+2 | tee $(BUILD)/bridge_$$s.log | grep -E "^(PASS|FAIL|ERROR)" ; \
	  grep -q "^PASS" $(BUILD)/bridge_$$s.log || exit 1; \
	done

bridge_jitter: $(BUILD)/jitter/Vbridge_tb
	@for s in $(SEEDS); do \
	  $< +seed=$$s +verilator+seed+$$s +verilator+rand+reset+2 | tee $(BUILD)/jitter_$$s.log | grep -E "^(PASS|FAIL|ERROR)" ; \
	  grep -q "^PASS" $(BUILD)/jitter_$$s.log || exit 1; \
	done

regs: $(BUILD)/regs/Vregs_tb
	@$< +verilator+rand+reset+2 | tee $(BUILD)/regs.log | grep -E "^(PASS|FAIL|ERROR)"
	@grep -q "^PASS" $(BUILD)/regs.log

# Both benches in Icarus, where every flop starts unknown
four_state: bridge_tb.sv regs_tb.sv $(RTL_FILES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/bridge.vvp $(RTL_FILES) bridge_tb.sv 2> $(BUILD)/icarus/bridge.log
	iverilog -g2012 -o $(BUILD)/icarus/regs.vvp $(RTL_FILES) regs_tb.sv 2> $(BUILD)/icarus/regs.log
	vvp -n $(BUILD)/icarus/bridge.vvp +seed=3 +accesses=200 | tee $(BUILD)/icarus/bridge_run.log | grep -E "^(PASS|FAIL|ERROR)"
	grep -q "^PASS" $(BUILD)/icarus/bridge_run.log
	vvp -n $(BUILD)/icarus/regs.vvp | tee $(BUILD)/icarus/regs_run.log | grep -E "^(PASS|FAIL|ERROR)"
	grep -q "^PASS" $(BUILD)/icarus/regs_run.log

# The resync request never reaches the core side during an access, from any
# power-up state. The slow_core task must fail, which shows the assertion can.
resync_proof: resync.sby resync_check.sv resync_env.sv $(RTL_FILES)
	mkdir -p $(BUILD)
	sby -f --prefix $(BUILD)/resync resync.sby > $(BUILD)/resync.log
	grep -E "DONE" $(BUILD)/resync.log

# Late first synchronizer stage and the one-cycle proofs, outside CI (about
# 3 h 20 min on one thread, of which ports_exact_fast_core takes 2 h 51 min).
# The three late tasks are expected to fail and the others to pass, and sby
# returns non-zero for any other result. The other tasks of late_sync.sby ran
# out of time undecided.
LATE_TASKS := resync_late ports_late_prove ports_late_replay \
              ports_exact_fast_core ports_exact_helper

late_sync: late_sync.sby access_env.sv held_start.sv fields_loaded.sv sync_jitter.sv resync_check.sv resync_env.sv $(RTL_FILES)
	mkdir -p $(BUILD)
	@for task in $(LATE_TASKS); do \
	  sby -f --prefix $(BUILD)/late_sync late_sync.sby $$task > $(BUILD)/late_sync_$$task.log; \
	  status=$$?; grep -E "summary: (engine|  failed)|DONE" $(BUILD)/late_sync_$$task.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Quick synthesis and worst register path of each unit
UNITS := fbc_regs fbc_apb_bridge

synth:
	mkdir -p $(BUILD)/lib
	for group in AO INVBUF OA SIMPLE; do \
	  for f in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_LVT_SS_nldm_*.lib.gz; do \
	    zcat $$f > $(BUILD)/lib/$$(basename $$f .gz); done; done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(BUILD)/lib/
	for unit in $(UNITS); do \
	  cd $(ROOT) && UNIT=$$unit BUILD=$(BUILD) \
	    yosys -q -c tests/unit/control/synth.tcl -l $(BUILD)/$$unit.synth.log || exit 1; \
	  UNIT=$$unit BUILD=$(BUILD) sta -no_splash -exit tests/unit/control/sta.tcl \
	    > $(BUILD)/$$unit.sta.rpt || exit 1; \
	  grep -E "Chip area|cells$$" $(BUILD)/$$unit.stat; \
	  grep -E "^(wns|slack)" $(BUILD)/$$unit.sta.rpt | head -1; \
	done
