# Project checks beside sign-off, included by the Makefile

CHECKS ?= build/verif
CHECKS_FLOW ?= $(or $(BUILD),build/flow)
SYNTH_NETLIST ?= $(CHECKS_FLOW)/synth/chest.v
LAYOUT_NETLIST ?= $(CHECKS_FLOW)/2_place.v
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
TURNAROUND_NETLIST ?= $(LAYOUT_NETLIST)
VT_NETLIST ?= $(LAYOUT_NETLIST)
STITCH_LOG ?= $(CHECKS_FLOW)/place.log
TURNAROUND_LIMIT := 16

# sources of the checks
DESIGN_JSON ?= design.json
RTL_DIR ?= rtl
PACKAGE ?= $(RTL_DIR)/chest_pkg.sv
BENCH_SOURCE ?= tb/chest_tb.sv
CHECK_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v tb/models/fakeram_256x64.v
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_MODELS)/empty.v

.PHONY: own-checks reset-sim reset-sim-bad reset-sim-layout scan-sim scan-sim-bad turnaround-netlist \
	vt-mix vt-mix-bad bench-other-lanes bench-other-lanes-bad hold-buffers hold-buffers-bad \
	sram-clock-sim sram-clock-sim-bad zero-weight-bad

own-checks: reset-sim reset-sim-bad scan-sim scan-sim-bad turnaround-netlist vt-mix vt-mix-bad reset-sim-layout \
	bench-other-lanes bench-other-lanes-bad sram-clock-sim sram-clock-sim-bad zero-weight-bad \
	reset-edges reset-edges-bad weight-reset weight-reset-bad

# netlists written beside their layout database
$(CHECKS_FLOW)/2_place.v: $(CHECKS_FLOW)/2_place.odb ;
$(CHECKS_FLOW)/6_final.v: $(CHECKS_FLOW)/6_final.gds ;

# bench run that must pass: source list, top, log, plusargs, verdict line
define bench_passes
	@$(call run_simulation,$(1),$(2),$(3),$(4)) \
		|| { tail -n 10 $(3); echo "$(3): the run failed"; exit 1; }
	@grep -q "$(5)" $(3) || { tail -5 $(3); echo "$(3): no '$(5)' line"; exit 1; }
	@grep -H "$(5)" $(3)
endef

# bench run on a bad input that must fail: source list, top, log, plusargs, verdict line
define bench_fails
	@if $(call run_simulation,$(1),$(2),$(3),$(4)); then echo "$(3): the check passed a bad input"; exit 1; fi
	@grep -q "$(5)" $(3) || { tail -5 $(3); echo "$(3): the run stopped without a verdict"; exit 1; }
	@grep -m4 "$(subst FAIL,,$(5))" $(3) || true
	@echo "$(3): failed as expected"
endef

# kit cell models
# The kit models its RVT cells only. LVT and SLVT cells have the same
# functions, so their models are RVT copies renamed at run time in the build
# folder.
$(CHECKS)/cells.f: $(KIT_CELLS) scripts/checks.mk
	@test "$(words $(wildcard $(KIT_CELLS)))" -eq 6 \
		|| { echo "cell models: five kit files and empty.v expected in $(KIT_MODELS)"; exit 1; }
	@mkdir -p $(CHECKS)/cells
	@for model in $(KIT_CELLS); do \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CHECKS)/cells/lvt_$$(basename $$model); \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(CHECKS)/cells/slvt_$$(basename $$model); \
	done
	@for model in $(KIT_CELLS) $(addprefix $(CHECKS)/cells/lvt_,$(notdir $(KIT_CELLS))) \
			$(addprefix $(CHECKS)/cells/slvt_,$(notdir $(KIT_CELLS))); do \
		echo "$(call simulation_library,$$model)"; \
	done > $@
	@echo "$(simulation_netlist_options)" >> $@

# reset
# The clock-gate models start closed, in RTL and in the netlist, where they
# replace the kit's cells. The bank gates are ICGx5.
GATE_MODELS := tb/reset/ICGx1_ASAP7_75t_R.v scripts/models/ICGx5_ASAP7_75t_R.v
RESET_SOURCES := $(SRAM_MODELS) $(GATE_MODELS) tb/chest_reset_tb.sv

reset-sim: $(SYNTH_NETLIST) $(CHECKS)/cells.f
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(CHECK_RTL_FILES) $(RESET_SOURCES) > $(CHECKS)/reset/rtl.f
	$(call bench_passes,$(CHECKS)/reset/rtl.f,chest_reset_tb,$(CHECKS)/reset/rtl.log,,reset check: PASS)
	@{ cat $(CHECKS)/cells.f; printf '%s\n' $(SYNTH_NETLIST) $(RESET_SOURCES); } > $(CHECKS)/reset/synth.f
	$(call bench_passes,$(CHECKS)/reset/synth.f,chest_reset_tb,$(CHECKS)/reset/synth.log,,reset check: PASS)

# Only the stitched netlist drives the scan outputs, from the last flop of
# each chain.
reset-sim-layout: $(LAYOUT_NETLIST) $(CHECKS)/cells.f
	@mkdir -p $(CHECKS)/reset
	@{ cat $(CHECKS)/cells.f; printf '%s\n' $(LAYOUT_NETLIST) $(RESET_SOURCES); } > $(CHECKS)/reset/layout.f
	$(call bench_passes,$(CHECKS)/reset/layout.f,chest_reset_tb,$(CHECKS)/reset/layout.log,,reset check: PASS)

# An RTL copy whose rotation clock gate is not opened by reset must fail.
reset-sim-bad:
	@mkdir -p $(CHECKS)/reset_bad
	@python3 tests/cases/reset_override_cut.py $(CHECKS)/reset_bad/rtl
	@{ cat $(CHECKS)/reset_bad/rtl/rtl.f; printf '%s\n' $(RESET_SOURCES); } > $(CHECKS)/reset_bad/sources.f
	$(call bench_fails,$(CHECKS)/reset_bad/sources.f,chest_reset_tb,$(CHECKS)/reset_bad/run.log,,reset check: FAIL)

# SRAM clock gate
# The 256x64 wrapper on its own, with the macro and kit gate models.
SRAM_CLOCK_SOURCES := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tb/chest_sram_clock_tb.sv

sram-clock-sim:
	@mkdir -p $(CHECKS)/sram_clock
	@printf '%s\n' $(RTL_DIR)/chest_pkg.sv $(RTL_DIR)/chest_clock_gate.sv $(RTL_DIR)/chest_sram_256x64.sv $(SRAM_CLOCK_SOURCES) \
		> $(CHECKS)/sram_clock/sources.f
	$(call bench_passes,$(CHECKS)/sram_clock/sources.f,chest_sram_clock_tb,$(CHECKS)/sram_clock/run.log,,sram clock check: PASS)

# A wrapper copy whose macro clock gate is held open must fail.
sram-clock-sim-bad:
	@mkdir -p $(CHECKS)/sram_clock_bad
	@sed "/u_macro_clock/,/);/ s/\.enable([^)]*)/.enable(1'b1)/" $(RTL_DIR)/chest_sram_256x64.sv \
		> $(CHECKS)/sram_clock_bad/chest_sram_256x64.sv
	@grep -q "\.enable(1'b1)" $(CHECKS)/sram_clock_bad/chest_sram_256x64.sv \
		|| { echo "$@: the gate enable of u_macro_clock was not found in the wrapper"; exit 1; }
	@printf '%s\n' $(RTL_DIR)/chest_pkg.sv $(RTL_DIR)/chest_clock_gate.sv $(CHECKS)/sram_clock_bad/chest_sram_256x64.sv \
		$(SRAM_CLOCK_SOURCES) > $(CHECKS)/sram_clock_bad/sources.f
	$(call bench_fails,$(CHECKS)/sram_clock_bad/sources.f,chest_sram_clock_tb,$(CHECKS)/sram_clock_bad/run.log,,sram clock check: FAIL)

# scan
# Lengths and polarity of each chain are read from the netlist and held to the
# stitch report.
SCAN_SOURCES := $(SRAM_MODELS) tb/chest_scan_tb.sv

$(CHECKS)/scan/chains.args: $(SCAN_NETLIST) $(STITCH_LOG) scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --stitch-log $(STITCH_LOG) --plusargs $@ > $(@D)/chains.txt \
		|| { cat $(@D)/chains.txt; rm -f $@; exit 1; }
	@cat $(@D)/chains.txt

scan-sim: $(CHECKS)/scan/chains.args $(CHECKS)/cells.f
	@{ cat $(CHECKS)/cells.f; printf '%s\n' $(SCAN_NETLIST) $(SCAN_SOURCES); } > $(CHECKS)/scan/sources.f
	$(call bench_passes,$(CHECKS)/scan/sources.f,chest_scan_tb,$(CHECKS)/scan/run.log,$$(cat $<),scan check: PASS)

# The same shift through a copy with one link cut must fail.
scan-sim-bad: $(CHECKS)/scan/chains.args $(CHECKS)/cells.f
	@mkdir -p $(CHECKS)/scan_bad
	@python3 tests/cases/scan_cut_link.py $(SCAN_NETLIST) $(CHECKS)/scan_bad/chest.v
	@{ cat $(CHECKS)/cells.f; printf '%s\n' $(CHECKS)/scan_bad/chest.v $(SCAN_SOURCES); } > $(CHECKS)/scan_bad/sources.f
	$(call bench_fails,$(CHECKS)/scan_bad/sources.f,chest_scan_tb,$(CHECKS)/scan_bad/run.log,$$(cat $<),scan check: FAIL)

# turn-around
# The workload run on a layout netlist with the kit's clock gate. The bench
# takes its lane count from chest_pkg, so the package is read beside the
# netlist.
turnaround-netlist: $(TURNAROUND_NETLIST) $(CHECKS)/cells.f
	@mkdir -p $(CHECKS)/turnaround
	@{ cat $(CHECKS)/cells.f; printf '%s\n' $(PACKAGE) $(TURNAROUND_NETLIST) $(SRAM_MODELS) $(BENCH_SOURCE); } > $(CHECKS)/turnaround/sources.f
	$(call bench_passes,$(CHECKS)/turnaround/sources.f,chest_tb,$(CHECKS)/turnaround/workload.log,+test=workload +period_ns=0.941,^BENCH PASS)
	@figure=$$(awk '$$1 == "FIGURE" && $$2 == "turnaround_cycles" { print $$3 }' $(CHECKS)/turnaround/workload.log); \
		test -n "$$figure" || { echo "turnaround-netlist: no turn-around figure in the run"; exit 1; }; \
		echo "turnaround-netlist: FIGURE turnaround_cycles $$figure (limit $(TURNAROUND_LIMIT)) on $(TURNAROUND_NETLIST)"; \
		test "$$figure" -le $(TURNAROUND_LIMIT) || { echo "turnaround-netlist: above the limit"; exit 1; }

# other lane count
# The design takes its lane count from chest_pkg, and the bench may not pass
# one to it, so the workload run at the count that is not the default builds a
# copy of the package with that count and gives the bench the same count at
# its top. The fullscale run there adds the saturation case's slots.
PACKAGE_LANES = $(shell sed -n 's/^ *localparam int DEFAULT_LANES = \([0-9]\+\);.*/\1/p' $(PACKAGE))
OTHER_LANES ?= $(if $(filter 2,$(PACKAGE_LANES)),1,2)
WRONG_LANES = $(if $(filter 1,$(OTHER_LANES)),2,1)
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
LANES_WORKLOAD = +test=workload +period_ns=$(BENCH_PERIOD_NS)
LANES_RUN := $(CHECKS)/lanes_$(OTHER_LANES)

define lanes_override_present
	@test -n '$(call simulation_parameter,LANES,1)' \
		|| { echo "$@: tools/tools.mk gives no parameter override for the simulator"; exit 1; }
endef

$(LANES_RUN)/sources.f: $(PACKAGE) $(CHECK_RTL_FILES) $(SRAM_MODELS) $(BENCH_SOURCE) $(CHECKS)/cells.f scripts/checks.mk
	@test -n "$(PACKAGE_LANES)" || { echo "$@: no DEFAULT_LANES in $(PACKAGE)"; exit 1; }
	@mkdir -p $(@D)
	@sed 's/DEFAULT_LANES = [0-9]\+;/DEFAULT_LANES = $(OTHER_LANES);/' $(PACKAGE) > $(@D)/chest_pkg.sv
	@grep -q "DEFAULT_LANES = $(OTHER_LANES);" $(@D)/chest_pkg.sv || { echo "$@: package copy not set to $(OTHER_LANES) lanes"; exit 1; }
	@{ cat $(CHECKS)/cells.f; printf '%s\n' $(@D)/chest_pkg.sv $(filter-out $(PACKAGE),$(CHECK_RTL_FILES)) \
		$(SRAM_MODELS) $(BENCH_SOURCE); } > $@

bench-other-lanes: $(LANES_RUN)/sources.f
	$(lanes_override_present)
	$(call bench_passes,$<,chest_tb,$(LANES_RUN)/workload.log,$(LANES_WORKLOAD) $(call simulation_parameter,LANES,$(OTHER_LANES)),^BENCH PASS)
	@for figure in slot_cycles turnaround_cycles; do \
		grep -q "^FIGURE $$figure [0-9]" $(LANES_RUN)/workload.log \
			|| { echo "$@: no FIGURE $$figure line with LANES = $(OTHER_LANES)"; exit 1; }; \
	done
	@grep "^FIGURE" $(LANES_RUN)/workload.log | sed 's/^/$@: LANES = $(OTHER_LANES), /'
	$(call bench_passes,$<,chest_tb,$(LANES_RUN)/fullscale.log,+test=fullscale +period_ns=$(BENCH_PERIOD_NS) $(call simulation_parameter,LANES,$(OTHER_LANES)),^BENCH PASS)
	@echo "$@: LANES = $(OTHER_LANES), fullscale and saturation slots passed"

# The same run with the bench set to the other count must fail on the spacing
# of the estimate beats. The bench reports a failure in its log and exits as
# after a pass, so only the log is read.
bench-other-lanes-bad: $(LANES_RUN)/sources.f
	$(lanes_override_present)
	@$(call run_simulation,$<,chest_tb,$(LANES_RUN)/wrong_lanes.log,$(LANES_WORKLOAD) $(call simulation_parameter,LANES,$(WRONG_LANES))) || true
	@! grep -q "^BENCH PASS" $(LANES_RUN)/wrong_lanes.log \
		|| { echo "$@: the bench passed with LANES = $(WRONG_LANES) on a $(OTHER_LANES)-lane design"; exit 1; }
	@grep -q "^BENCH FAIL" $(LANES_RUN)/wrong_lanes.log && grep -q "^ERROR.*with LANES = $(WRONG_LANES)$$" $(LANES_RUN)/wrong_lanes.log \
		|| { tail -5 $(LANES_RUN)/wrong_lanes.log; echo "$@: the run stopped without a verdict on the lane count"; exit 1; }
	@grep -m3 "^ERROR" $(LANES_RUN)/wrong_lanes.log
	@echo "$@: failed as expected"

# zero-weight hold
# Each two-lane RTL copy breaks one load enable of the output pass's hold, and
# its bench run must fail on the assertion that guards that enable.
ZERO_WEIGHT_CASES := taps_held taps_unread held_weight_zero
ZERO_WEIGHT_BAD := $(CHECKS)/zero_weight_bad
ZERO_WEIGHT_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design_l2.json"))["clocks"][0]["period_ns"])')

$(ZERO_WEIGHT_BAD)/%/failed: $(L2_PACKAGE) FORCE
	@rm -f $@
	@python3 tests/cases/zero_weight/enable_cut.py $* $(@D)
	@{ echo tb/models/ICGx1_ASAP7_75t_R.v; cat $(@D)/rtl.f; printf '%s\n' $(SRAM_MODELS) $(BENCH_SOURCE); } > $(@D)/sources.f
	$(call bench_fails,$(@D)/sources.f,chest_tb,$(@D)/run.log,$$(cat $(@D)/plusargs) +period_ns=$(ZERO_WEIGHT_PERIOD_NS),$$(cat $(@D)/location))
	@touch $@

zero-weight-bad: $(addprefix $(ZERO_WEIGHT_BAD)/,$(addsuffix /failed,$(ZERO_WEIGHT_CASES)))
	@echo "$@: $(words $^) copies failed on their assertions"

# Vt mix
vt-mix: $(VT_NETLIST)
	python3 scripts/check_vt_mix.py $(VT_NETLIST)

vt-mix-bad:
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_vt_mix.py tests/cases/vt_mix/too_much_slvt.v > $(CHECKS)/vt_mix_bad.log; then \
		cat $(CHECKS)/vt_mix_bad.log; echo "vt-mix-bad: the check passed three SLVT cells in four"; exit 1; \
	fi
	@grep -q "SLVT share above the limit" $(CHECKS)/vt_mix_bad.log \
		|| { cat $(CHECKS)/vt_mix_bad.log; echo "vt-mix-bad: the check stopped without a verdict"; exit 1; }
	@cat $(CHECKS)/vt_mix_bad.log
	@echo "vt-mix-bad: failed as expected"

# hold buffers
# Counted on the final netlist by the kind of pin each chain of them ends on.
HOLD_NETLIST ?= $(CHECKS_FLOW)/6_final.v
CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# HOLD_MAX, where a part sets it, bounds the count.
hold_buffers = python3 scripts/hold_buffers.py $(1) $(addprefix --lef ,$(CELL_LEFS)) $(if $(2),--max $(2))

hold-buffers: $(HOLD_NETLIST)
	@mkdir -p $(CHECKS)
	@$(call hold_buffers,$(HOLD_NETLIST),$(HOLD_MAX)) > $(CHECKS)/hold_buffers.txt \
		|| { cat $(CHECKS)/hold_buffers.txt; exit 1; }
	@cat $(CHECKS)/hold_buffers.txt

hold-buffers-bad:
	@mkdir -p $(CHECKS)
	@if $(call hold_buffers,tests/cases/hold_buffers/no_hold_buffers.v) > $(CHECKS)/hold_buffers_bad.log; then \
		cat $(CHECKS)/hold_buffers_bad.log; echo "hold-buffers-bad: the report passed a netlist without hold buffers"; exit 1; \
	fi
	@grep -q "holds no hold buffers" $(CHECKS)/hold_buffers_bad.log \
		|| { cat $(CHECKS)/hold_buffers_bad.log; echo "hold-buffers-bad: the report stopped without a verdict"; exit 1; }
	@cat $(CHECKS)/hold_buffers_bad.log
ifneq ($(HOLD_MAX),)
	@if $(call hold_buffers,$(HOLD_NETLIST),0) > $(CHECKS)/hold_buffers_bound_bad.log; then \
		cat $(CHECKS)/hold_buffers_bound_bad.log; echo "hold-buffers-bad: the report passed a bound of 0"; exit 1; \
	fi
	@grep "hold buffers: FAIL, .* at most 0" $(CHECKS)/hold_buffers_bound_bad.log \
		|| { tail -3 $(CHECKS)/hold_buffers_bound_bad.log; echo "hold-buffers-bad: the bound stopped without a verdict"; exit 1; }
endif
	@echo "hold-buffers-bad: failed as expected"

# spare cells
# Groups, ties, reach and counts of the spare cells in a finished layout's DEF,
# held to the placement script's table and reach. The DEF is never rebuilt
# here, so a missing one stops the check.
SPARES_DEF ?= $(CHECKS_FLOW)/6_final.def
check_spares = python3 scripts/check_spares.py $(1) --plan flow/spares.tcl --settings flow/settings.tcl \
	$(addprefix --lef ,$(LEF_FILES))
spares_def_present = test -s $(SPARES_DEF) || { echo "$@: $(SPARES_DEF) is missing"; exit 1; }

.PHONY: spares-check spares-check-bad

spares-check:
	@$(spares_def_present)
	@mkdir -p $(CHECKS)
	@$(call check_spares,$(SPARES_DEF)) > $(CHECKS)/spares.txt || { cat $(CHECKS)/spares.txt; exit 1; }
	@grep -v " complete$$" $(CHECKS)/spares.txt

# Two copies of the same DEF must fail: one without the group nearest the
# northwest corner, and one with a spare output joined to a logic net.
spares-check-bad:
	@$(spares_def_present)
	@mkdir -p $(CHECKS)/spares_bad
	@for fault in missing-group connected-output; do \
		python3 tests/cases/spares/bad_twin.py $(SPARES_DEF) $(CHECKS)/spares_bad/$$fault.def --fault $$fault || exit 1; \
		if $(call check_spares,$(CHECKS)/spares_bad/$$fault.def) > $(CHECKS)/spares_bad/$$fault.log; then \
			echo "$@: the check passed a DEF with a $$fault"; exit 1; \
		fi; \
		grep -q "check_spares: FAIL" $(CHECKS)/spares_bad/$$fault.log \
			|| { tail -5 $(CHECKS)/spares_bad/$$fault.log; echo "$@: the check stopped without a verdict"; exit 1; }; \
		grep "check_spares: FAIL" $(CHECKS)/spares_bad/$$fault.log; \
	done
	@echo "$@: failed as expected"
