# ------------------------------------------------------------------------------
# checks.mk    Project checks on RTL, netlists and databases
# ------------------------------------------------------------------------------
# Included by the Makefile. Each check takes the newest layout there is, the
# final database once it exists and the placed one before that.

BUILD ?= build/fbc

CHECK_SYNTH  ?= $(BUILD)/1_synth.v
CHECK_PLACED ?= $(BUILD)/4_place.odb
CHECK_DESIGN ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(CHECK_PLACED))

.PHONY: check-scan-shift check-reset-x check-strip-depth check-vt-mix report-repair report-placement \
        estimate-gap test-checks link-views dump-database clock-path

check-scan-shift:
	scripts/check_scan_shift.sh $(CHECK_DESIGN)

# Both runs are made, so that a failing RTL run still shows the gate-level one
check-reset-x:
	@status=0; \
	  scripts/check_reset_x.sh rtl || status=1; \
	  scripts/check_reset_x.sh $(CHECK_SYNTH) || status=1; \
	  exit $$status

check-strip-depth:
	scripts/check_strip_read_depth.sh $(CHECK_SYNTH) $(CHECK_DESIGN)

check-vt-mix:
	scripts/check_vt_mix.sh $(CHECK_DESIGN)

# Repair cells of a database after the clock tree, classed by the pins they
# protect. The earlier stages' databases must sit beside it.
REPAIR_DB     ?= $(BUILD)/5_grt.odb
REPAIR_OUT    ?= build/repair
REPAIR_REPORT ?= $(REPAIR_OUT)/$(basename $(notdir $(REPAIR_DB))).txt

report-repair:
	@mkdir -p $(REPAIR_OUT)
	REPAIR_DB=$(REPAIR_DB) REPAIR_REPORT=$(REPAIR_REPORT) $(OPENROAD) scripts/report_repair.tcl \
	  > $(REPAIR_OUT)/$(basename $(notdir $(REPAIR_DB))).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) repair report' $(REPAIR_OUT)/$(basename $(notdir $(REPAIR_DB))).log \
	  || echo "FAIL repair report: no verdict, see $(REPAIR_OUT)/$(basename $(notdir $(REPAIR_DB))).log"; \
	  test -s $(REPAIR_REPORT) && cat $(REPAIR_REPORT); exit $$status

# Units against their floorplan regions, on the database named by PLACED_DB
report-placement:
	PLACED_DB=$(PLACED_DB) PLACEMENT_REPORT=$(BUILD)/reports/placement_$(basename $(notdir $(PLACED_DB))).txt \
	  $(OPENROAD) scripts/report_placement.tcl

# Stage estimates against extraction, on a routed database with its SPEF
# beside it. The report is kept in runs/.
GAP_DATABASE ?= $(BUILD)/6_final.odb
GAP_REPORT   ?= runs/estimate_gap.txt
GAP_LOG      := build/verif/estimate_gap/report_estimate_gap.log

estimate-gap:
	@mkdir -p $(dir $(GAP_LOG))
	GAP_DATABASE=$(GAP_DATABASE) GAP_REPORT=$(GAP_REPORT) \
	  openroad -no_init -exit -threads 4 scripts/report_estimate_gap.tcl > $(GAP_LOG) 2>&1 \
	  || (tail -20 $(GAP_LOG); exit 1)

test-checks:
	tests/scripts/run.sh $(CHECK_PLACED)

# The views of each corner linked in one session, as the chip reads them
link-views:
	@mkdir -p $(LOGS)
	@status=0; for corner in ss tt ff; do \
	  VIEWS=$(VIEWS) CORNER=$$corner $(OPENROAD) scripts/link_views.tcl > $(LOGS)/link_views_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|link|Error|\[ERROR)' $(LOGS)/link_views_$$corner.log; \
	done; exit $$status

# Placement, connectivity and guides of one database as text, to compare
# two builds of one stage
DUMP_DB  ?= $(BUILD)/5_grt.odb
DUMP_OUT ?= build/dump/$(basename $(notdir $(DUMP_DB)))

dump-database:
	@mkdir -p $(dir $(DUMP_OUT))
	DUMP_DB=$(DUMP_DB) DUMP_OUT=$(DUMP_OUT) openroad -no_init -exit -threads 2 scripts/dump_database.tcl
	@md5sum $(DUMP_OUT).place $(DUMP_OUT).nets

# Clock path stages of named instances, placement estimate against extraction
CLOCK_PATH_DB    ?= $(BUILD)/6_final.odb
CLOCK_PATH_INSTS ?= port_clock_branch_0

clock-path:
	CLOCK_PATH_DB=$(CLOCK_PATH_DB) CLOCK_PATH_INSTS='$(CLOCK_PATH_INSTS)' \
	  openroad -no_init -exit -threads 4 scripts/report_clock_path.tcl
