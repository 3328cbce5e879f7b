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

.PHONY: test lint bridge bridge_jitter regs

test: lint bridge bridge_jitter regs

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
