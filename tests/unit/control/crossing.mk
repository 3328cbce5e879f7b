# ============================================================================
# crossing.mk  Formal proofs of the APB bridge crossing
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/control/crossing
RELEASE := 04a6322f7cfef5f54a1a45bcecf2ac6efc954ac9

SOURCES := crossing.sby crossing_env.sv crossing_check.sv realign_check.sv crossing_release_check.sv crossing_proof.sv sync_jitter.sv \
           $(ROOT)/rtl/fbc_sync.sv $(ROOT)/rtl/fbc_apb_bridge.sv $(ROOT)/rtl/fbc_reset_sync.sv

# Every task either proves or fails as its sby task expects, and sby returns
# non-zero for any other result, undecided included. The tasks marked
# induction prove their checks by k-induction with the invariants of
# crossing_proof.sv in about 2 s each, and invariant_covers shows that such
# runs reach marked reads and writes. rated is undecided at its 80 min
# timeout, which sets the time of the whole target. crossing_ci took
# 2 min 28 s on one thread beside other proof and flow jobs.
PATCHED_TASKS := any_ratio_wrong_fields any_ratio_error_performed any_ratio_performed_late \
                 any_ratio_replayed any_ratio_lost any_ratio_wrong_read_data rated \
                 rated_free_power_up any_ratio_release_rule any_ratio_presetn_held \
                 planted_realign planted_acknowledge covers invariant_covers
RELEASE_TASKS := release_resync release_unissued release_wrong_fields release_error \
                 release_power_up release_power_up_reach release_slow_core
CI_TASKS      := ci_rated ci_any_ratio ci_free_power_up ci_planted_realign \
                 ci_planted_acknowledge any_ratio any_ratio_replayed any_ratio_lost \
                 any_ratio_wrong_read_data

.PHONY: crossing crossing_release crossing_ci

crossing: $(addprefix $(BUILD)/,$(addsuffix .done,$(PATCHED_TASKS)))

crossing_release: $(addprefix $(BUILD)/,$(addsuffix .done,$(RELEASE_TASKS)))

crossing_ci: $(addprefix $(BUILD)/,$(addsuffix .done,$(CI_TASKS)))

# Release 1.1 bridge from its own commit
$(BUILD)/fbc_apb_bridge_1_1.sv:
	mkdir -p $(BUILD)
	if [ -f $(ROOT)/release/fbc_apb_bridge.sv ]; then cp $(ROOT)/release/fbc_apb_bridge.sv $@; \
	  else git -C $(ROOT) show $(RELEASE):rtl/fbc_apb_bridge.sv > $@; fi

# Planted faults. In the first the APB side toggles the align request with
# every access and the core realigns in the middle of one. In the second the
# acknowledge toggles in every state of an access.
$(BUILD)/fbc_apb_bridge_planted.sv: $(ROOT)/rtl/fbc_apb_bridge.sv
	mkdir -p $(BUILD)
	sed -e 's/(align_sync != echo_q) & (access_state_q == ACCESS_IDLE) & ~copy_again_q/(align_sync != echo_q) \& ~copy_again_q/' \
	    -e 's/request_d   = ~request_q;/request_d   = ~request_q; align_d = ~align_q;/' $< > $@
	[ $$(diff $< $@ | grep -c '^>') -eq 2 ]

$(BUILD)/fbc_apb_bridge_planted_acknowledge.sv: $(ROOT)/rtl/fbc_apb_bridge.sv
	mkdir -p $(BUILD)
	sed 's/(rst_n \&\& (access_state_q == ACCESS_ANSWER))/(rst_n \&\& (access_state_q != ACCESS_IDLE))/' $< > $@
	[ $$(diff $< $@ | grep -c '^>') -eq 1 ]

$(BUILD)/%.done: $(SOURCES) $(BUILD)/fbc_apb_bridge_1_1.sv $(BUILD)/fbc_apb_bridge_planted.sv \
                  $(BUILD)/fbc_apb_bridge_planted_acknowledge.sv
	rm -f $@
	sby -f -d $(BUILD)/$* crossing.sby $* > $(BUILD)/$*.log 2>&1; \
	  status=$$?; grep -E "summary: (engine|  failed)|DONE" $(BUILD)/$*.log; \
	  [ $$status -eq 0 ]
	touch $@
