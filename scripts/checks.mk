# ------------------------------------------------------------------------------
# checks.mk    Project checks on RTL, netlists and databases
# ------------------------------------------------------------------------------
# Included by the Makefile. Each check takes the newest layout there is, the
# final database once it exists and the placed one before that.

BUILD ?= build/fbc

CHECK_SYNTH  ?= $(BUILD)/1_synth.v
CHECK_PLACED ?= $(BUILD)/4_place.odb
CHECK_DESIGN ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(CHECK_PLACED))

.PHONY: check-scan-shift check-reset-x check-strip-depth check-vt-mix estimate-gap test-checks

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
