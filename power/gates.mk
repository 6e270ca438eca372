# Unit clock gates, included by the Makefile after scripts/checks.mk

# Each bench run is made twice on the two-lane RTL, once as built and once with
# the gates of GATE_LISTS forced open, and the listed scopes must trace the same
# in both. A register that the open run loads while its gate is closed shows up
# as a difference. Traces are large, so they are removed after a pass and kept
# after a failure.
GATE_LISTS ?= power/unit_gates.txt power/held_gates.txt
GATE_BUILD ?= $(CHECKS)/gates
GATE_LIST := $(GATE_BUILD)/gate_list.txt
GATE_DESIGN := design_l2.json
GATE_RUNS ?= workload stalls paced settings reset_intake reset_output reset_reg fullscale framing pilots \
	phase_ramps sweep_stalls
GATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATE_DESIGN)"))["files"]))')
GATE_BENCH = tb/models/ICGx1_ASAP7_75t_R.v \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATE_DESIGN)"))["bench"]["files"]))')
GATE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(GATE_DESIGN)"))["clocks"][0]["period_ns"])')
GATE_WRAPPER := $(GATE_BUILD)/chest_gate_tb.sv

# plusargs of a run of the design file's bench: run name
gate_plusargs = $(shell python3 -c 'import json, sys; \
	print(" ".join(run for run in json.load(open("$(GATE_DESIGN)"))["bench"]["plusargs"] if run.split()[0] == "+test=" + sys.argv[1]))' $(1))

# both runs and their comparison: folder, source list, gate list, run name, more plusargs
define gate_runs
	@test -n '$(call gate_plusargs,$(4))' || { echo "$@: no run $(4) in $(GATE_DESIGN)"; exit 1; }
	@mkdir -p $(1)
	@rm -f $(1)/built.vcd $(1)/open.vcd $(1)/passed
	$(call bench_passes,$(2),chest_gate_tb,$(1)/built.log,$(call gate_plusargs,$(4)) $(5) $(simulation_trace_arrays) +gate_trace=$(1)/built.vcd,^BENCH PASS)
	$(call bench_passes,$(2),chest_gate_tb,$(1)/open.log,$(call gate_plusargs,$(4)) $(5) $(simulation_trace_arrays) +gate_trace=$(1)/open.vcd +open_gates,^BENCH PASS)
	@du -h $(1)/built.vcd $(1)/open.vcd
	@python3 power/gate_check.py compare $(3) $(1)/built.vcd $(1)/open.vcd > $(1)/compare.txt; \
		status=$$?; sed 's|^|$(1): |' $(1)/compare.txt; exit $$status
	@grep -q "^gate check: PASS" $(1)/compare.txt
	@rm $(1)/built.vcd $(1)/open.vcd
	@touch $(1)/passed
endef

.PHONY: gate-check gate-check-bad

# The lists are joined into one, rewritten only when it changes.
$(GATE_LIST): $(GATE_LISTS) FORCE
	@mkdir -p $(@D)
	@cat $(GATE_LISTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_WRAPPER): $(GATE_LIST) power/gate_check.py FORCE
	@mkdir -p $(@D)
	@python3 power/gate_check.py wrapper $(GATE_LIST) $@

$(GATE_BUILD)/two_lanes.f: $(GATE_WRAPPER) $(L2_PACKAGE) FORCE
	@printf '%s\n' $(GATE_RTL) $(GATE_BENCH) $(GATE_WRAPPER) > $@

# one lane, with the committed package in place of the two-lane copy
$(GATE_BUILD)/one_lane.f: $(GATE_WRAPPER) rtl/chest_pkg.sv FORCE
	@grep -q "^ *localparam int DEFAULT_LANES = 1;" rtl/chest_pkg.sv \
		|| { echo "$@: rtl/chest_pkg.sv is not the one-lane package"; exit 1; }
	@printf '%s\n' rtl/chest_pkg.sv $(filter-out $(L2_PACKAGE),$(GATE_RTL)) $(GATE_BENCH) $(GATE_WRAPPER) > $@

$(GATE_BUILD)/two_lanes/%/passed: $(GATE_BUILD)/two_lanes.f FORCE
	$(call gate_runs,$(@D),$<,$(GATE_LIST),$*,+period_ns=$(GATE_PERIOD_NS))

$(GATE_BUILD)/one_lane/%/passed: $(GATE_BUILD)/one_lane.f FORCE
	$(call gate_runs,$(@D),$<,$(GATE_LIST),$*,+period_ns=$(GATE_PERIOD_NS) $(call simulation_parameter,LANES,1))
	@grep -q "^run .*, LANES = 1$$" $(@D)/built.log || { echo "$@: the run was not at one lane"; exit 1; }

gate-check: $(addprefix $(GATE_BUILD)/two_lanes/,$(addsuffix /passed,$(GATE_RUNS))) \
		$(GATE_BUILD)/one_lane/workload/passed
	@echo "$@: $(words $^) runs of $(GATE_LIST) passed"

# A copy whose rotation gate enable has lost its JOINT phase must fail. The
# bench on that copy may fail on its own, so only the open run must pass.
GATE_BAD_LIST ?= tests/cases/gates/rotation.txt
GATE_BAD := $(GATE_BUILD)/bad

gate-check-bad: $(L2_PACKAGE)
	@mkdir -p $(GATE_BAD)
	@rm -f $(GATE_BAD)/built.vcd $(GATE_BAD)/open.vcd
	@python3 tests/cases/gates/enable_cut.py $(GATE_BAD)/rtl
	@python3 power/gate_check.py wrapper $(GATE_BAD_LIST) $(GATE_BAD)/chest_gate_tb.sv
	@{ cat $(GATE_BAD)/rtl/rtl.f; printf '%s\n' $(GATE_BENCH) $(GATE_BAD)/chest_gate_tb.sv; } > $(GATE_BAD)/sources.f
	@$(call run_simulation,$(GATE_BAD)/sources.f,chest_gate_tb,$(GATE_BAD)/built.log,$(call gate_plusargs,workload) \
		+period_ns=$(GATE_PERIOD_NS) $(simulation_trace_arrays) +gate_trace=$(GATE_BAD)/built.vcd) || true
	@grep -q "^BENCH" $(GATE_BAD)/built.log || { tail -5 $(GATE_BAD)/built.log; echo "$@: the run as built did not finish"; exit 1; }
	$(call bench_passes,$(GATE_BAD)/sources.f,chest_gate_tb,$(GATE_BAD)/open.log,$(call gate_plusargs,workload) \
		+period_ns=$(GATE_PERIOD_NS) $(simulation_trace_arrays) +gate_trace=$(GATE_BAD)/open.vcd +open_gates,^BENCH PASS)
	@grep -H "^BENCH" $(GATE_BAD)/built.log
	@if python3 power/gate_check.py compare $(GATE_BAD_LIST) $(GATE_BAD)/built.vcd $(GATE_BAD)/open.vcd \
			> $(GATE_BAD)/compare.txt; then \
		cat $(GATE_BAD)/compare.txt; echo "$@: the gate check passed a bad input"; exit 1; \
	fi
	@grep -q "^gate check: FAIL, .* differs at " $(GATE_BAD)/compare.txt \
		|| { cat $(GATE_BAD)/compare.txt; echo "$@: the check stopped without a difference"; exit 1; }
	@head -4 $(GATE_BAD)/compare.txt
	@rm $(GATE_BAD)/built.vcd $(GATE_BAD)/open.vcd
	@echo "$@: failed as expected"

# value of every unit gate over the slot period
GATE_VALUE_SCRIPT ?= power/gate_value.py
GATE_VALUE_LISTS := power/unit_gates.txt power/datapath_gates.txt
GATE_VALUE := $(GATE_BUILD)/value
GATE_VALUE_BAD_LIST ?= tests/cases/gates/no_registers.txt
gate_value_report = python3 $(GATE_VALUE_SCRIPT) report --gates $(1) --trace $(2) \
	--workload $(POWER_SIGNOFF)/power/instances.tsv --idle $(POWER_OUT)/idle_$(POWER_PERIOD).tsv \
	--idle-clock $(POWER_OUT)/idle_$(POWER_PERIOD)_clock.tsv --netlist $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_LIBERTY))

.PHONY: gate-value gate-value-bad

$(GATE_VALUE)/workload.vcd: $(L2_PACKAGE) $(GATE_VALUE_SCRIPT) $(GATE_VALUE_LISTS)
	@mkdir -p $(@D)
	@python3 $(GATE_VALUE_SCRIPT) wrapper $(@D)/chest_gate_value_tb.sv --gates $(GATE_VALUE_LISTS) --scopes power/unit_gates.txt
	@printf '%s\n' $(GATE_RTL) $(GATE_BENCH) $(@D)/chest_gate_value_tb.sv > $(@D)/sources.f
	$(call bench_passes,$(@D)/sources.f,chest_gate_value_tb,$(@D)/workload.log,$(call gate_plusargs,workload) \
		+period_ns=$(GATE_PERIOD_NS) $(simulation_trace_arrays) +gate_trace=$@,^BENCH PASS)

gate-value: $(GATE_VALUE)/workload.vcd
	@$(call gate_value_report,$(GATE_VALUE_LISTS),$<) > $(GATE_VALUE)/report.txt || { cat $(GATE_VALUE)/report.txt; exit 1; }
	@cat $(GATE_VALUE)/report.txt

# An SRAM wrapper's macro gate has no registers behind it, and an empty trace
# holds no clk edge: both must fail.
gate-value-bad: $(GATE_VALUE)/workload.vcd
	@: > $(GATE_VALUE)/empty.vcd
	@for fault in "$(GATE_VALUE_BAD_LIST) $<|no registers found" \
			"$(GATE_VALUE_LISTS) $(GATE_VALUE)/empty.vcd|is missing or empty"; do \
		inputs=$${fault%|*}; verdict=$${fault#*|}; \
		if $(call gate_value_report,$${inputs% *},$${inputs##* }) > $(GATE_VALUE)/bad.txt; then \
			echo "$@: the gate value passed a bad input"; exit 1; \
		fi; \
		grep "^gate value: FAIL .*$$verdict" $(GATE_VALUE)/bad.txt \
			|| { cat $(GATE_VALUE)/bad.txt; echo "$@: the gate value stopped without a verdict"; exit 1; }; \
	done
	@echo "$@: failed as expected"
