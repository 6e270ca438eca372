# Timing notes on a finished layout, included by the Makefile

# NOTES_LAYOUT names the layout folder and NOTES_SDC the sign-off SDC of the
# part. NOTES_SPEF may name other parasitics of the same layout, such as
# sign-off's SS file, and the results then carry its name. The notes read a
# finished layout and never start a stage, so a missing input stops them.
NOTES_LAYOUT ?= $(BUILD)
NOTES_SDC ?= constraints/chest_func.sdc
NOTES_SPEF ?= $(NOTES_LAYOUT)/6_final.spef
NOTES_OUT ?= $(NOTES_LAYOUT)/notes
NOTES_TAG ?= $(if $(filter $(NOTES_LAYOUT)/6_final.spef,$(NOTES_SPEF)),,_$(basename $(notdir $(NOTES_SPEF))))
NOTES_PERIOD = $(shell sed -n 's/^set core_period \([0-9][0-9]*\).*/\1/p' $(NOTES_SDC) 2>/dev/null)

# report file, script, netlist, parasitics
notes_timer = CHEST_NETLIST=$(3) CHEST_SPEF=$(4) CHEST_SDC=$(NOTES_SDC) CHEST_REPORT=$(1) \
	$(TIMER) $(2) > $(basename $(1)).log 2>&1

define notes_period_known
	@test -n "$(NOTES_PERIOD)" || { echo "$@: $(NOTES_SDC) sets no core_period"; exit 1; }
	@mkdir -p $(NOTES_OUT)
endef

# bad run that must stop with a verdict: report file, script, netlist, parasitics, verdict
define notes_must_fail
	@if $(call notes_timer,$(1),$(2),$(3),$(4)); then \
		echo "$@: $(2) passed a bad input"; exit 1; \
	fi
	@grep -q "$(5)" $(basename $(1)).log \
		|| { tail -5 $(basename $(1)).log; echo "$@: $(2) stopped without a verdict"; exit 1; }
	@grep "FAIL" $(basename $(1)).log
endef

.PHONY: accumulator-sta accumulator-sta-bad sync-resolution sync-resolution-bad

# accumulator loop
ACCUMULATOR_NOTE = $(NOTES_OUT)/accumulator_$(NOTES_PERIOD)$(NOTES_TAG).txt
accumulator-sta: scripts/accumulator_sta.tcl scripts/check_accumulator.py
	$(notes_period_known)
	$(call notes_timer,$(ACCUMULATOR_NOTE),scripts/accumulator_sta.tcl,$(NOTES_LAYOUT)/6_final.v,$(NOTES_SPEF)) \
		|| { tail -5 $(basename $(ACCUMULATOR_NOTE)).log; exit 1; }
	python3 scripts/check_accumulator.py $(ACCUMULATOR_NOTE)

# A SPEF that holds no net leaves the loop timed without wires, as the router's
# plain extraction does inside its own session, and must fail. So must a
# SPEF that is not there.
NO_WIRES := tests/cases/accumulator/no_wires.spef
accumulator-sta-bad: scripts/accumulator_sta.tcl $(NO_WIRES)
	$(notes_period_known)
	$(call notes_must_fail,$(NOTES_OUT)/bad_missing.txt,$<,$(NOTES_LAYOUT)/6_final.v,$(NOTES_OUT)/missing.spef,FAIL missing)
	$(call notes_must_fail,$(NOTES_OUT)/bad_no_wires.txt,$<,$(NOTES_LAYOUT)/6_final.v,$(NO_WIRES),have no SPEF net)
	@echo "$@: failed as expected"

# synchronizers
SYNC_NOTE = $(NOTES_OUT)/sync_resolution_$(NOTES_PERIOD)$(NOTES_TAG).txt
sync-resolution: scripts/sync_resolution.tcl
	$(notes_period_known)
	$(call notes_timer,$(SYNC_NOTE),scripts/sync_resolution.tcl,$(NOTES_LAYOUT)/6_final.v,$(NOTES_SPEF)) \
		|| { tail -5 $(basename $(SYNC_NOTE)).log; exit 1; }
	@cat $(SYNC_NOTE)

# A netlist in which one synchronizer's first flop has another name must fail
# the count.
sync-resolution-bad: scripts/sync_resolution.tcl tests/cases/sync/renamed_flop.sed
	$(notes_period_known)
	sed -f tests/cases/sync/renamed_flop.sed $(NOTES_LAYOUT)/6_final.v > $(NOTES_OUT)/renamed_flop.v
	$(call notes_must_fail,$(NOTES_OUT)/bad_renamed_flop.txt,$<,$(NOTES_OUT)/renamed_flop.v,$(NOTES_SPEF),synchronizers found)
	@echo "$@: failed as expected"
