# Dioptase-CHEST: synthesis, layout, checks and hand-off views

include tools/tools.mk

BUILD ?= build/flow
# The RTL of design.json, which no command line may replace
override RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM := $(FLOW_HOME)/platforms/asap7

export CHEST_BUILD := $(BUILD)
export CHEST_NETLIST := $(BUILD)/synth/chest.v

STAMPS := $(BUILD)/stamps
SDC_FLOW := constraints/chest_flow.sdc constraints/chest_timing.sdc constraints/chest_ports.sdc
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/reports.tcl $(SDC_FLOW) $(CHEST_LAYOUT_HOOKS)

.PHONY: all synth floorplan place cts route eco final views ci-flow ci-checks \
	check-floorplan check-floorplan-bad equivalence early clean FORCE
.DELETE_ON_ERROR:

all: final

# Content stamps
# A stage runs again when the content of one of its inputs changes, not its
# date: each stamp holds the inputs' checksums and is rewritten only when they
# differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(BUILD)/synth/chest.v

$(STAMPS)/synth.sum: tools/synth.tcl constraints/chest_func.sdc constraints/chest_timing.sdc constraints/chest_ports.sdc $(RTL_FILES) FORCE
	$(content_stamp)

$(BUILD)/synth/chest.v: $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call run_synthesis,$(BUILD)/synth,constraints/chest_func.sdc,$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "cells\|area\|slack" $(BUILD)/synth/results.txt

# cells per unit, from a synthesis that keeps each unit whole
.PHONY: synth-units
synth-units: $(BUILD)/units/cells.txt

$(BUILD)/units/cells.txt: $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	CHEST_KEEP_UNITS=1 $(call run_synthesis,$(BUILD)/units,constraints/chest_func.sdc,$(RTL_FILES)) > $(BUILD)/units/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/units/synth.log; exit 1; }
	@grep -h "cells" $(BUILD)/units/results.txt

# layout stages
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb
route: $(BUILD)/4_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.gds

$(STAMPS)/floorplan.sum: $(BUILD)/synth/chest.v flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/place.sum: $(BUILD)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/cts.sum: $(BUILD)/2_place.odb flow/cts.tcl flow/scan_restitch.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/route.sum: $(BUILD)/3_cts.odb flow/route.tcl flow/route_layers.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/eco.sum: $(BUILD)/4_route.odb flow/eco.tcl flow/route_layers.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/final.sum: $(BUILD)/5_eco.odb flow/final.tcl flow/merge_gds.py $(FLOW_COMMON) FORCE
	$(content_stamp)

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)
$(BUILD)/2_place.odb: $(STAMPS)/place.sum
	$(call run_layout,flow/place.tcl,$(BUILD)/place.log)
	@cat $(BUILD)/reports/place_summary.txt
$(BUILD)/3_cts.odb: $(STAMPS)/cts.sum
	$(call run_layout,flow/cts.tcl,$(BUILD)/cts.log)
$(BUILD)/4_route.odb: $(STAMPS)/route.sum
	$(call run_layout,flow/route.tcl,$(BUILD)/route.log)
$(BUILD)/5_eco.odb: $(STAMPS)/eco.sum
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco.log)

LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	$(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x64.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

$(BUILD)/6_final.gds: $(STAMPS)/final.sum
	$(call run_layout,flow/final.tcl,$(BUILD)/final.log)
	$(call run_gds_merge,$(BUILD)/6_final.def,$@,$(PLATFORM)/KLayout/asap7.lyt,$(LEF_FILES),$(CELL_GDS)) > $(BUILD)/gds.log 2>&1 \
		|| { tail -5 $(BUILD)/gds.log; exit 1; }

# hand-off views
# VIEW_LAYOUT names the layout folder that the views and read-backs are made
# from: BUILD's by default, the ECO's for the release.
VIEW_LAYOUT ?= $(BUILD)
VIEWS := $(VIEW_LAYOUT)/views
LATENCY := $(VIEW_LAYOUT)/reports/views_clock_latency.txt
views: $(VIEWS)/chest.gds $(VIEWS)/chest.lef $(VIEWS)/chest_ss.lib $(VIEWS)/chest_tt.lib $(VIEWS)/chest_ff.lib \
	$(VIEWS)/chest.v $(VIEWS)/chest.spef $(VIEWS)/chest_func.sdc $(VIEWS)/chest_shift.sdc

# The abstract's session also writes the netlist, the parasitics and the
# clock latency that the hand-off SDCs count their port budgets from. The SDCs
# are sign-off's with the sourced files inline and the budgets as numbers.
$(VIEWS)/chest.v $(VIEWS)/chest.spef $(LATENCY): $(VIEWS)/chest.lef ;
$(VIEWS)/chest_%.sdc: constraints/chest_%.sdc constraints/chest_timing.sdc constraints/chest_ports.sdc \
		scripts/flatten_sdc.py $(LATENCY)
	@mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $< $(LATENCY) > $@

$(VIEWS)/chest.gds: $(VIEW_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/chest.lef: $(VIEW_LAYOUT)/6_final.gds flow/views.tcl
	CHEST_BUILD=$(VIEW_LAYOUT) $(call run_layout,flow/views.tcl,$(VIEW_LAYOUT)/views.log)
	@grep "^views:" $(VIEW_LAYOUT)/views.log
$(VIEWS)/chest_%.lib: $(VIEW_LAYOUT)/6_final.gds flow/timing_view.tcl
	CHEST_BUILD=$(VIEW_LAYOUT) CHEST_CORNER=$* $(call run_layout,flow/timing_view.tcl,$(VIEW_LAYOUT)/timing_view_$*.log)
	@grep "^timing view:" $(VIEW_LAYOUT)/timing_view_$*.log

# Each view is read back once by the tool that consumes it: the abstract and
# the models by the layout tool around a small top, the netlist with its
# parasitics and each mode's SDC by the timer. A constraint that names nothing
# fails the read-back, and an SDC with a port the block lacks must fail it.
READBACK := $(VIEW_LAYOUT)/readback
TIMER := sta -no_init -no_splash -threads 4 -exit
timing_readback = CHEST_VIEWS=$(VIEWS) CHEST_SDC=$(1) CHEST_MODE=$(2) CHEST_READBACK=$(READBACK) \
	CHEST_UNMATCHED='$(unmatched_constraints)' $(TIMER) scripts/readback_timing.tcl > $(READBACK)/timing_$(2).log 2>&1

.PHONY: readback readback-layout readback-timing-func readback-timing-shift readback-timing-bad
readback: readback-layout readback-timing-func readback-timing-shift readback-timing-bad

readback-layout: $(VIEWS)/chest.lef $(VIEWS)/chest_ss.lib $(VIEWS)/chest_tt.lib $(VIEWS)/chest_ff.lib flow/readback_layout.tcl
	@mkdir -p $(READBACK)
	CHEST_BUILD=$(VIEW_LAYOUT) $(call run_layout,flow/readback_layout.tcl,$(READBACK)/layout.log)
	@grep "^readback layout:" $(READBACK)/layout.log

readback-timing-func readback-timing-shift: readback-timing-%: $(VIEWS)/chest.v $(VIEWS)/chest.spef $(VIEWS)/chest_%.sdc \
		scripts/readback_timing.tcl
	@mkdir -p $(READBACK)
	$(call timing_readback,$(VIEWS)/chest_$*.sdc,$*) || { tail -5 $(READBACK)/timing_$*.log; exit 1; }
	@grep "^readback timing" $(READBACK)/timing_$*.log

readback-timing-bad: $(VIEWS)/chest.v $(VIEWS)/chest.spef $(VIEWS)/chest_func.sdc scripts/readback_timing.tcl \
		tests/cases/handoff/unknown_port.sdc
	@mkdir -p $(READBACK)
	cat $(VIEWS)/chest_func.sdc tests/cases/handoff/unknown_port.sdc > $(READBACK)/unknown_port.sdc
	@if $(call timing_readback,$(READBACK)/unknown_port.sdc,bad); then \
		echo "readback-timing-bad: the read-back passed an SDC with an unknown port"; exit 1; \
	fi
	@grep -q "readback timing bad: FAIL .* name nothing" $(READBACK)/timing_bad.log \
		|| { echo "readback-timing-bad: the read-back stopped without a verdict"; tail -5 $(READBACK)/timing_bad.log; exit 1; }
	@grep "^readback timing bad" $(READBACK)/timing_bad.log
	@echo "readback-timing-bad: failed as expected"

# CI: the flow through global placement and its checks
ci-flow: place ci-checks check-floorplan check-floorplan-bad equivalence early

ci-checks: $(BUILD)/2_place.odb
	$(call run_layout,flow/ci_checks.tcl,$(BUILD)/ci_checks.log)
	@grep "ci checks" $(BUILD)/ci_checks.log
	@$(call check_layout_log,$(BUILD)/ci_checks.log)

# The floorplan's DEF is held to the starting utilization, the placed one to
# the scan chains, and both to the rest.
check-floorplan: $(BUILD)/2_place.odb
	CHEST_CHECK_DEF=$(BUILD)/1_floorplan.def $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_1.log)
	@grep "check_floorplan" $(BUILD)/check_floorplan_1.log
	CHEST_CHECK_DEF=$(BUILD)/2_place.def $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_2.log)
	@grep "check_floorplan" $(BUILD)/check_floorplan_2.log

# The same check on a copy with one SRAM turned the wrong way must fail.
check-floorplan-bad: $(BUILD)/1_floorplan.odb
	@if CHEST_CHECK_DEF=$(BUILD)/1_floorplan.def CHEST_CHECK_EDIT=tests/cases/floorplan_turned_sram.tcl \
		$(call layout_session,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_bad.log); then \
		echo "check-floorplan-bad: the check passed a turned SRAM"; exit 1; \
	fi
	@grep -q "check_floorplan: FAIL" $(BUILD)/check_floorplan_bad.log \
		|| { echo "check-floorplan-bad: the check stopped without a verdict"; tail -5 $(BUILD)/check_floorplan_bad.log; exit 1; }
	@grep -A3 "check_floorplan: FAIL" $(BUILD)/check_floorplan_bad.log
	@echo "check-floorplan-bad: failed as expected"

equivalence: $(BUILD)/2_place.odb
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/2_place.v,$(BUILD)/synth/stages,$(RTL_FILES)) > $(BUILD)/equivalence.log 2>&1 \
		|| { tail -5 $(BUILD)/equivalence.log; exit 1; }
	@grep "Verdict" $(BUILD)/equivalence.log

# The routed netlist against the RTL, in the release run
.PHONY: equivalence-final
equivalence-final: $(BUILD)/6_final.gds
	$(call run_equivalence,$(BUILD)/equivalence_final,$(BUILD)/6_final.v,$(BUILD)/synth/stages,$(RTL_FILES)) > $(BUILD)/equivalence_final.log 2>&1 \
		|| { tail -5 $(BUILD)/equivalence_final.log; exit 1; }
	@grep "Verdict" $(BUILD)/equivalence_final.log

early: $(BUILD)/2_place.odb
	signoff run signoff/chest.toml -D layout=$(BUILD) --early $(BUILD)/2_place.def

clean:
	rm -rf $(BUILD)

FORCE:

# release 1.2's layout, the start of release 1.3
# Release 1.2's layout is rebuilt by release 1.2's own commit, taken from the
# clone's history: its make rebuilds release 1.1's layout from release 1.1's
# sources, holds it to run 20's DEF and netlist by hash, and makes release
# 1.2's ECO on it. The result is held to run 25's DEF and netlist by hash. Only
# a change of the commit named in eco13/base_commit rebuilds it.
BASE := build/base12
BASE_SRC := $(BASE)/src
START := $(BASE_SRC)/build/eco
BASE_COMMIT = $(shell cat eco13/base_commit)

.PHONY: base-release
base-release: $(START)/6_final.gds

$(BASE)/stamps/source.sum: eco13/base_commit FORCE
	$(content_stamp)

$(BASE_SRC)/Makefile: $(BASE)/stamps/source.sum
	git cat-file -e $(BASE_COMMIT)^{commit} || { echo "$@: commit $(BASE_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(BASE_SRC)
	@mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	touch $@

# The release's own make runs with none of this make's variables.
$(START)/6_final.gds: $(BASE_SRC)/Makefile FORCE
	cd $(BASE_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL make eco-final > ../make.log 2>&1 \
		|| { tail -20 $(BASE)/make.log; exit 1; }
	sha256sum --check --strict eco13/start.sha256
$(START)/6_final.def $(START)/6_final.v $(START)/6_final.odb: $(START)/6_final.gds ;

# release 1.3: a metal-only ECO on release 1.2's layout
# Synthesis of the RTL gives the logic, eco13/mapping.txt puts it on spare
# cells of release 1.2, and eco13/map_patch.py checks the mapping against the
# synthesis before the layout session joins the spares. Only touched nets are
# routed, on M1-M4; every other wire, every cell, the fill and the grid stay.
# The stages read START and write only into ECO.
ECO := build/eco13
ECO_STAMPS := $(ECO)/stamps
LIBERTY_DIR := $(PLATFORM)/lib/NLDM

ifeq ($(abspath $(BUILD)),$(abspath $(ECO)))
$(error BUILD names the ECO's folder $(ECO), whose layout only the ECO's stages may write)
endif

.PHONY: eco-synth eco-patch eco-layout eco-route eco-final eco-compare eco-compare-bad eco-masks eco-map-bad
eco-synth: $(ECO)/synth/chest.v
eco-patch: $(ECO)/patch.tcl
eco-layout: $(ECO)/1_patch.odb
eco-route: $(ECO)/5_metal.odb
eco-final: $(ECO)/6_final.gds

$(ECO_STAMPS)/synth.sum: tools/synth.tcl constraints/chest_func.sdc constraints/chest_timing.sdc constraints/chest_ports.sdc \
		$(RTL_FILES) FORCE
	$(content_stamp)

$(ECO)/synth/chest.v: $(ECO_STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call run_synthesis,$(ECO)/synth,constraints/chest_func.sdc,$(RTL_FILES)) > $(ECO)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO)/synth/synth.log; exit 1; }
	@grep -h "cells\|area\|slack" $(ECO)/synth/results.txt

MAP_PATCH = python3 eco13/map_patch.py --new $(ECO)/synth/chest.v --start $(START)/6_final.v --start-def $(START)/6_final.def \
	--plan eco/spares.tcl --liberty $(LIBERTY_DIR)

$(ECO_STAMPS)/patch.sum: $(ECO)/synth/chest.v $(START)/6_final.v $(START)/6_final.def eco13/start.sha256 eco13/map_patch.py \
		eco13/mapping.txt eco/netlist.py eco/spares.tcl FORCE
	$(content_stamp)

$(ECO)/patch.tcl: $(ECO_STAMPS)/patch.sum
	sha256sum --check --strict eco13/start.sha256
	$(MAP_PATCH) --mapping eco13/mapping.txt --tcl $@ --report $(ECO)/patch.txt > /dev/null \
		|| { cat $(ECO)/patch.txt; rm -f $@; exit 1; }
	@tail -1 $(ECO)/patch.txt

# A mapping that leaves STATUS bit 7 out of the read data must fail the check.
eco-map-bad: $(ECO)/synth/chest.v $(START)/6_final.v
	@mkdir -p $(ECO)/map_bad
	@if $(MAP_PATCH) --mapping tests/cases/metal_eco/mapping_without_status.txt --tcl $(ECO)/map_bad/patch.tcl \
			--report $(ECO)/map_bad/patch.txt > /dev/null; then \
		echo "$@: the check passed a mapping without STATUS bit 7"; exit 1; \
	fi
	@grep -q "map_patch: FAIL" $(ECO)/map_bad/patch.txt \
		|| { tail -5 $(ECO)/map_bad/patch.txt; echo "$@: the check stopped without a verdict"; exit 1; }
	@grep "D differs" $(ECO)/map_bad/patch.txt | grep -v " 0 of"
	@echo "$@: failed as expected"

METAL_ROUTE_COMMON := flow/setup.tcl flow/settings.tcl flow/reports.tcl flow/route_layers.tcl $(SDC_FLOW) $(CHEST_LAYOUT_HOOKS)

$(ECO_STAMPS)/layout.sum: $(ECO)/patch.tcl $(START)/6_final.odb $(START)/functional.log eco13/metal_patch.tcl $(METAL_ROUTE_COMMON) FORCE
	$(content_stamp)
$(ECO_STAMPS)/route.sum: $(ECO)/1_patch.odb $(ECO)/touched_nets.txt eco13/route_metal.tcl $(METAL_ROUTE_COMMON) FORCE
	$(content_stamp)
$(ECO_STAMPS)/final.sum: $(ECO)/5_metal.odb eco13/final.tcl flow/merge_gds.py $(METAL_ROUTE_COMMON) FORCE
	$(content_stamp)

$(ECO)/1_patch.odb: $(ECO_STAMPS)/layout.sum
	@mkdir -p $(ECO)
	CHEST_BUILD=$(ECO) CHEST_START=$(START) $(call run_layout,eco13/metal_patch.tcl,$(ECO)/patch.log)
	@grep "^patch:\|^scan:" $(ECO)/patch.log | cut -c1-200
$(ECO)/touched_nets.txt: $(ECO)/1_patch.odb ;
$(ECO)/5_metal.odb: $(ECO_STAMPS)/route.sum
	CHEST_BUILD=$(ECO) $(call run_layout,eco13/route_metal.tcl,$(ECO)/route_metal.log)
	@grep "^metal:" $(ECO)/route_metal.log
$(ECO)/1_patch.def $(ECO)/5_metal.def $(ECO)/routed_nets.txt: $(ECO)/5_metal.odb ;
$(ECO)/6_final.gds: $(ECO_STAMPS)/final.sum
	CHEST_BUILD=$(ECO) $(call run_layout,eco13/final.tcl,$(ECO)/final.log)
	@grep "^metal:" $(ECO)/final.log
	$(call run_gds_merge,$(ECO)/6_final.def,$@,$(PLATFORM)/KLayout/asap7.lyt,$(LEF_FILES),$(CELL_GDS)) > $(ECO)/gds.log 2>&1 \
		|| { tail -5 $(ECO)/gds.log; exit 1; }
$(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef: $(ECO)/6_final.gds ;

# wires of the final DEF against release 1.2's, net by net and layer by layer
eco-compare: $(ECO)/6_final.def $(ECO)/routed_nets.txt
	@mkdir -p $(ECO)/reports
	@python3 eco13/compare_wires.py $(START)/6_final.def $(ECO)/6_final.def $(ECO)/routed_nets.txt \
		> $(ECO)/reports/metal_compare.txt || { cat $(ECO)/reports/metal_compare.txt; exit 1; }
	@cat $(ECO)/reports/metal_compare.txt

# The comparison must fail on a copy of the final DEF with an untouched wire
# moved, an M5 wire moved, an old shape of a branch net gone or a fill cell
# moved. The copies are large, so each goes once it is checked.
COMPARE_FAULTS := moved-wire upper-layer lost-branch moved-fill
eco-compare-bad: $(ECO)/6_final.def $(ECO)/routed_nets.txt
	@mkdir -p $(ECO)/compare_bad
	@for fault in $(COMPARE_FAULTS); do \
		python3 eco13/bad_twin.py $(ECO)/6_final.def $(ECO)/routed_nets.txt $(ECO)/compare_bad/$$fault.def \
			--fault $$fault || exit 1; \
		if python3 eco13/compare_wires.py $(START)/6_final.def $(ECO)/compare_bad/$$fault.def \
				$(ECO)/routed_nets.txt > $(ECO)/compare_bad/$$fault.log; then \
			echo "$@: the comparison passed a DEF with $$fault"; exit 1; \
		fi; \
		grep -q "^FAIL" $(ECO)/compare_bad/$$fault.log \
			|| { tail -5 $(ECO)/compare_bad/$$fault.log; echo "$@: the comparison stopped without a verdict"; exit 1; }; \
		grep "^FAIL" $(ECO)/compare_bad/$$fault.log; \
		rm $(ECO)/compare_bad/$$fault.def; \
	done
	@echo "$@: failed as expected"

# masks that change, from a layer-by-layer comparison of the two GDS files
eco-masks: $(ECO)/6_final.gds
	@mkdir -p $(ECO)/reports
	$(PYTHON_EXE) eco13/compare_masks.py $(START)/6_final.gds $(ECO)/6_final.gds > $(ECO)/reports/masks.txt \
		|| { cat $(ECO)/reports/masks.txt; exit 1; }
	@cat $(ECO)/reports/masks.txt

# Registers that the patch put on spare flops, under their synthesis names and
# their spares' names, from the mapping check's report
$(ECO)/register_renames.txt: $(ECO)/patch.tcl
	@sed -n 's/^register \([^ ]*\) on \([^ :]*\): .*/\1 \2/p' $(ECO)/patch.txt | awk '$$1 != $$2' > $@
	@test -s $@ || { echo "$@: no register on a spare in $(ECO)/patch.txt"; exit 1; }

# The ECO's routed netlist against the RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO)/6_final.gds $(ECO)/register_renames.txt
	$(call run_equivalence_renamed,$(ECO)/equivalence_final,$(ECO)/6_final.v,$(ECO)/synth/stages,$(RTL_FILES),$(ECO)/register_renames.txt) > $(ECO)/equivalence_final.log 2>&1 \
		|| { tail -5 $(ECO)/equivalence_final.log; exit 1; }
	@grep "Verdict" $(ECO)/equivalence_final.log

# continuous integration
# Sign-off's source checks, the model's self-test, the flow through global
# placement with its checks, and the project's own netlist checks, the bench
# at the other lane count among them.
SIGNOFF_CI := build/signoff/ci
SIGNOFF_OUT ?= build/signoff/chest

.PHONY: ci ci-signoff ci-model

ci: ci-signoff ci-model ci-flow own-checks

ci-signoff:
	signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)

ci-model:
	python3 model/test_model.py

.PHONY: model

# whole sign-off
# Every result is rebuilt from the checkout, release 1.2's layout from its own
# commit, then sign-off and the own checks run on release 1.3's layout. This
# is the release run, outside CI.
.PHONY: signoff eco-lef-compare
SIGNOFF_ECO_OUT ?= build/signoff/chest_13
ECO_CHECKS = CHECKS=$(ECO)/verif CHECKS_FLOW=$(ECO) LAYOUT_NETLIST=$(ECO)/6_final.v STITCH_LOG=$(ECO)/patch.log \
	HOLD_NETLIST=$(ECO)/6_final.v CHECK_LAYOUT=$(ECO) VIEW_LAYOUT=$(ECO)

signoff: base-release eco-final eco-equivalence eco-map-bad eco-compare eco-compare-bad eco-masks
	$(MAKE) views readback accumulator-slack accumulator-slack-bad clock-report $(ECO_CHECKS)
	$(MAKE) eco-lef-compare own-checks hold-buffers hold-buffers-bad spares-check spares-check-bad $(ECO_CHECKS)
	signoff run signoff/chest_13.toml --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_FLAGS)

# The abstract against release 1.2's, which release 1.2's own make writes.
BASE_LEF := $(START)/views/chest.lef
$(BASE_LEF): $(START)/6_final.gds
	cd $(BASE_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL make build/eco/views/chest.lef \
		VIEW_LAYOUT=build/eco > ../views.log 2>&1 || { tail -20 $(BASE)/views.log; exit 1; }

eco-lef-compare: $(BASE_LEF) $(ECO)/views/chest.lef
	@if cmp -s $(BASE_LEF) $(ECO)/views/chest.lef; then \
		echo "$@: the abstract is release 1.2's, byte for byte"; \
	else \
		diff $(BASE_LEF) $(ECO)/views/chest.lef | head -40; \
		echo "$@: the abstract differs from release 1.2's in $$(diff $(BASE_LEF) $(ECO)/views/chest.lef | grep -c '^[<>]') lines"; \
	fi

# CHECK_LAYOUT names the layout folder of the two reports below.
CHECK_LAYOUT ?= $(BUILD)

# Insertion delay and skew of each clock at the registers, with the SDC's
# derates, on the routed block and its parasitics.
.PHONY: clock-report
clock-report: $(CHECK_LAYOUT)/6_final.gds
	CHEST_BUILD=$(CHECK_LAYOUT) $(call run_layout,scripts/clock_report.tcl,$(CHECK_LAYOUT)/clock_report.log)
	@grep -A10 "^Clock " $(CHECK_LAYOUT)/clock_report.log | grep -E "^Clock|latency$$|skew$$"

# The accumulator loop's worst slack, from the final stage's report of the
# routed database, and the same check on a report that misses.
.PHONY: accumulator-slack accumulator-slack-bad
accumulator-slack: $(CHECK_LAYOUT)/6_final.gds
	python3 scripts/check_accumulator.py $(CHECK_LAYOUT)/reports/final_summary.txt

accumulator-slack-bad:
	@if python3 scripts/check_accumulator.py tests/cases/accumulator/negative_slack.txt; then \
		echo "accumulator-slack-bad: the check passed a negative slack"; exit 1; \
	fi
	@echo "accumulator-slack-bad: failed as expected"

# layout pictures of the README
# The floorplan, the layout and the congestion map are drawn from a finished
# run and never start a stage, so a missing input stops them. PICTURE_RUN names
# the run in the pictures' captions. A metal-only ECO keeps the global route of
# its start, so the congestion map may come from another run, which
# PICTURE_CONGESTION_RUN names.
PICTURE_RUN ?= $(BUILD)
PICTURE_CONGESTION_RUN ?= $(PICTURE_RUN)
PICTURE_LAYOUT ?= $(BUILD)
PICTURE_ROUTE_DB ?= $(PICTURE_LAYOUT)/4_route.odb
PICTURE_CONGESTION ?= $(PICTURE_LAYOUT)/reports/congestion_repaired.rpt
PICTURE_WORK ?= $(PICTURE_LAYOUT)/picture
PICTURE_INPUTS := $(PICTURE_LAYOUT)/6_final.gds $(PICTURE_LAYOUT)/6_final.def $(PICTURE_ROUTE_DB) $(PICTURE_CONGESTION)

.PHONY: picture
picture:
	@for input in $(PICTURE_INPUTS); do \
		test -s $$input || { echo "picture: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(PICTURE_WORK)
	CHEST_PICTURE_GDS=$(PICTURE_LAYOUT)/6_final.gds CHEST_PICTURE_DEF=$(PICTURE_LAYOUT)/6_final.def CHEST_PICTURE=doc/images/layout.png \
		CHEST_PICTURE_REAL=doc/images/layout_real.png CHEST_PICTURE_RUN="$(PICTURE_RUN)" \
		$(PYTHON_EXE) scripts/layout_picture.py
	CHEST_ROUTE_DB=$(PICTURE_ROUTE_DB) CHEST_GUIDES=$(PICTURE_WORK)/route_guides.txt \
		$(call run_layout,scripts/route_guides.tcl,$(PICTURE_WORK)/route_guides.log)
	@grep "^route_guides:" $(PICTURE_WORK)/route_guides.log
	CHEST_GUIDES=$(PICTURE_WORK)/route_guides.txt CHEST_CONGESTION_REPORT=$(PICTURE_CONGESTION) \
		CHEST_PICTURE=doc/images/congestion.png CHEST_PICTURE_RUN="$(PICTURE_CONGESTION_RUN)" \
		$(PYTHON_EXE) scripts/congestion_picture.py

# model cases
model:
	python3 model/gen_cases.py

include scripts/checks.mk
