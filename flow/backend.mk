# ------------------------------------------------------------------------------
# backend.mk    Clock tree, routing, finishing, views and ECO stages
# ------------------------------------------------------------------------------
# Included by the Makefile, whose stage keys, KEY, OPENROAD and LOGS it uses.

ECO_BUILD    ?= build/fbc_eco
ROUTE_ANYWAY ?= 0
CORNERS      := ss tt ff
MODES        := func shift
# The signed-off database, from which the power analysis and the hand-off
# views are taken: the ECO's copy of the routed block (make eco), with the
# hold and port-clock buffers that the extracted parasitics call for.
SIGNED       := $(ECO_BUILD)
VIEWS        := $(SIGNED)/views

# The layout pictures need the GUI without a display
GUI_ENV := QT_QPA_PLATFORM=offscreen
TIMED    = /usr/bin/time -f "%e s %M KB" -o $(LOGS)/$(1).time

.PHONY: cts grt route finish views power eco backend

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------
$(KEYS)/cts.key: $(KEYS)/place.key FORCE
	@$(KEY) $@ -- flow/cts.tcl constraints/fbc.sdc $(OPENROAD_COMMON) $<

$(KEYS)/grt.key: $(KEYS)/cts.key FORCE
	@$(KEY) $@ -- flow/route.tcl constraints/fbc.sdc $(OPENROAD_COMMON) $<

$(KEYS)/route.key: $(KEYS)/grt.key FORCE
	@$(KEY) $@ -- flow/route.tcl $(OPENROAD_COMMON) $<

$(KEYS)/finish.key: $(KEYS)/route.key FORCE
	@$(KEY) $@ -- flow/finish.tcl constraints/fbc.sdc $(OPENROAD_COMMON) $<

$(KEYS)/eco.key: $(KEYS)/finish.key FORCE
	@$(KEY) $@ -- flow/eco.tcl flow/finish.tcl constraints/fbc.sdc $(OPENROAD_COMMON) $<

$(KEYS)/eco_clean.key: $(KEYS)/eco.key FORCE
	@$(KEY) $@ -- flow/eco_clean.tcl $(OPENROAD_COMMON) $<

$(KEYS)/eco_setup.key: $(KEYS)/eco_clean.key FORCE
	@$(KEY) $@ -- flow/eco_setup.tcl constraints/fbc.sdc $(OPENROAD_COMMON) $<

# Views and power follow the signed-off database, the ECO's
$(KEYS)/views.key: $(KEYS)/eco_setup.key FORCE
	@$(KEY) $@ -- flow/views.tcl constraints/fbc.sdc constraints/fbc_func.sdc \
	  constraints/fbc_shift.sdc $(OPENROAD_COMMON) $<

$(KEYS)/power.key: $(KEYS)/eco_setup.key FORCE
	@$(KEY) $@ -- flow/power.tcl $(OPENROAD_COMMON) $<

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------
$(BUILD)/5_cts.odb: $(KEYS)/cts.key | $(BUILD)/4_place.odb
	$(call TIMED,5_cts) $(OPENROAD) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 \
	  || (tail -20 $(LOGS)/5_cts.log; exit 1)
	@cat $(BUILD)/reports/5_cts_summary.txt

$(BUILD)/5_grt.odb: $(KEYS)/grt.key | $(BUILD)/5_cts.odb
	$(call TIMED,5_grt) env ROUTE_STEP=global $(GUI_ENV) $(OPENROAD) flow/route.tcl \
	  > $(LOGS)/5_grt.log 2>&1 || (tail -20 $(LOGS)/5_grt.log; exit 1)
	@cat $(BUILD)/reports/5_grt_summary.txt

# The detailed route refuses a global route with overflow or far from timing;
# ROUTE_ANYWAY=1 overrides that.
$(BUILD)/5_route.odb: $(KEYS)/route.key | $(BUILD)/5_grt.odb
	$(call TIMED,5_route) env ROUTE_STEP=detail ROUTE_ANYWAY=$(ROUTE_ANYWAY) $(OPENROAD) \
	  flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)
	@cat $(BUILD)/reports/5_route_summary.txt

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
FINAL := $(addprefix $(BUILD)/6_final,.odb .def .v .gds $(CORNERS:%=_%.spef))

$(FINAL) &: $(KEYS)/finish.key | $(BUILD)/5_route.odb
	$(call TIMED,6_finish) env $(GUI_ENV) $(OPENROAD) flow/finish.tcl \
	  > $(LOGS)/6_finish.log 2>&1 || (tail -20 $(LOGS)/6_finish.log; exit 1)
	@cat $(BUILD)/reports/6_final_summary.txt

$(LOGS)/6_power.log: $(KEYS)/power.key | $(SIGNED)/6_final.odb
	$(call TIMED,6_power) env BUILD_DIR=$(SIGNED) $(OPENROAD) flow/power.tcl > $@.tmp 2>&1 \
	  || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -E "^(Net|Worstcase IR drop|Percentage drop)" $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
$(VIEWS)/fbc_%.lib: $(KEYS)/views.key | $(SIGNED)/6_final.odb
	env BUILD_DIR=$(SIGNED) VIEW="liberty $*" $(OPENROAD) flow/views.tcl > $(LOGS)/6_views_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/6_views_$*.log; exit 1)

$(VIEWS)/fbc_%.sdc: $(KEYS)/views.key | $(SIGNED)/6_final.odb
	env BUILD_DIR=$(SIGNED) VIEW="sdc $*" $(OPENROAD) flow/views.tcl > $(LOGS)/6_views_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/6_views_$*.log; exit 1)

$(VIEWS)/fbc.lef $(VIEWS)/fbc_north_pins.txt &: $(KEYS)/views.key | $(SIGNED)/6_final.odb
	env BUILD_DIR=$(SIGNED) VIEW=abstract $(OPENROAD) flow/views.tcl > $(LOGS)/6_views_abstract.log 2>&1 \
	  || (tail -20 $(LOGS)/6_views_abstract.log; exit 1)

$(VIEWS)/fbc.v: $(SIGNED)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fbc_%.spef: $(SIGNED)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fbc.gds: $(SIGNED)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fbc.odb: $(SIGNED)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/kit_setup.sh: flow/kit_setup.sh | $(SIGNED)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

VIEW_FILES := $(CORNERS:%=$(VIEWS)/fbc_%.lib) $(MODES:%=$(VIEWS)/fbc_%.sdc) \
              $(CORNERS:%=$(VIEWS)/fbc_%.spef) $(VIEWS)/fbc.lef $(VIEWS)/fbc.v \
              $(VIEWS)/fbc.gds $(VIEWS)/fbc.odb $(VIEWS)/fbc_north_pins.txt \
              $(VIEWS)/kit_setup.sh

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# The ECO works on a copy of the frozen block's final database and leaves the
# frozen build as it is. Its route is kept as 5_route_eco.odb,
# eco_clean.tcl reroutes the neighbourhood of any violation that it leaves,
# and eco_setup.tcl mends setup on the rerouted wires by Vt swaps in place.
$(ECO_BUILD)/5_route_eco.odb: $(KEYS)/eco.key | $(BUILD)/6_final.odb
	$(call TIMED,7_eco) env ECO_DIR=$(ECO_BUILD) $(OPENROAD) flow/eco.tcl \
	  > $(LOGS)/7_eco.log 2>&1 || (tail -20 $(LOGS)/7_eco.log; exit 1)
	mv $(ECO_BUILD)/5_route.odb $@

$(ECO_BUILD)/5_route_clean.odb: $(KEYS)/eco_clean.key | $(ECO_BUILD)/5_route_eco.odb
	$(call TIMED,7_eco_clean) env ECO_DIR=$(ECO_BUILD) $(OPENROAD) flow/eco_clean.tcl \
	  > $(LOGS)/7_eco_clean.log 2>&1 || (tail -20 $(LOGS)/7_eco_clean.log; exit 1)
	@grep -E "^(ECO route markers|Nets rerouted|Detailed route violations)" $(LOGS)/7_eco_clean.log
	mv $(ECO_BUILD)/5_route.odb $@

$(ECO_BUILD)/5_route.odb: $(KEYS)/eco_setup.key | $(ECO_BUILD)/5_route_clean.odb
	env ECO_DIR=$(ECO_BUILD) ECO_SETUP_STEP=find $(OPENROAD) flow/eco_setup.tcl \
	  > $(LOGS)/7_eco_setup.log 2>&1 || (tail -20 $(LOGS)/7_eco_setup.log; exit 1)
	env ECO_DIR=$(ECO_BUILD) ECO_SETUP_STEP=apply $(OPENROAD) flow/eco_setup.tcl \
	  >> $(LOGS)/7_eco_setup.log 2>&1 || (tail -20 $(LOGS)/7_eco_setup.log; exit 1)
	@grep -E "^(rerouted|swapped|slew|Slew|Vt swaps)" $(LOGS)/7_eco_setup.log

$(addprefix $(ECO_BUILD)/6_final,.odb .def .v .gds $(CORNERS:%=_%.spef)) &: $(ECO_BUILD)/5_route.odb
	env BUILD_DIR=$(ECO_BUILD) $(GUI_ENV) $(OPENROAD) flow/finish.tcl \
	  > $(LOGS)/7_eco_finish.log 2>&1 || (tail -20 $(LOGS)/7_eco_finish.log; exit 1)
	@cat $(ECO_BUILD)/reports/6_final_summary.txt

# ------------------------------------------------------------------------------
# Shorthands
# ------------------------------------------------------------------------------
cts:     $(BUILD)/5_cts.odb
grt:     $(BUILD)/5_grt.odb
route:   $(BUILD)/5_route.odb
finish:  $(FINAL)
power:   $(LOGS)/6_power.log
views:   $(VIEW_FILES)
eco:     $(ECO_BUILD)/6_final.odb
backend: finish views power
