# Dioptase-CHEST: synthesis, layout, checks and hand-off views

include tools/tools.mk

# parts
# chest is release 2.0, the one-lane block of both speed grades. chest_l2 is
# the two-lane derivative, whose package is rtl/chest_pkg.sv with the lane
# count set to two at build time, so that no copy is committed.
PART ?= chest
L2_PACKAGE := build/l2/rtl/chest_pkg.sv
ifeq ($(PART),chest)
BUILD ?= build/flow
export CHEST_SETTINGS := flow/settings.tcl
DESIGN_JSON := design.json
SYNTH_SDC := constraints/chest_func_1g2.sdc
FLOW_SDC := constraints/chest_flow.sdc
PART_SETTINGS := flow/settings.tcl flow/pins.tcl
VIEW_MODES := func_1g2 shift_1g2 func shift
else ifeq ($(PART),chest_l2)
BUILD ?= build/l2
DESIGN_JSON := design_l2.json
SYNTH_SDC := constraints/chest_func.sdc
FLOW_SDC := constraints/chest_flow_l2.sdc
export CHEST_SETTINGS := flow/settings_l2.tcl
PART_SETTINGS := flow/settings.tcl flow/settings_l2.tcl flow/pins_l2.tcl
VIEW_MODES := func shift
PACKAGE := $(L2_PACKAGE)
OTHER_LANES := 1
HOLD_MAX := 2000
else
$(error PART is chest or chest_l2, not $(PART))
endif

# The RTL of the part's design file, which no command line may replace
override RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM)/lib/NLDM

export CHEST_BUILD := $(BUILD)
export CHEST_NETLIST := $(BUILD)/synth/chest.v

STAMPS := $(BUILD)/stamps
SDC_FLOW := $(FLOW_SDC) constraints/chest_timing.sdc constraints/chest_ports.sdc
FLOW_COMMON := flow/setup.tcl $(PART_SETTINGS) flow/reports.tcl $(SDC_FLOW) $(CHEST_LAYOUT_HOOKS)

.PHONY: all synth floorplan place cts slvt route eco final views ci-flow ci-checks \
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

# two-lane package
$(L2_PACKAGE): rtl/chest_pkg.sv
	@mkdir -p $(@D)
	sed 's/^\( *localparam int DEFAULT_LANES = \)1;/\12;/' $< > $@.new
	@grep -q "^ *localparam int DEFAULT_LANES = 2;" $@.new || { rm $@.new; echo "$@: no one-lane DEFAULT_LANES in $<"; exit 1; }
	mv $@.new $@

# synthesis
synth: $(BUILD)/synth/chest.v

$(STAMPS)/synth.sum: tools/synth.tcl $(SYNTH_SDC) constraints/chest_timing.sdc constraints/chest_ports.sdc $(RTL_FILES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "draw $(synthesis_seed)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/chest.v: $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call run_synthesis,$(BUILD)/synth,$(SYNTH_SDC),$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 \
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
slvt: $(BUILD)/3_slvt.odb
route: $(BUILD)/4_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.gds

$(STAMPS)/floorplan.sum: $(BUILD)/synth/chest.v flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/place.sum: $(BUILD)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/cts.sum: $(BUILD)/2_place.odb flow/cts.tcl flow/scan_restitch.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/slvt.sum: $(BUILD)/3_cts.odb flow/slvt.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/route.sum: $(BUILD)/3_slvt.odb flow/route.tcl flow/route_layers.tcl flow/spares.tcl $(FLOW_COMMON) FORCE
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
$(BUILD)/3_slvt.odb: $(STAMPS)/slvt.sum
	$(call run_layout,flow/slvt.tcl,$(BUILD)/slvt.log)
	@grep "^slvt:" $(BUILD)/slvt.log | tail -3
$(BUILD)/4_route.odb: $(STAMPS)/route.sum
	$(call run_layout,flow/route.tcl,$(BUILD)/route.log)
$(BUILD)/5_eco.odb: $(STAMPS)/eco.sum
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco.log)

LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM)/lef/fakeram_256x128.lef \
	$(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x64.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.gds ;
$(BUILD)/6_final.gds: $(STAMPS)/final.sum
	$(call run_layout,flow/final.tcl,$(BUILD)/final.log)
	$(call run_gds_merge,$(BUILD)/6_final.def,$@,$(PLATFORM)/KLayout/asap7.lyt,$(LEF_FILES),$(CELL_GDS)) > $(BUILD)/gds.log 2>&1 \
		|| { tail -5 $(BUILD)/gds.log; exit 1; }

# hand-off views
# VIEW_LAYOUT names the layout folder that the views and read-backs are made
# from, BUILD's by default.
VIEW_LAYOUT ?= $(BUILD)
VIEWS := $(VIEW_LAYOUT)/views
LATENCY := $(VIEW_LAYOUT)/reports/views_clock_latency.txt
views: $(VIEWS)/chest.gds $(VIEWS)/chest.lef $(VIEWS)/chest_ss.lib $(VIEWS)/chest_tt.lib $(VIEWS)/chest_ff.lib \
	$(VIEWS)/chest.v $(VIEWS)/chest.spef $(foreach mode,$(VIEW_MODES),$(VIEWS)/chest_$(mode).sdc)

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

.PHONY: readback readback-layout readback-timing-func readback-timing-shift readback-timing-func_1g2 \
	readback-timing-shift_1g2 readback-timing-bad
readback: readback-layout $(foreach mode,$(VIEW_MODES),readback-timing-$(mode)) readback-timing-bad

readback-layout: $(VIEWS)/chest.lef $(VIEWS)/chest_ss.lib $(VIEWS)/chest_tt.lib $(VIEWS)/chest_ff.lib flow/readback_layout.tcl
	@mkdir -p $(READBACK)
	CHEST_BUILD=$(VIEW_LAYOUT) $(call run_layout,flow/readback_layout.tcl,$(READBACK)/layout.log)
	@grep "^readback layout:" $(READBACK)/layout.log

readback-timing-func readback-timing-shift readback-timing-func_1g2 readback-timing-shift_1g2: readback-timing-%: $(VIEWS)/chest.v $(VIEWS)/chest.spef $(VIEWS)/chest_%.sdc \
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

# The finished layout against the same targets, for its utilization
.PHONY: check-floorplan-final
check-floorplan-final: $(BUILD)/6_final.gds
	CHEST_CHECK_DEF=$(BUILD)/6_final.def $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_6.log)
	@grep "check_floorplan" $(BUILD)/check_floorplan_6.log

# The same check on a copy with one SRAM turned the wrong way, and on one with
# a pin moved, must fail.
check-floorplan-bad: $(BUILD)/1_floorplan.odb
	@for fault in turned_sram moved_pin keepout_wire; do \
		if CHEST_CHECK_DEF=$(BUILD)/1_floorplan.def CHEST_CHECK_EDIT=tests/cases/floorplan_$$fault.tcl \
			$(call layout_session,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_$$fault.log); then \
			echo "check-floorplan-bad: the check passed a floorplan with $$fault"; exit 1; \
		fi; \
		grep -q "check_floorplan: FAIL" $(BUILD)/check_floorplan_$$fault.log \
			|| { echo "check-floorplan-bad: the check stopped without a verdict"; tail -5 $(BUILD)/check_floorplan_$$fault.log; exit 1; }; \
		grep -A3 "check_floorplan: FAIL" $(BUILD)/check_floorplan_$$fault.log; \
	done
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

ifeq ($(PART),chest)
early: $(BUILD)/2_place.odb
	signoff run signoff/chest.toml -D layout=$(BUILD) --early $(BUILD)/2_place.def --out build/signoff/early
	signoff run signoff/chest_1g2.toml -D layout=$(BUILD) --early $(BUILD)/2_place.def --out build/signoff/early_1g2
else
early: $(BUILD)/2_place.odb
	signoff run signoff/chest_l2.toml -D layout=$(BUILD) --early $(BUILD)/2_place.def --out build/signoff/early_l2
endif

clean:
	rm -rf $(BUILD)

FORCE:

# release 1.3, the reference of the speed grade
# Release 1.3's layout is rebuilt by release 1.3's own commit, taken from the
# clone's history: its make rebuilds release 1.1 and 1.2 from their commits in
# turn and makes release 1.3's metal-only ECO. The result is held to run 28's
# DEF and routed netlist by hash. Only a change of the commit named in
# release13/commit rebuilds it.
REL13 := build/rel13
REL13_SRC := $(REL13)/src
REL13_LAYOUT := $(REL13_SRC)/build/eco13
REL13_COMMIT = $(shell cat release13/commit)
GIT_DIR_ABSOLUTE := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

.PHONY: release13
release13: $(REL13_LAYOUT)/6_final.gds

$(REL13)/stamps/source.sum: release13/commit FORCE
	$(content_stamp)

$(REL13_SRC)/Makefile: $(REL13)/stamps/source.sum
	git cat-file -e $(REL13_COMMIT)^{commit} || { echo "$@: commit $(REL13_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(REL13_SRC)
	@mkdir -p $(REL13_SRC)
	git archive $(REL13_COMMIT) | tar -x -C $(REL13_SRC)
	touch $@

# The release's own make runs with none of this make's variables, and finds
# the clone's history for the releases before it through GIT_DIR.
$(REL13_LAYOUT)/6_final.gds: $(REL13_SRC)/Makefile FORCE
	cd $(REL13_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL GIT_DIR=$(GIT_DIR_ABSOLUTE) \
		make eco-final > ../make.log 2>&1 || { tail -20 $(REL13)/make.log; exit 1; }
	sha256sum --check --strict release13/final.sha256
$(REL13_LAYOUT)/6_final.def $(REL13_LAYOUT)/6_final.v: $(REL13_LAYOUT)/6_final.gds ;

# Release 1.3's abstract, which its own make writes
REL13_LEF := $(REL13_LAYOUT)/views/chest.lef
$(REL13_LEF): $(REL13_LAYOUT)/6_final.gds
	cd $(REL13_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL make build/eco13/views/chest.lef \
		VIEW_LAYOUT=build/eco13 > ../views.log 2>&1 || { tail -20 $(REL13)/views.log; exit 1; }

# Release 1.3's routed netlist timed at the grade's period, its failing
# endpoints classed by unit and cause. GRADE_SPEF may name sign-off's SS
# parasitics of a release 1.3 run in place of the router's extraction.
GRADE_SPEF ?= $(REL13_LAYOUT)/6_final.spef
.PHONY: grade-reading
grade-reading: $(REL13_LAYOUT)/6_final.gds
	@mkdir -p $(REL13)/reading
	CHEST_NETLIST=$(REL13_LAYOUT)/6_final.v CHEST_SPEF=$(GRADE_SPEF) CHEST_SDC=constraints/chest_func_1g2.sdc \
		CHEST_PATHS=$(REL13)/reading/paths.txt CHEST_PATH_COUNT=5000 $(TIMER) scripts/grade_reading.tcl \
		> $(REL13)/reading/timing.log 2>&1 || { tail -5 $(REL13)/reading/timing.log; exit 1; }
	python3 scripts/grade_reading.py $(REL13)/reading/paths.txt | tee $(REL13)/reading/classes.txt

# release 3.0, the reference of release 3.1
# Release 3.0's sources are taken from the clone's history. Its own make
# rebuilds release 2.0's layout, held to run 34 by hash, and the two-lane
# layout with its renamed views, held here to run 38's DEF and routed netlist.
# Only a change of the commit named in release30/commit rebuilds them.
REL30 := build/rel30
REL30_SRC := $(REL30)/src
REL30_LAYOUT := $(REL30_SRC)/build/l2
REL30_R20_LAYOUT := $(REL30_SRC)/build/flow
REL30_COMMIT = $(shell cat release30/commit)
REL30_LEF := $(REL30_LAYOUT)/handoff/chest_l2.lef
rel30_make = cd $(REL30_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL GIT_DIR=$(GIT_DIR_ABSOLUTE) make

.PHONY: release30 release20-rebuild
release30: $(REL30_LEF)
release20-rebuild: $(REL30_R20_LAYOUT)/6_final.gds

$(REL30)/stamps/source.sum: release30/commit FORCE
	$(content_stamp)

$(REL30_SRC)/Makefile: $(REL30)/stamps/source.sum
	git cat-file -e $(REL30_COMMIT)^{commit} || { echo "$@: commit $(REL30_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(REL30_SRC)
	@mkdir -p $(REL30_SRC)
	git archive $(REL30_COMMIT) | tar -x -C $(REL30_SRC)
	touch $@

$(REL30_R20_LAYOUT)/6_final.gds: $(REL30_SRC)/Makefile
	$(rel30_make) PART=chest release20-check > ../release20.log 2>&1 || { tail -20 $(REL30)/release20.log; exit 1; }
	@tail -2 $(REL30)/release20.log
$(REL30_R20_LAYOUT)/6_final.def $(REL30_R20_LAYOUT)/6_final.v: $(REL30_R20_LAYOUT)/6_final.gds ;

# Release 2.0's abstract, which release 3.0's make writes
REL30_R20_LEF := $(REL30_R20_LAYOUT)/views/chest.lef
$(REL30_R20_LEF): $(REL30_R20_LAYOUT)/6_final.gds
	$(rel30_make) PART=chest build/flow/views/chest.lef > ../release20_views.log 2>&1 || { tail -20 $(REL30)/release20_views.log; exit 1; }

# The pin table of the floorplan against release 2.0's DEF, and the abstract's
# pins and outline against release 2.0's abstract. Both are release 1.3's, as
# release 2.0's sign-off held them.
ONE_LANE_COMPARE := build/flow_compare
.PHONY: pins-compare lef-compare lef-compare-bad
pins-compare: $(REL30_R20_LAYOUT)/6_final.def
	@mkdir -p $(ONE_LANE_COMPARE)
	python3 scripts/pin_table.py $(REL30_R20_LAYOUT)/6_final.def > $(ONE_LANE_COMPARE)/pins.tcl
	@cmp -s $(ONE_LANE_COMPARE)/pins.tcl flow/pins.tcl \
		|| { diff $(ONE_LANE_COMPARE)/pins.tcl flow/pins.tcl | head; echo "$@: flow/pins.tcl is not release 2.0's"; exit 1; }
	@echo "$@: flow/pins.tcl equals the table of release 2.0's DEF"

lef-compare: $(REL30_R20_LEF) $(VIEWS)/chest.lef
	@mkdir -p $(ONE_LANE_COMPARE)
	python3 scripts/compare_lef_pins.py $(REL30_R20_LEF) $(VIEWS)/chest.lef > $(ONE_LANE_COMPARE)/lef.txt \
		|| { cat $(ONE_LANE_COMPARE)/lef.txt; exit 1; }
	@cat $(ONE_LANE_COMPARE)/lef.txt

lef-compare-bad: $(VIEWS)/chest.lef
	@mkdir -p $(ONE_LANE_COMPARE)
	python3 tests/cases/handoff/move_pin.py $(VIEWS)/chest.lef > $(ONE_LANE_COMPARE)/moved_pin.lef
	@if python3 scripts/compare_lef_pins.py $(VIEWS)/chest.lef $(ONE_LANE_COMPARE)/moved_pin.lef > $(ONE_LANE_COMPARE)/lef_bad.txt; then \
		echo "$@: the comparison passed an abstract with a moved pin"; exit 1; \
	fi
	@grep -q "^compare_lef_pins: FAIL" $(ONE_LANE_COMPARE)/lef_bad.txt \
		|| { tail -5 $(ONE_LANE_COMPARE)/lef_bad.txt; echo "$@: the comparison stopped without a verdict"; exit 1; }
	@grep "^compare_lef_pins: FAIL" $(ONE_LANE_COMPARE)/lef_bad.txt
	@echo "$@: failed as expected"

$(REL30_LAYOUT)/6_final.gds: $(REL30_SRC)/Makefile
	$(rel30_make) PART=chest_l2 final > ../make.log 2>&1 || { tail -20 $(REL30)/make.log; exit 1; }
	cd $(REL30_SRC) && sha256sum --check --strict $(CURDIR)/release30/final.sha256
$(REL30_LAYOUT)/6_final.def $(REL30_LAYOUT)/6_final.v: $(REL30_LAYOUT)/6_final.gds ;

$(REL30_LEF): $(REL30_LAYOUT)/6_final.gds
	$(rel30_make) PART=chest_l2 handoff > ../views.log 2>&1 || { tail -20 $(REL30)/views.log; exit 1; }

# release 3.1, the layout that release 3.2 replaces
# Taken from the clone's history like release 3.0, built by its own make and
# held to run 42's DEF and routed netlist by hash.
REL31 := build/rel31
REL31_SRC := $(REL31)/src
REL31_LAYOUT := $(REL31_SRC)/build/l2
REL31_COMMIT = $(shell cat release31/commit)
rel31_make = cd $(REL31_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL GIT_DIR=$(GIT_DIR_ABSOLUTE) make

.PHONY: release31
release31: $(REL31_LAYOUT)/6_final.gds

$(REL31)/stamps/source.sum: release31/commit FORCE
	$(content_stamp)

$(REL31_SRC)/Makefile: $(REL31)/stamps/source.sum
	git cat-file -e $(REL31_COMMIT)^{commit} || { echo "$@: commit $(REL31_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(REL31_SRC)
	@mkdir -p $(REL31_SRC)
	git archive $(REL31_COMMIT) | tar -x -C $(REL31_SRC)
	touch $@

$(REL31_LAYOUT)/6_final.gds: $(REL31_SRC)/Makefile
	$(rel31_make) PART=chest_l2 final > ../make.log 2>&1 || { tail -20 $(REL31)/make.log; exit 1; }
	cd $(REL31_SRC) && sha256sum --check --strict $(CURDIR)/release31/final.sha256
$(REL31_LAYOUT)/6_final.def $(REL31_LAYOUT)/6_final.v: $(REL31_LAYOUT)/6_final.gds ;

# continuous integration
# Sign-off's source checks of both parts, the model's self-test, each part's
# flow through global placement with its checks, and the project's own netlist
# checks, the bench at the other lane count among them.
SIGNOFF_CI := build/signoff/ci
SIGNOFF_1G2_CI := build/signoff/ci_1g2
SIGNOFF_L2_CI := build/signoff/ci_l2

.PHONY: ci ci-signoff ci-model ci-l2 ci-gates

ci: ci-signoff ci-model ci-flow own-checks ci-l2 ci-gates weight-reset-case

ci-signoff: $(L2_PACKAGE)
	signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)
	signoff run signoff/chest_1g2.toml --only lock,design,bench --out $(SIGNOFF_1G2_CI)
	signoff run signoff/chest_l2.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_L2_CI)

ci-model:
	python3 model/test_model.py

# The gate check on three of the bench's runs, the workload among them
ci-gates:
	$(MAKE) gate-check GATE_RUNS="workload reset_output sweep_stalls"

# The derivative through placement, with its pins against release 2.0's
# placed DEF, which carries release 2.0's pins.
ci-l2: build/flow/2_place.odb
	$(MAKE) PART=chest_l2 ci-flow pin-order pin-order-bad unit-placement-listed unit-placement-bad \
		PIN_REFERENCE=build/flow/2_place.def PIN_LAYOUT=build/l2/2_place.def

.PHONY: model

# derivative's pins
# The table of the derivative's pins is release 2.0's, spread over its die;
# the release run makes it again from the rebuilt release 2.0 DEF. The order
# check compares names, edges, layers and order on every edge.
R20_LAYOUT := $(REL30_R20_LAYOUT)
L2_DIE := 319.68 159.84
PIN_REFERENCE ?= $(R20_LAYOUT)/6_final.def
PIN_LAYOUT ?= $(BUILD)/6_final.def

.PHONY: pins-l2 pin-order pin-order-bad
pins-l2: $(R20_LAYOUT)/6_final.def
	@mkdir -p build/l2/compare
	python3 scripts/pin_spread.py $< $(L2_DIE) > build/l2/compare/pins_l2.tcl
	@cmp -s build/l2/compare/pins_l2.tcl flow/pins_l2.tcl \
		|| { diff build/l2/compare/pins_l2.tcl flow/pins_l2.tcl | head; echo "$@: flow/pins_l2.tcl is not the table of release 2.0's DEF"; exit 1; }
	@echo "$@: flow/pins_l2.tcl equals the table spread from release 2.0's DEF"

pin-order:
	@test -s $(PIN_REFERENCE) && test -s $(PIN_LAYOUT) || { echo "$@: $(PIN_REFERENCE) or $(PIN_LAYOUT) is missing"; exit 1; }
	python3 scripts/compare_pin_order.py $(PIN_REFERENCE) $(PIN_LAYOUT)

pin-order-bad:
	@mkdir -p build/l2/compare
	python3 tests/cases/pins/swap_pins.py $(PIN_LAYOUT) build/l2/compare/swapped.def
	@if python3 scripts/compare_pin_order.py $(PIN_REFERENCE) build/l2/compare/swapped.def > build/l2/compare/swapped.txt; then \
		echo "$@: the comparison passed two swapped pins"; exit 1; \
	fi
	@grep -q "^compare_pin_order: FAIL" build/l2/compare/swapped.txt \
		|| { tail -5 build/l2/compare/swapped.txt; echo "$@: the comparison stopped without a verdict"; exit 1; }
	@grep -A2 "^compare_pin_order: FAIL" build/l2/compare/swapped.txt
	@echo "$@: failed as expected"

# derivative's placement and global routes
# Where the lanes, the weight bank and the accumulator land, and a look at the
# global routes on a copy of the routing stage that stops before the detailed
# router, with the congestion near the weight bank and the keep-out.
UNITS_DEF ?= $(BUILD)/2_place.def

.PHONY: unit-placement unit-placement-listed unit-placement-bad groute congestion-check congestion-check-bad
unit-placement:
	@test -s $(UNITS_DEF) || { echo "$@: $(UNITS_DEF) is missing"; exit 1; }
	python3 scripts/unit_placement.py $(UNITS_DEF)

# The check as the release and CI run it: a failure passes only if every
# reason is a listed miss (scripts/unit_placement_misses.txt), and is printed.
UNITS_MISSES := scripts/unit_placement_misses.txt
unit-placement-listed:
	@test -s $(UNITS_DEF) || { echo "$@: $(UNITS_DEF) is missing"; exit 1; }
	@mkdir -p $(BUILD)/reports
	@if python3 scripts/unit_placement.py $(UNITS_DEF) > $(BUILD)/reports/unit_placement.txt; then \
		cat $(BUILD)/reports/unit_placement.txt; exit 0; \
	fi; \
	cat $(BUILD)/reports/unit_placement.txt; \
	grep -q "^unit_placement: FAIL" $(BUILD)/reports/unit_placement.txt || { echo "$@: the check stopped without a verdict"; exit 1; }; \
	sed -n '/^unit_placement: FAIL/,$$p' $(BUILD)/reports/unit_placement.txt | tail -n +2 > $(BUILD)/reports/unit_placement_reasons.txt; \
	test -s $(BUILD)/reports/unit_placement_reasons.txt || { echo "$@: the check failed without a reason"; exit 1; }; \
	grep -v "^#" $(UNITS_MISSES) > $(BUILD)/reports/unit_placement_misses.txt; \
	if grep -v -E -f $(BUILD)/reports/unit_placement_misses.txt $(BUILD)/reports/unit_placement_reasons.txt; then \
		echo "$@: the reasons above are not listed misses"; exit 1; \
	fi; \
	echo "$@: FAIL, every reason a listed miss of $(UNITS_MISSES)"

unit-placement-bad:
	@mkdir -p $(BUILD)/compare
	python3 tests/cases/placement/swap_lanes.py $(UNITS_DEF) $(BUILD)/compare/swapped_lanes.def
	@if python3 scripts/unit_placement.py $(BUILD)/compare/swapped_lanes.def > $(BUILD)/compare/swapped_lanes.txt; then \
		echo "$@: the check passed lanes in the wrong order"; exit 1; \
	fi
	@grep -q "^unit_placement: FAIL" $(BUILD)/compare/swapped_lanes.txt \
		|| { tail -5 $(BUILD)/compare/swapped_lanes.txt; echo "$@: the check stopped without a verdict"; exit 1; }
	@grep -A2 "^unit_placement: FAIL" $(BUILD)/compare/swapped_lanes.txt
	@echo "$@: failed as expected"

# Switching power of the nets between the datapath's units, lane by lane, from
# sign-off's per-instance power of the workload
UNIT_NETS_TABLE ?= $(SIGNOFF_L2_OUT)/power/instances.tsv
.PHONY: unit-nets unit-nets-bad
unit-nets: power/unit_nets.py power/power_breakdown.py
	@test -s $(UNIT_NETS_TABLE) && test -s $(BUILD)/6_final.v || { echo "$@: $(UNIT_NETS_TABLE) or $(BUILD)/6_final.v is missing"; exit 1; }
	@mkdir -p $(BUILD)/reports
	@python3 power/unit_nets.py $(UNIT_NETS_TABLE) $(BUILD)/6_final.v $(addprefix --liberty ,$(POWER_LIBERTY)) \
		--label "workload of $(UNIT_NETS_TABLE)" > $(BUILD)/reports/unit_nets.txt || { cat $(BUILD)/reports/unit_nets.txt; exit 1; }
	@cat $(BUILD)/reports/unit_nets.txt

unit-nets-bad: power/unit_nets.py
	@mkdir -p $(BUILD)/compare
	@if python3 power/unit_nets.py tests/cases/power/empty_table.tsv tests/cases/power/empty_table.v \
			$(addprefix --liberty ,$(POWER_LIBERTY)) > $(BUILD)/compare/unit_nets_bad.txt; then \
		echo "$@: the report passed an empty table"; exit 1; \
	fi
	@grep "^unit nets: FAIL" $(BUILD)/compare/unit_nets_bad.txt \
		|| { cat $(BUILD)/compare/unit_nets_bad.txt; echo "$@: the report stopped without a verdict"; exit 1; }
	@echo "$@: failed as expected"

groute: $(BUILD)/4_groute.odb
$(STAMPS)/groute.sum: $(BUILD)/3_slvt.odb flow/route.tcl flow/route_layers.tcl flow/spares.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(BUILD)/4_groute.odb: $(STAMPS)/groute.sum
	CHEST_GLOBAL_ROUTE_ONLY=1 $(call run_layout,flow/route.tcl,$(BUILD)/groute.log)
	@cat $(BUILD)/reports/global_route_repaired_summary.txt | grep -A1 "max, worst\|accumulator"

CONGESTION_REPORT ?= $(BUILD)/reports/congestion_repaired.rpt
CONGESTION_DEF ?= $(BUILD)/4_groute.def
congestion-check:
	@test -s $(CONGESTION_REPORT) && test -s $(CONGESTION_DEF) || { echo "$@: $(CONGESTION_REPORT) or $(CONGESTION_DEF) is missing"; exit 1; }
	python3 scripts/check_congestion.py $(CONGESTION_REPORT) $(CONGESTION_DEF)

congestion-check-bad:
	@mkdir -p $(BUILD)/compare
	@if python3 scripts/check_congestion.py tests/cases/congestion/over_tracks.rpt $(CONGESTION_DEF) > $(BUILD)/compare/congestion_bad.txt; then \
		echo "$@: the check passed an edge over its tracks"; exit 1; \
	fi
	@grep -q "^check_congestion: FAIL" $(BUILD)/compare/congestion_bad.txt \
		|| { tail -5 $(BUILD)/compare/congestion_bad.txt; echo "$@: the check stopped without a verdict"; exit 1; }
	@grep "^check_congestion: FAIL" $(BUILD)/compare/congestion_bad.txt
	@echo "$@: failed as expected"

# whole sign-off
# The release run: release 3.0's sources from its commit rebuild release 2.0's
# layout, held to run 34 by hash, with its abstract, and release 3.0's, held to
# run 38 by hash, with its views. They are the frozen references of the two
# parts. Then each part goes from its synthesis to its sign-off, the one-lane
# part in both grades. signoff-r20 signs off release 2.0's two bins with
# release 3.0's own make.
.PHONY: signoff signoff-chest signoff-l2 signoff-r20
SIGNOFF_OUT ?= build/signoff/chest
SIGNOFF_1G2_OUT ?= build/signoff/chest_1g2
SIGNOFF_L2_OUT ?= build/signoff/chest_l2

signoff:
	$(MAKE) release30 release20-rebuild $(REL30_R20_LEF)
	$(MAKE) PART=chest signoff-chest
	$(MAKE) PART=chest_l2 signoff-l2

signoff-r20: $(REL30_SRC)/Makefile
	$(rel30_make) signoff-r20 > ../signoff_r20.log 2>&1 || { tail -20 $(REL30)/signoff_r20.log; exit 1; }
	@grep "^SIGNOFF" $(REL30)/signoff_r20.log

ifeq ($(PART),chest)
signoff-chest: final equivalence-final pins-compare
	$(MAKE) check-floorplan-final views readback lef-compare lef-compare-bad \
		accumulator-sta accumulator-sta-bad accumulator-slack-bad sync-resolution sync-resolution-bad clock-report
	$(MAKE) accumulator-sta sync-resolution NOTES_SDC=constraints/chest_func_1g2.sdc
	$(MAKE) own-checks hold-buffers hold-buffers-bad spares-check spares-check-bad leakage-by-vt \
		CHECKS=$(BUILD)/verif LAYOUT_NETLIST=$(BUILD)/6_final.v LEAKAGE_REFERENCE="release 2.0=$(REL30_R20_LAYOUT)/6_final.def"
	signoff run signoff/chest_1g2.toml --out $(SIGNOFF_1G2_OUT) $(SIGNOFF_FLAGS)
	signoff run signoff/chest.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
endif

ifeq ($(PART),chest_l2)
signoff-l2: final equivalence-final pins-l2
	$(MAKE) pin-order pin-order-bad unit-placement-listed check-floorplan-final views readback \
		handoff handoff-compare handoff-compare-bad handoff-readback lef-compare-l2 lef-compare-l2-bad \
		accumulator-sta accumulator-sta-bad accumulator-slack-bad sync-resolution sync-resolution-bad clock-report
	$(MAKE) own-checks hold-buffers hold-buffers-bad hold-cause hold-cause-bad spares-check spares-check-bad leakage-by-vt \
		CHECKS=$(BUILD)/verif LAYOUT_NETLIST=$(BUILD)/6_final.v LEAKAGE_REFERENCE="release 3.0=$(REL30_LAYOUT)/6_final.def"
	$(MAKE) gate-check gate-check-bad power-idle power-held power-idle-bad power-held-bad
	signoff run signoff/chest_l2.toml --out $(SIGNOFF_L2_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) power-workload power-average unit-nets unit-nets-bad
endif

# Cells and leakage at TT by Vt, a reference layout beside this one
.PHONY: leakage-by-vt
LEAKAGE_REFERENCE ?= release 1.3=$(REL13_LAYOUT)/6_final.def
leakage-by-vt: $(lastword $(subst =, ,$(LEAKAGE_REFERENCE))) $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/reports
	python3 scripts/leakage_by_vt.py $(LIBERTY_DIR) "$(LEAKAGE_REFERENCE)" \
		"this layout=$(BUILD)/6_final.def" > $(BUILD)/reports/leakage_by_vt.txt \
		|| { cat $(BUILD)/reports/leakage_by_vt.txt; exit 1; }
	@cat $(BUILD)/reports/leakage_by_vt.txt

# CHECK_LAYOUT names the layout folder of the two reports below.
CHECK_LAYOUT ?= $(BUILD)

# Insertion delay and skew of each clock at the registers, with the SDC's
# derates, on the routed block and its parasitics.
.PHONY: clock-report
clock-report: $(CHECK_LAYOUT)/6_final.gds
	CHEST_BUILD=$(CHECK_LAYOUT) $(call run_layout,scripts/clock_report.tcl,$(CHECK_LAYOUT)/clock_report.log)
	@grep -A10 "^Clock " $(CHECK_LAYOUT)/clock_report.log | grep -E "^Clock|latency$$|skew$$"

# The accumulator loop's check, seen to fail on a report that misses. The
# loop's figure itself comes from accumulator-sta (scripts/timing_notes.mk).
.PHONY: accumulator-slack-bad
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
# file names of the derivative's pictures begin with l2_
PICTURE_STEM ?= $(if $(filter chest_l2,$(PART)),l2_)
PICTURE_INPUTS := $(PICTURE_LAYOUT)/6_final.gds $(PICTURE_LAYOUT)/6_final.def $(PICTURE_ROUTE_DB) $(PICTURE_CONGESTION)

.PHONY: picture
picture:
	@for input in $(PICTURE_INPUTS); do \
		test -s $$input || { echo "picture: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(PICTURE_WORK)
	CHEST_PICTURE_GDS=$(PICTURE_LAYOUT)/6_final.gds CHEST_PICTURE_DEF=$(PICTURE_LAYOUT)/6_final.def CHEST_PICTURE=doc/images/$(PICTURE_STEM)layout.png \
		CHEST_PICTURE_REAL=doc/images/$(PICTURE_STEM)layout_real.png CHEST_PICTURE_RUN="$(PICTURE_RUN)" \
		$(PYTHON_EXE) scripts/layout_picture.py
	CHEST_ROUTE_DB=$(PICTURE_ROUTE_DB) CHEST_GUIDES=$(PICTURE_WORK)/route_guides.txt \
		$(call run_layout,scripts/route_guides.tcl,$(PICTURE_WORK)/route_guides.log)
	@grep "^route_guides:" $(PICTURE_WORK)/route_guides.log
	CHEST_GUIDES=$(PICTURE_WORK)/route_guides.txt CHEST_CONGESTION_REPORT=$(PICTURE_CONGESTION) \
		CHEST_PICTURE=doc/images/$(PICTURE_STEM)congestion.png CHEST_PICTURE_RUN="$(PICTURE_CONGESTION_RUN)" \
		$(PYTHON_EXE) scripts/congestion_picture.py

# model cases
model:
	python3 model/gen_cases.py

include scripts/checks.mk
include scripts/timing_notes.mk
include scripts/handoff.mk
include scripts/hold_cause.mk
include power/gates.mk
include power/loads.mk
include power/power.mk
include verif/reset_edges.mk
include verif/weight_reset.mk
