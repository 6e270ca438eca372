# Load-count bench, included by the Makefile after power/gates.mk

# The locked bench's runs of LOADS_RUNS go through chest_loads_tb at both lane
# counts. A probe bound to every kit clock gate counts the edges that the gate
# passes in each slot, and the counts must match the lane count's table.
# Sign-off's mutant check runs the same bench on its flat netlist.
LOADS_RUNS := workload sweep_stalls pilots
LOADS_BUILD ?= $(CHECKS)/loads
LOADS_DESIGN := design.json
LOADS_BENCH = tb/models/ICGx1_ASAP7_75t_R.v \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOADS_DESIGN)"))["bench"]["files"]))') \
	power/chest_loads_tb.sv
LOADS_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(LOADS_DESIGN)"))["clocks"][0]["period_ns"])')

# table of a lane count: lanes. The 1.2 GHz grade has a one-lane table of its
# own (l1_1g2), since register accesses on the 4 ns reg_clk take more clk
# edges at 833 ps and move the intake gate's counts.
loads_table = tests/cases/loads/counts_l$(1).txt
LOADS_1G2_TABLE := tests/cases/loads/counts_l1_1g2.txt
LOADS_1G2_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design_1g2.json"))["clocks"][0]["period_ns"])')

# plusargs of a run of the design file's bench: run name
loads_plusargs = $(shell python3 -c 'import json, sys; \
	print(" ".join(run for run in json.load(open("$(LOADS_DESIGN)"))["bench"]["plusargs"] if run.split()[0] == "+test=" + sys.argv[1]))' $(1))

# RTL of a lane count: lanes
loads_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(if $(filter 2,$(1)),design_l2.json,design.json)"))["files"]))')

.PHONY: loads-check loads-table loads-check-bad

$(LOADS_BUILD)/l1/sources.f: FORCE
	@mkdir -p $(@D)
	@grep -q "^ *localparam int DEFAULT_LANES = 1;" rtl/chest_pkg.sv \
		|| { echo "$@: rtl/chest_pkg.sv is not the one-lane package"; exit 1; }
	@printf '%s\n' $(call loads_rtl,1) $(LOADS_BENCH) > $@

$(LOADS_BUILD)/l2/sources.f: $(L2_PACKAGE) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(call loads_rtl,2) $(LOADS_BENCH) > $@

# one run of the bench: lanes, run name, more plusargs, log, period (the design file's if empty)
define loads_run
	@test -n '$(call loads_plusargs,$(2))' || { echo "$@: no run $(2) in $(LOADS_DESIGN)"; exit 1; }
	$(call bench_passes,$(LOADS_BUILD)/l$(1)/sources.f,chest_loads_tb,$(4),$(call loads_plusargs,$(2)) +period_ns=$(or $(5),$(LOADS_PERIOD_NS)) $(3),^BENCH PASS)
	@if grep -H "BENCH FAIL" $(4); then echo "$(4): the run failed"; exit 1; fi
	@grep -q "^run .*, LANES = $(1)$$" $(4) || { echo "$(4): the run was not at $(1) lanes"; exit 1; }
	@grep -q "^loads: run $(2)\(,seed=[0-9]*\)\?, slot " $(4) || { echo "$(4): no slot was counted"; exit 1; }
endef

# check against the tables
loads-check: $(foreach lanes,1 2 1_1g2,$(foreach run,$(LOADS_RUNS),$(LOADS_BUILD)/l$(lanes)/$(run).passed))
	@echo "$@: $(words $^) runs matched $(call loads_table,1), $(call loads_table,2) and $(LOADS_1G2_TABLE)"

$(LOADS_BUILD)/l1/%.passed: $(LOADS_BUILD)/l1/sources.f FORCE
	@rm -f $@
	$(call loads_run,1,$*,+loads_table=$(call loads_table,1),$(@:.passed=.log))
	@touch $@

$(LOADS_BUILD)/l2/%.passed: $(LOADS_BUILD)/l2/sources.f FORCE
	@rm -f $@
	$(call loads_run,2,$*,+loads_table=$(call loads_table,2),$(@:.passed=.log))
	@touch $@

$(LOADS_BUILD)/l1_1g2/%.passed: $(LOADS_BUILD)/l1/sources.f FORCE
	@rm -f $@
	@mkdir -p $(@D)
	$(call loads_run,1,$*,+loads_table=$(LOADS_1G2_TABLE),$(@:.passed=.log),$(LOADS_1G2_PERIOD_NS))
	@touch $@

# tables from record runs
# The tables are committed and never made by a check. Only this target
# rewrites them, after a change to the RTL that moves the counts.
loads-table: $(foreach lanes,1 2 1_1g2,$(foreach run,$(LOADS_RUNS),$(LOADS_BUILD)/l$(lanes)/record/$(run).log))
	python3 power/loads.py 1 $(call loads_table,1) $(filter $(LOADS_BUILD)/l1/%,$^) --command "make loads-table"
	python3 power/loads.py 2 $(call loads_table,2) $(filter $(LOADS_BUILD)/l2/%,$^) --command "make loads-table"
	python3 power/loads.py 1 $(LOADS_1G2_TABLE) $(filter $(LOADS_BUILD)/l1_1g2/%,$^) --command "make loads-table"

$(LOADS_BUILD)/l1/record/%.log: $(LOADS_BUILD)/l1/sources.f FORCE
	@mkdir -p $(@D)
	$(call loads_run,1,$*,+loads_record,$@)

$(LOADS_BUILD)/l2/record/%.log: $(LOADS_BUILD)/l2/sources.f FORCE
	@mkdir -p $(@D)
	$(call loads_run,2,$*,+loads_record,$@)

$(LOADS_BUILD)/l1_1g2/record/%.log: $(LOADS_BUILD)/l1/sources.f FORCE
	@mkdir -p $(@D)
	$(call loads_run,1,$*,+loads_record,$@,$(LOADS_1G2_PERIOD_NS))

# bad tables and bad copies of the RTL
# A table that leaves a gate out, and one that names a gate the design lacks,
# must fail the one-lane workload. Each RTL copy carries a change that passes
# the locked bench's own checks. The derotator's gate enable reset to 1 must
# fail the counts. The Wiener filter's DM-RS request term stuck at 1 only adds
# tap loads, which a kit clock gate shows once the taps have gates of their
# own below u_wiener. Until the tables hold such a gate, that copy is run and
# its result printed.
LOADS_BAD := $(LOADS_BUILD)/bad

define newline


endef

# one copy and its runs: change, lanes, must be caught (yes or no)
define loads_bad_case
	@rm -rf $(LOADS_BAD)/$(1)_l$(2)
	@python3 tests/cases/loads/rtl_mutant.py $(LOADS_BAD)/$(1)_l$(2)/rtl --change $(1) --lanes $(2)
	@{ cat $(LOADS_BAD)/$(1)_l$(2)/rtl/rtl.f; printf '%s\n' $(LOADS_BENCH); } > $(LOADS_BAD)/$(1)_l$(2)/sources.f
	$(foreach run,$(LOADS_RUNS),@if $(call run_simulation,$(LOADS_BAD)/$(1)_l$(2)/sources.f,chest_loads_tb,$(LOADS_BAD)/$(1)_l$(2)/$(run).log,$(call loads_plusargs,$(run)) +period_ns=$(LOADS_PERIOD_NS) +loads_table=$(call loads_table,$(2))); then touch $(LOADS_BAD)/$(1)_l$(2)/$(run).passed; fi$(newline))
	@caught=0; \
	for run in $(LOADS_RUNS); do \
		log=$(LOADS_BAD)/$(1)_l$(2)/$$run.log; \
		grep -q "^BENCH PASS" $$log || { tail -5 $$log; echo "$$log: the locked bench did not pass on its own"; exit 1; }; \
		if [ ! -e $(LOADS_BAD)/$(1)_l$(2)/$$run.passed ] && grep -q "^loads: slot .*, the table has" $$log; then \
			grep -m2 -H "^loads: slot .*, the table has" $$log; caught=1; \
		fi; \
	done; \
	if [ $$caught = 1 ]; then echo "$(1) with LANES = $(2): caught by the counts"; \
	elif [ $(3) = yes ]; then echo "$@: the counts passed the change '$(1)' with LANES = $(2)"; exit 1; \
	else echo "$(1) with LANES = $(2): not caught, as expected while $(call loads_table,$(2)) has no clock gate below u_wiener"; fi
endef

# one run against a bad table, which must fail: table name, line it must print
define loads_bad_table
	@if $(call run_simulation,$(LOADS_BUILD)/l1/sources.f,chest_loads_tb,$(LOADS_BAD)/tables/$(1).log,$(call loads_plusargs,workload) +period_ns=$(LOADS_PERIOD_NS) +loads_table=$(LOADS_BAD)/tables/$(1).txt); then \
		echo "$(LOADS_BAD)/tables/$(1).log: the counts passed a bad table"; exit 1; fi
	@grep -m1 -H "$(2)" $(LOADS_BAD)/tables/$(1).log \
		|| { tail -5 $(LOADS_BAD)/tables/$(1).log; echo "$(LOADS_BAD)/tables/$(1).log: no line '$(2)'"; exit 1; }
endef

# rows of gates below u_wiener in a table: lanes
loads_tap_gates = $(shell awk '!/^\#/ && $$3 ~ /^u_wiener[.]/' $(call loads_table,$(1)) | wc -l)

loads-check-bad: $(L2_PACKAGE) $(call loads_table,1) $(call loads_table,2) $(LOADS_BUILD)/l1/sources.f
	@mkdir -p $(LOADS_BAD)/tables
	@awk '$$3 != "u_gate_wiener.u_icg"' $(call loads_table,1) > $(LOADS_BAD)/tables/left_out.txt
	@sed 's/ u_gate_wiener[.]u_icg / u_gate_wiener.u_spare /' $(call loads_table,1) > $(LOADS_BAD)/tables/renamed.txt
	$(call loads_bad_table,left_out,u_gate_wiener.u_icg is not in )
	$(call loads_bad_table,renamed,u_gate_wiener.u_spare of .* is not in the design)
	$(call loads_bad_case,derotator_gate,1,yes)
	$(call loads_bad_case,derotator_gate,2,yes)
	$(call loads_bad_case,requests,1,$(if $(filter-out 0,$(call loads_tap_gates,1)),yes,no))
	$(call loads_bad_case,requests,2,$(if $(filter-out 0,$(call loads_tap_gates,2)),yes,no))
	@echo "$@: failed as expected"

# CI proves the bad copies, which sign-off does not run.
ci: loads-check loads-check-bad
