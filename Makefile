# ------------------------------------------------------------------------------
# Makefile    Build flow of the fbc block
# ------------------------------------------------------------------------------
# Every stage is keyed on the content of its scripts, settings and inputs, and
# on the key of the stage before it. An unchanged stage is not rerun.

# Empty LANES keeps the top's own default (4); LANES=8 overrides it
LANES     ?=
NUM_CORES ?= 8
DESIGN    ?= design.json
BUILD     ?= build/fbc

KIT   := build/kit
KEYS  := $(BUILD)/keys
LOGS  := $(BUILD)/logs

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
YOSYS    := yosys
KEY      := flow/stage_key.sh

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)

export FLOW_HOME
export BUILD_DIR := $(BUILD)
export NUM_CORES
export LANES
export DESIGN_FILES

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan pdn gplace place check-floorplan test-flow ci-flow early clean-flow FORCE

all: place

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------
OPENROAD_COMMON := flow/settings.tcl flow/load.tcl

# The kit serves every build, so its key lives beside it
$(KIT)/setup.key: FORCE
	@$(KEY) $@ FLOW_HOME=$(FLOW_HOME) -- flow/kit_setup.sh

# The key holds design.json's file list, not the file itself, whose bench
# section does not reach the netlist
$(KEYS)/synth.key: $(KIT)/setup.key FORCE
	@$(KEY) $@ LANES=$(LANES) -- flow/synth.tcl flow/synth_netlist.tcl flow/settings.tcl \
	  $(DESIGN_FILES) $<

$(KEYS)/floorplan.key: $(KEYS)/synth.key FORCE
	@$(KEY) $@ -- flow/floorplan.tcl flow/scan.tcl $(OPENROAD_COMMON) $<

$(KEYS)/pdn.key: $(KEYS)/floorplan.key FORCE
	@$(KEY) $@ -- flow/pdn.tcl $(OPENROAD_COMMON) $<

$(KEYS)/gplace.key: $(KEYS)/pdn.key FORCE
	@$(KEY) $@ -- flow/gplace.tcl flow/scan.tcl constraints/fbc.sdc $(OPENROAD_COMMON) $<

$(KEYS)/place.key: $(KEYS)/gplace.key FORCE
	@$(KEY) $@ -- flow/place.tcl constraints/fbc.sdc $(OPENROAD_COMMON) $<

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(KIT)/manifest.sha256: $(KIT)/setup.key
	@mkdir -p $(LOGS)
	flow/kit_setup.sh $(KIT) > $(LOGS)/0_kit.log 2>&1 || (tail -5 $(LOGS)/0_kit.log; exit 1)

$(BUILD)/1_synth.v: $(KEYS)/synth.key | $(KIT)/manifest.sha256
	@test -n "$(DESIGN_FILES)" || (echo "$(DESIGN) lists no files" >&2; exit 1)
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	$(YOSYS) -c flow/synth_netlist.tcl > $(LOGS)/1_synth_netlist.log 2>&1 \
	  || (tail -20 $(LOGS)/1_synth_netlist.log; exit 1)
	@cat $(BUILD)/reports/synth_units.txt

$(BUILD)/2_floorplan.odb: $(KEYS)/floorplan.key | $(BUILD)/1_synth.v
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(BUILD)/3_pdn.odb: $(KEYS)/pdn.key | $(BUILD)/2_floorplan.odb
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(BUILD)/4_gplace.odb: $(KEYS)/gplace.key | $(BUILD)/3_pdn.odb
	$(OPENROAD) flow/gplace.tcl > $(LOGS)/4_gplace.log 2>&1 || (tail -20 $(LOGS)/4_gplace.log; exit 1)

$(BUILD)/4_place.odb: $(KEYS)/place.key | $(BUILD)/4_gplace.odb
	$(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || (tail -20 $(LOGS)/4_place.log; exit 1)
	@cat $(BUILD)/reports/4_place_summary.txt

kit:       $(KIT)/manifest.sha256
synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
gplace:    $(BUILD)/4_gplace.odb
place:     $(BUILD)/4_place.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
PLACED_DB ?= $(BUILD)/4_place.odb

check-floorplan:
	FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(LOGS)/check_floorplan.log; exit $$status

test-flow:
	tests/flow/run.sh $(PLACED_DB)

ci-flow: gplace
	$(MAKE) check-floorplan PLACED_DB=$(BUILD)/4_gplace.odb
	$(MAKE) test-flow PLACED_DB=$(BUILD)/4_gplace.odb

early: gplace
	signoff run signoff/fbc.toml --early $(BUILD)/4_gplace.odb --out $(BUILD)/signoff_early

clean-flow:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Tests and continuous integration
# ------------------------------------------------------------------------------
UNIT_TESTS := codepath refpath ports control

unit-tests:
	@mkdir -p $(addprefix build/,$(UNIT_TESTS))
	@for unit in $(UNIT_TESTS); do $(MAKE) -C tests/unit/$$unit test || exit 1; done

bench:
	tests/run_bench.sh

# Runs at eight lanes, which the sign-off's bench does not build
LANES8_RUNS ?= +test=rate_late_reads +test=rate_one_tile +test=error_hang +test=abandon_burst \
               +test=narrow_stall +test=drop_follow +test=discard_follow

bench-lanes8:
	LANES=8 tests/run_bench.sh $(LANES8_RUNS)

# The test command of the README. The flow stops at global placement, and
# sign-off runs its function groups and its early check on that database.
# Once the kit is set up, two lanes run side by side, so that CI stays near
# its 20-minute aim: the sources' checks (model, cases, unit benches with the
# bridge's bounded crossing proofs, the eight-lane bench runs, sign-off's
# function groups and the four-state reset check) and the layout's (the flow,
# then sign-off --early beside the project's checks on the placed database).
# Each lane stops at its first failure, and make fails if either does. Within
# a lane a step runs alone (-j1).
ci: kit
	$(MAKE) -j2 --output-sync=line ci-sources ci-layout

ci-sources:
	python3 model/fbc_model.py selftest
	python3 tests/gen_cases.py --check
	$(MAKE) -j1 unit-tests
	$(MAKE) -j1 bench-lanes8
	signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants --out build/ci/function
	scripts/check_reset_x.sh rtl

ci-layout:
	$(MAKE) -j1 ci-flow
	$(MAKE) ci-early ci-placed-checks

ci-early:
	signoff run signoff/fbc.toml --early $(BUILD)/4_gplace.odb --out build/ci/early

ci-placed-checks:
	$(MAKE) -j1 check-strip-depth CHECK_DESIGN=$(BUILD)/4_gplace.odb
	$(MAKE) -j1 check-scan-shift CHECK_DESIGN=$(BUILD)/4_gplace.odb
	$(MAKE) -j1 test-checks CHECK_PLACED=$(BUILD)/4_gplace.odb

# The whole sign-off: every stage from a clean checkout to GDS, the views and
# the power analysis, then the sign-off command with the project's own checks
# on the signed-off layout beside it (they read only finished files, and the
# sign-off command leaves the cores that they use idle for most of its run).
# SIGNOFF_ARGS passes options such as --record to the sign-off command.
SIGNED_DB    = $(SIGNED)/6_final.odb
SIGNOFF_ARGS ?=

own-checks:
	@status=0; \
	  $(MAKE) check-floorplan PLACED_DB=$(SIGNED_DB) || status=1; \
	  $(MAKE) check-scan-shift check-reset-x check-strip-depth check-vt-mix \
	    CHECK_DESIGN=$(SIGNED_DB) || status=1; \
	  $(MAKE) link-views || status=1; \
	  exit $$status

signoff-block: eco views power
	@mkdir -p $(LOGS)
	@status=0; \
	  $(MAKE) own-checks > $(LOGS)/own_checks.log 2>&1 & checks=$$!; \
	  $(call TIMED,8_signoff) signoff run signoff/fbc.toml $(SIGNOFF_ARGS) || status=1; \
	  wait $$checks || status=1; \
	  echo "Project checks ($(LOGS)/own_checks.log):"; \
	  grep -E '^(PASS|FAIL|check_floorplan|link)' $(LOGS)/own_checks.log; \
	  exit $$status

# The bridge's crossing proofs start first, on the cores that the 8-thread flow
# leaves free, since they need only the RTL.
signoff:
	@mkdir -p $(LOGS)
	@status=0; \
	  $(MAKE) bridge-proofs > $(LOGS)/bridge_proofs.log 2>&1 & proofs=$$!; \
	  $(MAKE) signoff-block || status=1; \
	  wait $$proofs || status=1; \
	  echo "Bridge proofs ($(LOGS)/bridge_proofs.log):"; \
	  grep -E '\] DONE \(' $(LOGS)/bridge_proofs.log; \
	  exit $$status

# The README's picture, from the newest database there is: the signed-off
# one once the ECO has run
PICTURE_DB ?= $(lastword $(wildcard $(BUILD)/5_grt.odb $(BUILD)/6_final.odb $(SIGNED_DB)))

picture:
	DB=$(PICTURE_DB) PICTURE=runs/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Crossing proofs of the APB bridge. Each sby task stops at its own time-out,
# and an undecided task fails. One task at a time, the set took about 6 h.
PROOF_JOBS ?= 5

bridge-proofs:
	$(MAKE) -C tests/unit/control -f crossing.mk -k -j $(PROOF_JOBS) crossing

.PHONY: unit-tests bench bench-lanes8 ci ci-sources ci-layout ci-early ci-placed-checks signoff signoff-block \
        own-checks picture bridge-proofs

-include flow/backend.mk
include scripts/checks.mk
