# ------------------------------------------------------------------------------
# eco_bridge.mk    Release 1.2: the bridge crossing ECO
# ------------------------------------------------------------------------------
# Included by the Makefile. Release 1.1's sources and scripts stay as they
# are, so its database is rebuilt exactly. The ECO's RTL and tests are a
# patch, applied to a copy in build/eco_src, and its layout starts from
# release 1.1's signed-off database.

ECO_SRC      := build/eco_src
BRIDGE       ?= build/fbc_eco12
BRIDGE_EDIT  := $(BRIDGE)/edit
BRIDGE_KEYS  := $(BRIDGE)/keys
BRIDGE_VIEWS := $(BRIDGE)/views
ECO_DESIGN   := $(ECO_SRC)/design.json
ECO_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
BRIDGE_FINAL := $(addprefix $(BRIDGE)/6_final,.odb .def .v .gds $(CORNERS:%=_%.spef))
BRIDGE_VIEW_FILES := $(CORNERS:%=$(BRIDGE_VIEWS)/fbc_%.lib) $(MODES:%=$(BRIDGE_VIEWS)/fbc_%.sdc) \
                     $(CORNERS:%=$(BRIDGE_VIEWS)/fbc_%.spef) $(BRIDGE_VIEWS)/fbc.lef \
                     $(BRIDGE_VIEWS)/fbc.v $(BRIDGE_VIEWS)/fbc.gds $(BRIDGE_VIEWS)/fbc.odb \
                     $(BRIDGE_VIEWS)/fbc_north_pins.txt $(BRIDGE_VIEWS)/kit_setup.sh

.PHONY: eco-src bridge-eco bridge-eco-stages bridge-views bridge-power bridge-proofs \
        bridge-own-checks signoff-eco12 handoff-delta bridge-ci rerouted-nets

# The patched copy is remade on every call; unchanged files keep their dates
eco-src:
	eco/source.sh $(ECO_SRC)

# The copy must exist before its file list is read, so the stages run in a
# second make
bridge-eco: eco-src
	$(MAKE) bridge-eco-stages

bridge-eco-stages: $(BRIDGE_FINAL) bridge-views bridge-power

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------
$(BRIDGE_KEYS)/synth.key: $(KIT)/setup.key FORCE
	@$(KEY) $@ LANES=$(LANES) -- flow/synth.tcl flow/synth_netlist.tcl flow/settings.tcl \
	  $(ECO_DESIGN) $(ECO_FILES) $<

$(BRIDGE_KEYS)/edit.key: $(BRIDGE_KEYS)/synth.key $(KEYS)/eco.key FORCE
	@$(KEY) $@ -- flow/eco_bridge.tcl eco/bridge_cells.py flow/scan.tcl $(OPENROAD_COMMON) \
	  $(BRIDGE_KEYS)/synth.key $(KEYS)/eco.key

$(BRIDGE_KEYS)/repair.key: $(BRIDGE_KEYS)/edit.key FORCE
	@$(KEY) $@ -- flow/eco.tcl flow/finish.tcl constraints/fbc.sdc $(OPENROAD_COMMON) $<

$(BRIDGE_KEYS)/views.key: $(BRIDGE_KEYS)/repair.key FORCE
	@$(KEY) $@ -- flow/views.tcl constraints/fbc.sdc constraints/fbc_func.sdc \
	  constraints/fbc_shift.sdc $(OPENROAD_COMMON) $<

$(BRIDGE_KEYS)/power.key: $(BRIDGE_KEYS)/repair.key FORCE
	@$(KEY) $@ -- flow/power.tcl $(OPENROAD_COMMON) $<

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The whole block is synthesized, as the flow does, and this netlist is the
# ECO's synthesized netlist for sign-off. Only its bridge enters the layout.
$(BRIDGE)/1_synth.v: $(BRIDGE_KEYS)/synth.key | $(KIT)/manifest.sha256
	@mkdir -p $(BRIDGE)/logs
	env BUILD_DIR=$(BRIDGE) DESIGN_FILES="$(ECO_FILES)" $(YOSYS) -c flow/synth.tcl \
	  > $(BRIDGE)/logs/1_synth.log 2>&1 || (tail -20 $(BRIDGE)/logs/1_synth.log; exit 1)
	env BUILD_DIR=$(BRIDGE) $(YOSYS) -c flow/synth_netlist.tcl \
	  > $(BRIDGE)/logs/1_synth_netlist.log 2>&1 || (tail -20 $(BRIDGE)/logs/1_synth_netlist.log; exit 1)

# ------------------------------------------------------------------------------
# Edit, repair and finishing
# ------------------------------------------------------------------------------
# The edit copies the patched bridge into release 1.1's database and routes
# the changed nets. Release 1.1's timing ECO (flow/eco.tcl, unchanged) then
# mends setup and hold at SS, TT and FF on the edit's extracted parasitics.
$(BRIDGE_EDIT)/5_route.odb: $(BRIDGE_KEYS)/edit.key | $(ECO_BUILD)/6_final.odb $(BUILD)/1_synth.v $(BRIDGE)/1_synth.v
	@mkdir -p $(BRIDGE)/logs $(BRIDGE_EDIT)
	python3 eco/bridge_cells.py $(BUILD)/1_synth.v u_apb_bridge. > $(BRIDGE_EDIT)/bridge_old.tcl
	python3 eco/bridge_cells.py $(BRIDGE)/1_synth.v u_apb_bridge. > $(BRIDGE_EDIT)/bridge_new.tcl
	$(call TIMED,7_bridge_edit) env FROZEN_DIR=$(ECO_BUILD) BUILD_DIR=$(BRIDGE_EDIT) \
	  $(OPENROAD) flow/eco_bridge.tcl > $(BRIDGE)/logs/7_bridge_edit.log 2>&1 \
	  || (tail -20 $(BRIDGE)/logs/7_bridge_edit.log; exit 1)
	@grep -E "^(Registers|Nets:|Core chains|Scan links|Dead cells|Cells added|Detailed route)" \
	  $(BRIDGE)/logs/7_bridge_edit.log

$(addprefix $(BRIDGE_EDIT)/6_final,.odb .def .v .gds $(CORNERS:%=_%.spef)) &: $(BRIDGE_EDIT)/5_route.odb
	env BUILD_DIR=$(BRIDGE_EDIT) $(GUI_ENV) $(OPENROAD) flow/finish.tcl \
	  > $(BRIDGE)/logs/7_bridge_edit_finish.log 2>&1 || (tail -20 $(BRIDGE)/logs/7_bridge_edit_finish.log; exit 1)
	@cat $(BRIDGE_EDIT)/reports/6_final_summary.txt

$(BRIDGE)/5_route.odb: $(BRIDGE_KEYS)/repair.key | $(BRIDGE_EDIT)/6_final.odb
	$(call TIMED,7_bridge_repair) env BUILD_DIR=$(BRIDGE_EDIT) ECO_DIR=$(BRIDGE) $(OPENROAD) flow/eco.tcl \
	  > $(BRIDGE)/logs/7_bridge_repair.log 2>&1 || (tail -20 $(BRIDGE)/logs/7_bridge_repair.log; exit 1)

$(BRIDGE_FINAL) &: $(BRIDGE)/5_route.odb
	env BUILD_DIR=$(BRIDGE) $(GUI_ENV) $(OPENROAD) flow/finish.tcl \
	  > $(BRIDGE)/logs/7_bridge_finish.log 2>&1 || (tail -20 $(BRIDGE)/logs/7_bridge_finish.log; exit 1)
	@cat $(BRIDGE)/reports/6_final_summary.txt

# ------------------------------------------------------------------------------
# Views and power of release 1.2
# ------------------------------------------------------------------------------
$(BRIDGE)/logs/6_power.log: $(BRIDGE_KEYS)/power.key | $(BRIDGE)/6_final.odb
	env BUILD_DIR=$(BRIDGE) $(OPENROAD) flow/power.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -E "^(Net|Worstcase IR drop|Percentage drop)" $@

$(BRIDGE_VIEWS)/fbc_%.lib: $(BRIDGE_KEYS)/views.key | $(BRIDGE)/6_final.odb
	env BUILD_DIR=$(BRIDGE) VIEW="liberty $*" $(OPENROAD) flow/views.tcl > $(BRIDGE)/logs/6_views_$*.log 2>&1 \
	  || (tail -20 $(BRIDGE)/logs/6_views_$*.log; exit 1)

$(BRIDGE_VIEWS)/fbc_%.sdc: $(BRIDGE_KEYS)/views.key | $(BRIDGE)/6_final.odb
	env BUILD_DIR=$(BRIDGE) VIEW="sdc $*" $(OPENROAD) flow/views.tcl > $(BRIDGE)/logs/6_views_$*.log 2>&1 \
	  || (tail -20 $(BRIDGE)/logs/6_views_$*.log; exit 1)

$(BRIDGE_VIEWS)/fbc.lef $(BRIDGE_VIEWS)/fbc_north_pins.txt &: $(BRIDGE_KEYS)/views.key | $(BRIDGE)/6_final.odb
	env BUILD_DIR=$(BRIDGE) VIEW=abstract $(OPENROAD) flow/views.tcl > $(BRIDGE)/logs/6_views_abstract.log 2>&1 \
	  || (tail -20 $(BRIDGE)/logs/6_views_abstract.log; exit 1)

$(BRIDGE_VIEWS)/fbc.v: $(BRIDGE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(BRIDGE_VIEWS)/fbc_%.spef: $(BRIDGE)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(BRIDGE_VIEWS)/fbc.gds: $(BRIDGE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(BRIDGE_VIEWS)/fbc.odb: $(BRIDGE)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(BRIDGE_VIEWS)/kit_setup.sh: flow/kit_setup.sh | $(BRIDGE)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

bridge-views: $(BRIDGE_VIEW_FILES)
bridge-power: $(BRIDGE)/logs/6_power.log

# ------------------------------------------------------------------------------
# Crossing proofs of the patched bridge
# ------------------------------------------------------------------------------
# Each sby task stops at its own time-out, and an undecided task fails. One
# task at a time, the set took about 6 h, so make signoff starts it first, on
# the cores that the 8-thread flow leaves free.
PROOF_JOBS ?= 5

bridge-proofs: eco-src
	$(MAKE) -C $(ECO_SRC)/tests/unit/control -f crossing.mk -k -j $(PROOF_JOBS) crossing

# The same properties bounded, the patched bridge's benches on two seeds at
# each clock ratio, and the ECO configuration's sources, for CI
bridge-ci: eco-src
	$(MAKE) -C $(ECO_SRC)/tests/unit/control -f crossing.mk crossing_ci
	$(MAKE) -C $(ECO_SRC)/tests/unit/control lint bridge bridge_jitter SEEDS="1 2"
	signoff run signoff/fbc_eco12.toml --only lock,design --out build/ci/eco12

# ------------------------------------------------------------------------------
# Sign-off of release 1.2
# ------------------------------------------------------------------------------
# The project's own checks on the ECO's database, with the ECO's copy of the
# four-state reset check on the patched RTL, its synthesized netlist and its
# routed netlist
BRIDGE_DB := $(BRIDGE)/6_final.odb

bridge-own-checks:
	@mkdir -p $(BRIDGE)/logs
	@status=0; \
	  $(MAKE) check-floorplan PLACED_DB=$(BRIDGE_DB) || status=1; \
	  $(MAKE) check-scan-shift check-strip-depth check-vt-mix \
	    CHECK_DESIGN=$(BRIDGE_DB) CHECK_SYNTH=$(BRIDGE)/1_synth.v || status=1; \
	  eco/check_reset_x.sh $(ECO_SRC)/rtl build/verif/reset_x_eco12/rtl || status=1; \
	  eco/check_reset_x.sh $(BRIDGE)/1_synth.v build/verif/reset_x_eco12/synth || status=1; \
	  eco/check_reset_x.sh $(BRIDGE)/6_final.v build/verif/reset_x_eco12/final || status=1; \
	  $(MAKE) link-views VIEWS=$(BRIDGE_VIEWS) LOGS=$(BRIDGE)/logs || status=1; \
	  exit $$status

signoff-eco12:
	@mkdir -p $(BRIDGE)/logs
	@status=0; \
	  $(MAKE) bridge-own-checks > $(BRIDGE)/logs/own_checks.log 2>&1 & checks=$$!; \
	  /usr/bin/time -f "%e s %M KB" -o $(BRIDGE)/logs/8_signoff.time \
	    signoff run signoff/fbc_eco12.toml $(SIGNOFF_ARGS) || status=1; \
	  wait $$checks || status=1; \
	  echo "Project checks on release 1.2 ($(BRIDGE)/logs/own_checks.log):"; \
	  grep -E '^(PASS|FAIL|check_floorplan|link)' $(BRIDGE)/logs/own_checks.log; \
	  exit $$status

# Nets that the ECO and its repair added, removed and rerouted, from the
# sign-off's frozen dumps
rerouted-nets:
	python3 scripts/report_rerouted_nets.py build/signoff/fbc_eco12/frozen/start.def \
	  build/signoff/fbc_eco12/frozen/final.def --edited $(BRIDGE)/edit/reports/7_bridge_changes.tsv

# Sections for the integration notes, from release 1.1's and 1.2's views
handoff-delta: bridge-views views
	python3 scripts/report_handoff_delta.py $(VIEWS) $(BRIDGE_VIEWS) --rules eco/handoff_rules.txt \
	  --out $(BRIDGE)/handoff_delta.rst
