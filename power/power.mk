# Power of a finished layout, idle and held, and sign-off's workload by unit and kind

# POWER_LAYOUT names the layout folder, POWER_PERIOD the clk period in ps and
# POWER_SIGNOFF the sign-off folder of the same part. The runs read a finished
# layout and never start a stage, so a missing input stops them.
POWER_LAYOUT ?= $(BUILD)
POWER_OUT ?= $(BUILD)/power
POWER_PERIOD ?= $(shell python3 -c 'import json; print(round(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"] * 1000))')
POWER_SIGNOFF ?= build/signoff/$(PART)
POWER_SDC_941 := constraints/chest_func.sdc
POWER_SDC_833 := constraints/chest_func_1g2.sdc
POWER_SDC ?= $(POWER_SDC_$(POWER_PERIOD))
POWER_PERIOD_NS = $(shell python3 -c 'print($(POWER_PERIOD) / 1000)')
POWER_NETLIST = $(POWER_LAYOUT)/6_final.v
POWER_SPEF = $(POWER_LAYOUT)/6_final.spef
POWER_LIBERTY = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))) \
	$(addprefix $(LIBERTY_DIR)/,fakeram_256x128.lib fakeram7_256x256.lib fakeram_256x64.lib)
POWER_BENCH_SOURCES := $(SRAM_MODELS) $(GATE_MODELS) power/chest_power_tb.sv
POWER_BENCH_PASS := power bench: PASS
POWER_RUN = +period_ns=$(POWER_PERIOD_NS)

.PHONY: power-idle power-held power-workload power-average power-idle-bad power-held-bad \
	power-breakdown-bad power-average-bad

define power_inputs_present
	@test -n "$(POWER_SDC)" || { echo "$@: no SDC for a clk period of $(POWER_PERIOD) ps"; exit 1; }
	@test -s $(POWER_NETLIST) && test -s $(POWER_SPEF) \
		|| { echo "$@: $(POWER_NETLIST) or $(POWER_SPEF) is missing"; exit 1; }
endef

# timer on a window's VCD: VCD, mode, table, clock-pin table, log
# Unit gates that must stay shut through an idle window, and the idle logic
# power that a layout may draw. A reference layout from before the unit gates
# takes POWER_SHUT_GATES=power/datapath_gates.txt and no goal.
POWER_SHUT_GATES ?= power/datapath_gates.txt power/unit_gates.txt
POWER_IDLE_GOAL ?= $(if $(filter chest_l2,$(PART)),1.58)

power_timer = CHEST_SHUT_GATES='$(POWER_SHUT_GATES)' \
	CHEST_NETLIST=$(POWER_NETLIST) CHEST_SPEF=$(POWER_SPEF) CHEST_SDC=$(POWER_SDC) \
	CHEST_PERIOD=$(POWER_PERIOD) CHEST_VCD=$(1) CHEST_VCD_SCOPE=chest_power_tb/dut CHEST_MODE=$(2) \
	CHEST_TABLE=$(3) CHEST_CLOCK_TABLE=$(4) $(TIMER) power/power_activity.tcl > $(5) 2>&1

power_breakdown = python3 power/power_breakdown.py $(1) $(2) $(addprefix --liberty ,$(POWER_LIBERTY))

# analysis that must fail: VCD, mode, table, log, verdict
define power_timer_fails
	@if $(call power_timer,$(1),$(2),$(3),,$(4)); then \
		echo "$@: the analysis passed a bad input"; exit 1; \
	fi
	@grep -q "$(5)" $(4) || { tail -5 $(4); echo "$@: the analysis stopped without a verdict"; exit 1; }
	@grep "power activity: FAIL" $(4)
endef

# The list is rewritten only when it changes, so that a finished window is
# not run again.
$(POWER_OUT)/sources.f: $(CHECKS)/cells.f $(POWER_BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@{ cat $(CHECKS)/cells.f; printf '%s\n' $(POWER_NETLIST) $(POWER_BENCH_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# idle and held windows
# The VCD is removed once the timer has read it, and kept after a failure,
# when the table is deleted.
$(POWER_OUT)/%_$(POWER_PERIOD).tsv: $(POWER_OUT)/sources.f $(POWER_BENCH_SOURCES) power/power_activity.tcl $(POWER_SDC)
	$(power_inputs_present)
	$(call bench_passes,$<,chest_power_tb,$(basename $@).log,+mode=$* $(POWER_RUN) +vcd=$(basename $@).vcd,$(POWER_BENCH_PASS))
	@grep "^power bench: window" $(basename $@).log
	$(call power_timer,$(basename $@).vcd,$*,$@,$(basename $@)_clock.tsv,$(basename $@)_activity.log) \
		|| { tail -5 $(basename $@)_activity.log; exit 1; }
	@grep "^power activity:" $(basename $@)_activity.log
	@rm $(basename $@).vcd

$(POWER_OUT)/%_$(POWER_PERIOD)_breakdown.txt: $(POWER_OUT)/%_$(POWER_PERIOD).tsv power/power_breakdown.py
	@$(call power_breakdown,$<,$(POWER_NETLIST)) --clock-table $(@D)/$*_$(POWER_PERIOD)_clock.tsv \
		$(if $(and $(filter idle,$*),$(POWER_IDLE_GOAL)),--logic-max $(POWER_IDLE_GOAL)) \
		--label "$* window, $(POWER_PERIOD) ps, $(POWER_LAYOUT)" > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@

power-idle power-held: power-%: $(POWER_OUT)/%_$(POWER_PERIOD)_breakdown.txt
	@cat $<

# sign-off's workload
POWER_WORKLOAD = $(POWER_OUT)/workload_$(notdir $(POWER_SIGNOFF)).txt
power-workload:
	@test -s $(POWER_SIGNOFF)/power/instances.tsv || { echo "$@: $(POWER_SIGNOFF)/power/instances.tsv is missing"; exit 1; }
	@test -s $(POWER_NETLIST) || { echo "$@: $(POWER_NETLIST) is missing"; exit 1; }
	@mkdir -p $(POWER_OUT)
	@$(call power_breakdown,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_NETLIST)) \
		--label "workload of $(POWER_SIGNOFF)" > $(POWER_WORKLOAD) || { cat $(POWER_WORKLOAD); exit 1; }
	@cat $(POWER_WORKLOAD)

# average over the slot period, one copy and four
POWER_AVERAGE = $(POWER_OUT)/average_$(notdir $(POWER_SIGNOFF)).txt
power-average: $(POWER_OUT)/idle_$(POWER_PERIOD).tsv power/power_average.py
	@test -s $(POWER_SIGNOFF)/report.json || { echo "$@: $(POWER_SIGNOFF)/report.json is missing"; exit 1; }
	@python3 power/power_average.py $(POWER_SIGNOFF)/report.json $< --idle-period-ps $(POWER_PERIOD) \
		--label "$(notdir $(POWER_SIGNOFF)), idle from $(POWER_LAYOUT) at $(POWER_PERIOD) ps" \
		> $(POWER_AVERAGE) || { cat $(POWER_AVERAGE); exit 1; }
	@cat $(POWER_AVERAGE)

# bad inputs
# An idle window that holds a slot must fail the bench, and the idle analysis
# of a held window, which has no clk activity, must fail the timer. A held run
# whose clk keeps toggling must fail both.
POWER_BAD := $(POWER_OUT)/bad
POWER_NO_CLOCK := FAIL no register clock pin of clk toggles
POWER_CLOCK_HELD := FAIL clk toggles in a held run

# A copy of the netlist whose output unit gate never closes must fail the
# idle analysis by name, and the idle table must fail a goal of a tenth of
# what it holds.
POWER_STUCK_GATE := u_output.u_gate_unit
define power_stuck_gate
	python3 tests/cases/power/stuck_gate.py $(POWER_NETLIST) $(POWER_BAD)/stuck_gate.v $(POWER_STUCK_GATE)
	@sed 's|^$(POWER_NETLIST)$$|$(POWER_BAD)/stuck_gate.v|' $(POWER_OUT)/sources.f > $(POWER_BAD)/stuck_gate.f
	@grep -q "^$(POWER_BAD)/stuck_gate.v$$" $(POWER_BAD)/stuck_gate.f || { echo "$@: no netlist line in $(POWER_OUT)/sources.f"; exit 1; }
	$(call bench_passes,$(POWER_BAD)/stuck_gate.f,chest_power_tb,$(POWER_BAD)/stuck_gate.log,+mode=idle $(POWER_RUN) +vcd=$(POWER_BAD)/stuck_gate.vcd,$(POWER_BENCH_PASS))
	$(call power_timer_fails,$(POWER_BAD)/stuck_gate.vcd,idle,$(POWER_BAD)/stuck_gate.tsv,$(POWER_BAD)/stuck_gate_activity.log,FAIL unit gates open in an idle run: $(POWER_STUCK_GATE))
	@rm -f $(POWER_BAD)/stuck_gate.vcd $(POWER_BAD)/stuck_gate.v
endef
define power_over_goal
	@test -s $(POWER_OUT)/idle_$(POWER_PERIOD).tsv || { echo "$@: $(POWER_OUT)/idle_$(POWER_PERIOD).tsv is missing"; exit 1; }
	@if $(call power_breakdown,$(POWER_OUT)/idle_$(POWER_PERIOD).tsv,$(POWER_NETLIST)) --logic-max 0.01 > $(POWER_BAD)/over_goal.txt; then \
		echo "$@: the breakdown passed a logic power over its goal"; exit 1; \
	fi
	@grep "^power breakdown: FAIL logic power" $(POWER_BAD)/over_goal.txt \
		|| { tail -3 $(POWER_BAD)/over_goal.txt; echo "$@: the goal stopped without a verdict"; exit 1; }
endef

power-idle-bad: $(POWER_OUT)/sources.f power/power_activity.tcl $(POWER_OUT)/idle_$(POWER_PERIOD).tsv
	$(power_inputs_present)
	@mkdir -p $(POWER_BAD)
	$(call bench_fails,$<,chest_power_tb,$(POWER_BAD)/slot.log,+mode=idle +bad_slot $(POWER_RUN) +vcd=$(POWER_BAD)/slot.vcd,power bench: FAIL)
	@rm -f $(POWER_BAD)/slot.vcd
	$(call bench_passes,$<,chest_power_tb,$(POWER_BAD)/no_clock.log,+mode=held $(POWER_RUN) +vcd=$(POWER_BAD)/no_clock.vcd,$(POWER_BENCH_PASS))
	$(call power_timer_fails,$(POWER_BAD)/no_clock.vcd,idle,$(POWER_BAD)/no_clock.tsv,$(POWER_BAD)/no_clock_activity.log,$(POWER_NO_CLOCK))
	@rm -f $(POWER_BAD)/no_clock.vcd
	$(power_stuck_gate)
	$(power_over_goal)
	@echo "$@: failed as expected"

power-held-bad: $(POWER_OUT)/sources.f power/power_activity.tcl
	$(power_inputs_present)
	@mkdir -p $(POWER_BAD)
	$(call bench_fails,$<,chest_power_tb,$(POWER_BAD)/clock.log,+mode=held +bad_clock $(POWER_RUN) +vcd=$(POWER_BAD)/clock.vcd,power bench: FAIL)
	$(call power_timer_fails,$(POWER_BAD)/clock.vcd,held,$(POWER_BAD)/clock.tsv,$(POWER_BAD)/clock_activity.log,$(POWER_CLOCK_HELD))
	@rm -f $(POWER_BAD)/clock.vcd
	@echo "$@: failed as expected"

# A netlist with a cell of no library, and a table with no rows, must fail
# the breakdown.
power-breakdown-bad: power/power_breakdown.py
	@mkdir -p $(POWER_BAD)
	@for fault in unknown_cell empty_table; do \
		if $(call power_breakdown,tests/cases/power/$$fault.tsv,tests/cases/power/$$fault.v) > $(POWER_BAD)/$$fault.txt; then \
			echo "$@: the breakdown passed a bad input ($$fault)"; exit 1; \
		fi; \
		grep -q "^power breakdown: FAIL" $(POWER_BAD)/$$fault.txt \
			|| { cat $(POWER_BAD)/$$fault.txt; echo "$@: the breakdown stopped without a verdict"; exit 1; }; \
		cat $(POWER_BAD)/$$fault.txt; \
	done
	@echo "$@: failed as expected"

# A sign-off report without the slot's cycles must fail the average.
power-average-bad: power/power_average.py
	@mkdir -p $(POWER_BAD)
	@if python3 power/power_average.py tests/cases/power/no_slot_cycles.json tests/cases/power/unknown_cell.tsv \
			--idle-period-ps 941 > $(POWER_BAD)/average.txt; then \
		echo "$@: the average passed a report without slot cycles"; exit 1; \
	fi
	@grep "^power average: FAIL .*bench_slot_cycles" $(POWER_BAD)/average.txt \
		|| { cat $(POWER_BAD)/average.txt; echo "$@: the average stopped without a verdict"; exit 1; }
	@echo "$@: failed as expected"

# workload power of a layout stage
# The bench's workload run is simulated on the netlist of one stage's database
# through power/chest_window_tb.sv, and each window of it is timed by the
# layout tool with wires estimated from the placement, or from the global
# routes at 4_groute. STAGE_POWER_LAYOUT names the layout folder and
# STAGE_POWER_STAGE the database in it. STAGE_POWER_SOURCES names the source
# tree that the layout was built from, this one when empty, whose RTL run
# times the windows. STAGE_POWER_SPEF may name the extracted parasitics of the
# same database, and each window is then also timed with them by
# power_activity.tcl. Like the runs above these never start a stage.
STAGE_POWER_LAYOUT ?= $(BUILD)
STAGE_POWER_STAGE ?= 2_place
STAGE_POWER_SOURCES ?=
STAGE_POWER_OUT ?= build/power_stage/$(PART)
STAGE_POWER_WINDOWS ?= output intake
STAGE_POWER_SPEF ?=
STAGE_POWER_DIR = $(STAGE_POWER_OUT)/$(STAGE_POWER_STAGE)
STAGE_POWER_DB = $(STAGE_POWER_LAYOUT)/$(STAGE_POWER_STAGE).odb
STAGE_POWER_PARASITICS = $(if $(filter 4_groute,$(STAGE_POWER_STAGE)),global_routing,placement)
STAGE_POWER_CLOCK_TREE = $(if $(filter 1_floorplan 2_place,$(STAGE_POWER_STAGE)),0,1)
STAGE_POWER_SCOPE := chest_window_tb/bench/dut

# The placed netlist is the flow's own, and the others are written from
# their database.
ifeq ($(STAGE_POWER_STAGE),2_place)
STAGE_POWER_NETLIST = $(STAGE_POWER_LAYOUT)/2_place.v
STAGE_POWER_WRITTEN =
else
STAGE_POWER_NETLIST = $(STAGE_POWER_DIR)/chest.v
STAGE_POWER_WRITTEN = $(STAGE_POWER_NETLIST)
endif

STAGE_POWER_PREFIX = $(if $(STAGE_POWER_SOURCES),$(STAGE_POWER_SOURCES)/)
STAGE_POWER_RTL = $(addprefix $(STAGE_POWER_PREFIX),$(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(STAGE_POWER_PREFIX)$(DESIGN_JSON)"))["files"]))'))
STAGE_POWER_PACKAGE = $(filter %chest_pkg.sv,$(STAGE_POWER_RTL))
STAGE_POWER_BENCH := $(SRAM_MODELS) $(BENCH_SOURCE) power/chest_window_tb.sv
STAGE_POWER_RUN = +test=workload $(POWER_RUN)

# Two lanes send one estimate a cycle, so the output window starts two sweeps
# of 1,584 beats into the first slot's output pass and holds three, 4.47 us at
# 941 ps. The set-up window holds the 4 us before the first slot's intake.
STAGE_POWER_OUTPUT_SKIP := 3168
STAGE_POWER_OUTPUT_CYCLES := 4752
STAGE_POWER_SETUP_CYCLES := 4251

.PHONY: power-stage power-stage-bad

# stage session on a window's VCD: database, VCD, table, log
stage_power_session = CHEST_STAGE_DB=$(1) CHEST_SDC=$(POWER_SDC) CHEST_VCD=$(2) CHEST_VCD_SCOPE=$(STAGE_POWER_SCOPE) \
	CHEST_PARASITICS=$(STAGE_POWER_PARASITICS) CHEST_CLOCK_TREE=$(STAGE_POWER_CLOCK_TREE) CHEST_TABLE=$(3) \
	$(call layout_session,power/stage_power.tcl,$(4))

# plusargs of a window of windows.txt: name, and a phase in place of its own
stage_power_window = $$(awk -v phase=$(2) '$$1 == "$(1)" { printf "+window_from_ns=%s +window_ns=%s +window_phase=%s", \
	$$2, $$3, phase == "" ? $$4 : phase }' $(STAGE_POWER_OUT)/windows.txt)

# phases of the RTL run
$(STAGE_POWER_OUT)/rtl.f: $(STAGE_POWER_RTL) $(STAGE_POWER_BENCH) FORCE
	@test -n "$(STAGE_POWER_PACKAGE)" || { echo "$@: no chest_pkg.sv among the RTL files"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(STAGE_POWER_RTL) tb/models/ICGx1_ASAP7_75t_R.v $(STAGE_POWER_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAGE_POWER_OUT)/phases.log: $(STAGE_POWER_OUT)/rtl.f $(STAGE_POWER_RTL) $(STAGE_POWER_BENCH)
	$(call bench_passes,$<,chest_window_tb,$@,$(STAGE_POWER_RUN),^BENCH PASS)
	@grep "^window bench: run of" $@

# windows: name, start and length in ns, phase, share of the run's cycles
# The list is rewritten only when it changes, so that a new RTL run with the
# same timing keeps every stage's windows.
$(STAGE_POWER_OUT)/windows.txt: $(STAGE_POWER_OUT)/phases.log
	@awk -v period=$(POWER_PERIOD_NS) -v skip=$(STAGE_POWER_OUTPUT_SKIP) -v span=$(STAGE_POWER_OUTPUT_CYCLES) \
			-v setup=$(STAGE_POWER_SETUP_CYCLES) ' \
		$$3 == "run" { total = $$5; cycles["intake"] = $$9; cycles["passes"] = $$11; cycles["output"] = $$13; cycles["other"] = $$15 } \
		$$3 == "slot" && $$4 == 0 { from[$$5] = $$7; count[$$5] = $$9 } \
		END { \
			if (!total || !("output" in count) || skip + span > count["output"] || from["intake"] < setup * period) exit 1; \
			printf "output %.3f %.3f output %.4f\n", from["output"] + skip * period, span * period, cycles["output"] / total; \
			printf "intake %.3f %.3f intake %.4f\n", from["intake"], count["intake"] * period, cycles["intake"] / total; \
			printf "passes %.3f %.3f passes %.4f\n", from["passes"], count["passes"] * period, cycles["passes"] / total; \
			printf "setup %.3f %.3f other %.4f\n", from["intake"] - setup * period, setup * period, cycles["other"] / total; \
		}' $< > $@.new || { rm -f $@.new; echo "$@: the first slot's phases in $< leave no room for the windows"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@cat $@

# stage inputs, checked by content
$(STAGE_POWER_DIR)/inputs.sum: FORCE
	@test -s $(STAGE_POWER_DB) || { echo "$@: $(STAGE_POWER_DB) is missing"; exit 1; }
	$(if $(STAGE_POWER_WRITTEN),,@test -s $(STAGE_POWER_NETLIST) || { echo "$@: $(STAGE_POWER_NETLIST) is missing"; exit 1; })
	@mkdir -p $(@D)
	@sha256sum $(STAGE_POWER_DB) $(if $(STAGE_POWER_WRITTEN),,$(STAGE_POWER_NETLIST)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAGE_POWER_DIR)/chest.v: $(STAGE_POWER_DIR)/inputs.sum power/stage_power.tcl
	CHEST_STAGE_DB=$(STAGE_POWER_DB) CHEST_STAGE_NETLIST=$@ $(call run_layout,power/stage_power.tcl,$(@D)/netlist.log)

$(STAGE_POWER_DIR)/sources.f: $(CHECKS)/cells.f $(STAGE_POWER_DIR)/inputs.sum $(STAGE_POWER_WRITTEN) $(STAGE_POWER_BENCH) FORCE
	@{ cat $(CHECKS)/cells.f; printf '%s\n' $(STAGE_POWER_PACKAGE) $(STAGE_POWER_NETLIST) $(SRAM_MODELS) $(GATE_MODELS) \
		$(BENCH_SOURCE) power/chest_window_tb.sv; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one window
# Extracted parasitics, where given, are read by the finished layout's timer
# in its idle mode, which only asks both clocks to run. The VCD is removed
# once read, and kept after a failure, when the table is deleted.
define stage_power_spef
	CHEST_NETLIST=$(STAGE_POWER_NETLIST) CHEST_SPEF=$(STAGE_POWER_SPEF) CHEST_SDC=$(POWER_SDC) CHEST_PERIOD=$(POWER_PERIOD) \
		CHEST_VCD=$(1).vcd CHEST_VCD_SCOPE=$(STAGE_POWER_SCOPE) CHEST_MODE=workload CHEST_TABLE=$(1)_spef.tsv \
		$(TIMER) power/power_activity.tcl > $(1)_spef_activity.log 2>&1 || { tail -5 $(1)_spef_activity.log; exit 1; }
	@grep "^power activity:" $(1)_spef_activity.log
	@$(call power_breakdown,$(1)_spef.tsv,$(STAGE_POWER_NETLIST)) --label "$(notdir $(1)) window, $(STAGE_POWER_SPEF)" \
		> $(1)_spef_breakdown.txt || { cat $(1)_spef_breakdown.txt; exit 1; }
endef

$(STAGE_POWER_DIR)/%.tsv: $(STAGE_POWER_DIR)/sources.f $(STAGE_POWER_DIR)/inputs.sum $(STAGE_POWER_OUT)/windows.txt \
		$(STAGE_POWER_BENCH) $(GATE_MODELS) power/stage_power.tcl $(POWER_SDC)
	@grep -q "^$* " $(STAGE_POWER_OUT)/windows.txt || { echo "$@: no window $* in $(STAGE_POWER_OUT)/windows.txt"; exit 1; }
	$(call bench_passes,$<,chest_window_tb,$(basename $@).log,$(STAGE_POWER_RUN) $(call stage_power_window,$*) \
		+vcd=$(basename $@).vcd,window bench: PASS)
	@grep "^window bench: window" $(basename $@).log
	$(call stage_power_session,$(STAGE_POWER_DB),$(basename $@).vcd,$@,$(basename $@)_power.log) \
		|| { tail -5 $(basename $@)_power.log; exit 1; }
	@grep "^stage power:" $(basename $@)_power.log
	$(if $(STAGE_POWER_SPEF),$(call stage_power_spef,$(basename $@)))
	@rm $(basename $@).vcd

.SECONDARY: $(foreach window,$(STAGE_POWER_WINDOWS),$(STAGE_POWER_DIR)/$(window).tsv)

$(STAGE_POWER_DIR)/%_breakdown.txt: $(STAGE_POWER_DIR)/%.tsv power/power_breakdown.py
	@$(call power_breakdown,$<,$(STAGE_POWER_NETLIST)) --label "$* window of $(STAGE_POWER_DB)" > $@.new \
		|| { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@

# summary
# Each window stands for its phase's cycles in the whole RTL run, and the
# weighted rows average the windows over the cycles that they stand for.
# Clock, registers and other cells are sign-off's groups of the kinds.
STAGE_POWER_TABLES = $(foreach window,$(STAGE_POWER_WINDOWS),$(STAGE_POWER_DIR)/$(window)_breakdown.txt \
	$(STAGE_POWER_DIR)/$(window)_power.log $(if $(STAGE_POWER_SPEF),$(STAGE_POWER_DIR)/$(window)_spef_breakdown.txt \
	$(STAGE_POWER_DIR)/$(window)_spef_activity.log))
STAGE_POWER_TITLE = $(STAGE_POWER_DB), wires from the $(subst _, ,$(STAGE_POWER_PARASITICS)), \
	$(if $(filter 1,$(STAGE_POWER_CLOCK_TREE)),with its clock tree,no clock tree (ideal clock pins, no tree buffers))

power-stage: $(foreach window,$(STAGE_POWER_WINDOWS),$(STAGE_POWER_DIR)/$(window)_breakdown.txt)
	@awk -v title="$(strip $(STAGE_POWER_TITLE))" -v period=$(POWER_PERIOD_NS) ' \
		FNR == 1 { name = FILENAME; sub(/.*\//, "", name); sub(/(_breakdown\.txt|_power\.log|_activity\.log)$$/, "", name); section = "" } \
		FILENAME ~ /phases\.log$$/ { if ($$3 == "run") run = $$5; next } \
		FILENAME ~ /windows\.txt$$/ { from[$$1] = $$2; span[$$1] = $$3; weight[$$1] = $$5; next } \
		/pins annotated from/ { share[name] = $$NF; gsub(/[()]/, "", share[name]); next } \
		/^by kind$$/ { section = "kind"; order[++windows] = name; next } \
		/^by unit$$/ { section = "unit"; next } \
		/^registers by clock$$/ { section = ""; next } \
		section == "" || NF < 2 || $$(NF - 1) !~ /^[0-9.]+$$/ { next } \
		section == "kind" && /^(clk tree|clock gates|gated-branch buffers|reg_clk tree)/ { clock[name] += $$(NF - 1) } \
		section == "kind" && /^registers/ { registers[name] += $$(NF - 1) } \
		section == "kind" && /^(hold buffers|combinational|spare cells)/ { other[name] += $$(NF - 1) } \
		section == "kind" && /^SRAM macros/ { sram[name] += $$(NF - 1) } \
		section == "unit" { if (!($$1 in seen)) { seen[$$1] = 1; units[++unit_count] = $$1 } unit[name, $$1] = $$(NF - 1) } \
		END { \
			print "stage power: " title; \
			format = "%-16s %9s %7s %7s %9s %7s %10s %12s %8s %7s %10s\n"; \
			printf format, "window", "from ns", "cycles", "weight", "total mW", "clock", "registers", "other cells", "logic", "SRAMs", "annotated"; \
			for (entry = 1; entry <= windows; entry++) { \
				window = order[entry]; base = window; kind = sub(/_spef$$/, "", base) ? "SPEF" : "estimate"; \
				logic = clock[window] + registers[window] + other[window]; \
				printf format, base (kind == "SPEF" ? ", SPEF" : ""), sprintf("%.1f", from[base]), \
					sprintf("%d", span[base] / period + 0.5), weight[base], sprintf("%.2f", logic + sram[window]), \
					sprintf("%.2f", clock[window]), sprintf("%.2f", registers[window]), sprintf("%.2f", other[window]), \
					sprintf("%.2f", logic), sprintf("%.2f", sram[window]), share[window]; \
				covered[kind] += weight[base]; \
				sum[kind, "clock"] += weight[base] * clock[window]; \
				sum[kind, "registers"] += weight[base] * registers[window]; \
				sum[kind, "other"] += weight[base] * other[window]; \
				sum[kind, "sram"] += weight[base] * sram[window]; \
				for (count = 1; count <= unit_count; count++) weighted[kind, units[count]] += weight[base] * unit[window, units[count]]; \
			} \
			kinds = split("estimate SPEF", list); \
			for (entry = 1; entry <= kinds; entry++) { \
				kind = list[entry]; \
				if (!(kind in covered)) continue; \
				clock_part = sum[kind, "clock"] / covered[kind]; register_part = sum[kind, "registers"] / covered[kind]; \
				other_part = sum[kind, "other"] / covered[kind]; sram_part = sum[kind, "sram"] / covered[kind]; \
				logic = clock_part + register_part + other_part; \
				printf format, "weighted" (kind == "SPEF" ? ", SPEF" : ""), "", "", sprintf("%.4f", covered[kind]), \
					sprintf("%.2f", logic + sram_part), sprintf("%.2f", clock_part), sprintf("%.2f", register_part), \
					sprintf("%.2f", other_part), sprintf("%.2f", logic), sprintf("%.2f", sram_part), ""; \
			} \
			printf "weight: share of the %d clk cycles of the RTL run spent in the phase of the window\n", run; \
			printf "weighted: the windows averaged over the %.1f%% of the run that they stand for\n", 100 * covered["estimate"]; \
			printf "\n%-22s", "unit, mW"; \
			for (entry = 1; entry <= windows; entry++) { label = order[entry]; sub(/_spef$$/, ",SPEF", label); printf " %13s", label } \
			for (entry = 1; entry <= kinds; entry++) if (list[entry] in covered) printf " %13s", list[entry] == "SPEF" ? "weighted,SPEF" : "weighted"; \
			printf "\n"; \
			for (count = 1; count <= unit_count; count++) { \
				printf "%-22s", units[count]; \
				for (entry = 1; entry <= windows; entry++) printf " %13.3f", unit[order[entry], units[count]]; \
				for (entry = 1; entry <= kinds; entry++) if (list[entry] in covered) \
					printf " %13.3f", weighted[list[entry], units[count]] / covered[list[entry]]; \
				printf "\n"; \
			} \
		}' $(STAGE_POWER_OUT)/phases.log $(STAGE_POWER_OUT)/windows.txt $(STAGE_POWER_TABLES) > $(STAGE_POWER_DIR)/summary.txt
	@cat $(STAGE_POWER_DIR)/summary.txt

# bad inputs
# The intake window claimed as output must fail the bench, and the RTL's dump
# of it, whose names are not the netlist's, must fail the session. A window
# with clk held low must fail both, and so must a missing database.
STAGE_POWER_BAD = $(STAGE_POWER_DIR)/bad

# session that must fail: database, VCD, log, verdict
define stage_power_fails
	@if $(call stage_power_session,$(1),$(2),$(STAGE_POWER_BAD)/table.tsv,$(3)); then \
		echo "$@: the session passed a bad input"; exit 1; \
	fi
	@grep -q "$(4)" $(3) || { tail -5 $(3); echo "$@: the session stopped without a verdict"; exit 1; }
	@grep "stage power: FAIL" $(3)
endef

power-stage-bad: $(STAGE_POWER_OUT)/rtl.f $(STAGE_POWER_OUT)/windows.txt $(STAGE_POWER_DIR)/sources.f power/stage_power.tcl
	@mkdir -p $(STAGE_POWER_BAD)
	$(call bench_fails,$<,chest_window_tb,$(STAGE_POWER_BAD)/rtl.log,$(STAGE_POWER_RUN) $(call stage_power_window,intake,output) \
		+vcd=$(STAGE_POWER_BAD)/rtl.vcd,window bench: FAIL)
	$(call stage_power_fails,$(STAGE_POWER_DB),$(STAGE_POWER_BAD)/rtl.vcd,$(STAGE_POWER_BAD)/rtl_power.log,FAIL only .* pins annotated)
	@rm -f $(STAGE_POWER_BAD)/rtl.vcd
	$(call bench_fails,$(STAGE_POWER_DIR)/sources.f,chest_window_tb,$(STAGE_POWER_BAD)/held.log,$(STAGE_POWER_RUN) \
		$(call stage_power_window,intake) +stop_clock +vcd=$(STAGE_POWER_BAD)/held.vcd,window bench: FAIL)
	$(call stage_power_fails,$(STAGE_POWER_DB),$(STAGE_POWER_BAD)/held.vcd,$(STAGE_POWER_BAD)/held_power.log,FAIL no register clock pin of clk toggles)
	$(call stage_power_fails,$(STAGE_POWER_BAD)/missing.odb,$(STAGE_POWER_BAD)/held.vcd,$(STAGE_POWER_BAD)/missing_power.log,FAIL missing)
	@rm -f $(STAGE_POWER_BAD)/held.vcd
	@echo "$@: failed as expected"

# two layouts side by side
# Sign-off's per-instance power of two layouts by unit and kind, with cells,
# drive, SLVT count, output wire capacitance and output toggles a cycle. Each
# layout is LABEL, instance table, routed netlist, TT SPEF and sign-off's
# activity script.
.PHONY: power-compare power-compare-bad
POWER_COMPARE ?=
POWER_COMPARE_OUT ?= $(POWER_OUT)/compare.txt

power-compare: power/compare_power.py power/power_breakdown.py
	@test -n "$(POWER_COMPARE)" || { echo "$@: POWER_COMPARE names no layouts"; exit 1; }
	@mkdir -p $(dir $(POWER_COMPARE_OUT))
	@python3 power/compare_power.py $(foreach layout,$(POWER_COMPARE),--layout $(subst :, ,$(layout))) \
		$(addprefix --liberty ,$(POWER_LIBERTY)) > $(POWER_COMPARE_OUT) || { cat $(POWER_COMPARE_OUT); exit 1; }
	@cat $(POWER_COMPARE_OUT)

# A netlist with a cell of no library must fail the comparison.
power-compare-bad: power/compare_power.py
	@mkdir -p $(POWER_BAD)
	@case=tests/cases/power/unknown_cell; \
	if python3 power/compare_power.py --layout bad $$case.tsv $$case.v none none --layout bad $$case.tsv $$case.v none none \
			$(addprefix --liberty ,$(POWER_LIBERTY)) > $(POWER_BAD)/compare.txt; then \
		echo "$@: the comparison passed a bad input"; exit 1; \
	fi
	@grep "^power comparison: FAIL" $(POWER_BAD)/compare.txt \
		|| { cat $(POWER_BAD)/compare.txt; echo "$@: the comparison stopped without a verdict"; exit 1; }
	@echo "$@: failed as expected"
