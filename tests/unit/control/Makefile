# ============================================================================
# Makefile  Unit tests of the register file and the APB bridge
# ============================================================================

ROOT       := $(abspath ../../..)
BUILD      ?= $(ROOT)/build/control
VERILATOR  ?= verilator
SEEDS      ?= 1 2 3 4 5 6 7 8
BRIDGE_RTL ?= $(ROOT)/rtl/fbc_apb_bridge.sv

# core_clk and pclk periods in ps: the rated pair, two slow cores, slow pclk
RATIOS     ?= 909:10000 16000:10000 40000:10000 909:50000

COMMON     := $(ROOT)/rtl/fbc_pkg.sv $(ROOT)/rtl/fbc_reset_sync.sv \
              $(ROOT)/rtl/fbc_clock_gate.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv \
              $(BRIDGE_RTL) $(ROOT)/rtl/fbc_regs.sv
RTL_FILES := $(ROOT)/rtl/fbc_sync.sv $(COMMON)

# Random initial values in every flop, so power-up is tested from any state.
# Verilator 5.046 loses a fork's sync variable when it splits the bridge
# bench over several C++ files, so the output stays in one file.
SIM_FLAGS := --binary --timing --output-split 0 --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-ZERODLY lint.vlt --x-assign unique --x-initial unique

# The realignment check of the bridge (realign_check.sv), read at the
# bench's end. It names the bridge's own signals, so it binds to the bridge
# of release 1.2 only: bridge_release builds without it.
REALIGN   ?= +define+REALIGN_CHECK realign_check.sv

.PHONY: test lint bridge bridge_jitter bridge_release bridge_coverage regs four_state resync_proof late_sync synth

test: lint bridge bridge_jitter regs four_state crossing_ci

lint:
	$(VERILATOR) --lint-only -Wall --top-module fbc_apb_bridge lint.vlt $(RTL_FILES)
	$(VERILATOR) --lint-only -Wall --top-module fbc_regs lint.vlt $(RTL_FILES)

# Both benches bind realign_check.sv into the bridge
$(BUILD)/bridge/Vbridge_tb: bridge_tb.sv realign_check.sv $(RTL_FILES)
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) $(REALIGN) --top-module bridge_tb -Mdir $(BUILD)/bridge \
	  -o Vbridge_tb $(RTL_FILES) bridge_tb.sv

# Same bench with synchronizers that resolve a changing input late at random
$(BUILD)/jitter/Vbridge_tb: bridge_tb.sv realign_check.sv sync_jitter.sv $(COMMON)
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) $(REALIGN) --top-module bridge_tb -Mdir $(BUILD)/jitter \
	  -o Vbridge_tb sync_jitter.sv $(COMMON) bridge_tb.sv

$(BUILD)/regs/Vregs_tb: regs_tb.sv $(RTL_FILES)
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module regs_tb -Mdir $(BUILD)/regs \
	  -o Vregs_tb $(RTL_FILES) regs_tb.sv

# Every seed at every ratio, then both power-up orders at each ratio. Odd
# seeds release the core reset first.
define run_bridge
	@failed=0; \
	for ratio in $(RATIOS); do \
	  core=$${ratio%:*}; pclk=$${ratio#*:}; orders=""; \
	  for s in $(SEEDS); do \
	    log=$(BUILD)/$(2)_$${core}_$${pclk}_$$s.log; \
	    $(1) +seed=$$s +core_ps=$$core +pclk_ps=$$pclk +verilator+seed+$$s \
	      +verilator+rand+reset+2 > $$log; \
	    grep -E "^(PASS|FAIL)" $$log; \
	    orders="$$orders $$(grep -o "^PASS.* power-up [a-zA-Z]* first" $$log | sed 's/.* power-up //; s/ first//')"; \
	    grep -q "^PASS" $$log || failed=$$((failed + 1)); \
	  done; \
	  for order in core APB; do \
	    echo "$$orders" | grep -qw $$order \
	      || { echo "FAIL no passing run with power-up $$order first at $$ratio"; failed=$$((failed + 1)); }; \
	  done; \
	done; \
	[ $$failed -eq 0 ]
endef

bridge: $(BUILD)/bridge/Vbridge_tb
	$(call run_bridge,$<,bridge)

bridge_jitter: $(BUILD)/jitter/Vbridge_tb
	$(call run_bridge,$<,jitter)

# Both benches on the bridge of release 1.1, outside CI. It fails in the
# cases that the bench record lists.
RELEASE_COMMIT := 04a6322f7cfef5f54a1a45bcecf2ac6efc954ac9

bridge_release:
	mkdir -p $(BUILD)/release
	git -C $(ROOT) show $(RELEASE_COMMIT):rtl/fbc_apb_bridge.sv > $(BUILD)/release/fbc_apb_bridge.sv
	$(MAKE) -k bridge bridge_jitter BRIDGE_RTL=$(BUILD)/release/fbc_apb_bridge.sv \
	  BUILD=$(BUILD)/release REALIGN=

# Line and branch coverage of the bridge over both benches, pass or fail
$(BUILD)/coverage/%/Vbridge_tb: bridge_tb.sv sync_jitter.sv $(RTL_FILES)
	mkdir -p $(BUILD)/coverage
	$(VERILATOR) $(SIM_FLAGS) --coverage-line --top-module bridge_tb -Mdir $(BUILD)/coverage/$* \
	  -o Vbridge_tb $(if $(filter jitter,$*),sync_jitter.sv,$(ROOT)/rtl/fbc_sync.sv) $(COMMON) bridge_tb.sv

bridge_coverage: $(BUILD)/coverage/plain/Vbridge_tb $(BUILD)/coverage/jitter/Vbridge_tb
	@rm -f $(BUILD)/coverage/*.dat
	@for bench in plain jitter; do \
	  for ratio in $(RATIOS); do \
	    core=$${ratio%:*}; pclk=$${ratio#*:}; \
	    for s in $(SEEDS); do \
	      $(BUILD)/coverage/$$bench/Vbridge_tb +seed=$$s +core_ps=$$core +pclk_ps=$$pclk \
	        +verilator+seed+$$s +verilator+rand+reset+2 \
	        +verilator+coverage+file+$(BUILD)/coverage/$${bench}_$${core}_$${pclk}_$$s.dat \
	        | grep -E "^(PASS|FAIL)"; \
	    done; \
	  done; \
	done
	verilator_coverage --write-info $(BUILD)/coverage/bridge.info $(BUILD)/coverage/*.dat
	awk -v file=$(notdir $(BRIDGE_RTL)) '/^SF:/ { keep = index($$0, file) > 0 } \
	  keep && /^DA:/ { split(substr($$0, 4), field, ","); lines++; lines_hit += (field[2] > 0) } \
	  keep && /^BRDA:/ { split(substr($$0, 6), field, ","); branches++; \
	                     branches_hit += (field[4] != "-" && field[4] > 0) } \
	  END { if (lines == 0 || branches == 0) exit 1; \
	        printf "%s lines %d of %d (%.1f%%), branches %d of %d (%.1f%%)\n", file, \
	          lines_hit, lines, 100 * lines_hit / lines, \
	          branches_hit, branches, 100 * branches_hit / branches }' \
	  $(BUILD)/coverage/bridge.info

regs: $(BUILD)/regs/Vregs_tb
	@$< +verilator+rand+reset+2 | tee $(BUILD)/regs.log | grep -E "^(PASS|FAIL|ERROR)"
	@grep -q "^PASS" $(BUILD)/regs.log

# Both benches in Icarus, where every flop starts unknown
four_state: bridge_tb.sv regs_tb.sv toggles_power_up.sv $(RTL_FILES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s bridge_tb -s toggles_power_up -o $(BUILD)/icarus/bridge.vvp $(RTL_FILES) bridge_tb.sv \
	  toggles_power_up.sv 2> $(BUILD)/icarus/bridge.log
	iverilog -g2012 -o $(BUILD)/icarus/regs.vvp $(RTL_FILES) regs_tb.sv 2> $(BUILD)/icarus/regs.log
	vvp -n $(BUILD)/icarus/bridge.vvp +seed=3 +accesses=3000 | tee $(BUILD)/icarus/bridge_run.log | grep -E "^(PASS|FAIL|ERROR)"
	grep -q "^PASS" $(BUILD)/icarus/bridge_run.log
	vvp -n $(BUILD)/icarus/regs.vvp | tee $(BUILD)/icarus/regs_run.log | grep -E "^(PASS|FAIL|ERROR)"
	grep -q "^PASS" $(BUILD)/icarus/regs_run.log

# The bounded crossing check of the proof set, which holds the resync
# property of the crossing with the port checks
crossing_ci:
	$(MAKE) -f crossing.mk crossing_ci

# Release 1.1's resync proof, which names release 1.1's signals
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
