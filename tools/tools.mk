# How each step is run: synthesis with gatesyn, layout with laypnr, equivalence
# with eqcheck and simulation with poppy. Included by the Makefile.

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# synthesis: output folder, SDC, RTL files
# The draw (synthesize -seed) moves the logic's area by about 2% either way,
# and any change of the RTL draws it anew. chest_l2, whose cell area is a goal
# with little room, takes the draw with the least area of seeds 0 to 4 on
# release 3.3's RTL (24,854 um2 with the SRAMs, against 24,902 to 24,994);
# chest keeps the default.
synthesis_seed = $(if $(filter chest_l2,$(PART)),1,0)
run_synthesis = CHEST_SYNTH_SEED=$(synthesis_seed) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3)

# settings of laypnr's own, read by every layout session
export CHEST_LAYOUT_HOOKS := tools/layout_hooks.tcl

# one layout session: script, log
layout_session = $(LAYOUT) -exit $(1) > $(2) 2>&1
run_layout = $(layout_session) || { tail -20 $(2); exit 1; }

# A constraint that names nothing only warns in the session's log: these are
# the timer's messages for a port, cell, pin, net or clock that was not found,
# and for an exception left with an empty list.
unmatched_constraints = STA-0349|STA-0350|STA-0351|STA-0352|STA-0363|STA-0366|STA-0471|STA-0473
check_layout_log = ! grep -E '$(unmatched_constraints)' $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }

# equivalence: work folder, netlist, synthesis stages, RTL files
run_equivalence = tools/eqcheck_job.sh $(1) $(2) $(3) $(4)
# the same, with a file of register instances that an ECO renamed
run_equivalence_renamed = CHEST_REGISTER_RENAMES=$(5) tools/eqcheck_job.sh $(1) $(2) $(3) $(4)

# KLayout merges the GDS
run_gds_merge = klayout -zz -rd design_def=$(1) -rd output=$(2) -rd technology_file=$(3) \
	-rd lef_files="$(4)" -rd gds_files="$(5)" -r flow/merge_gds.py

# Simulation of the project's own checks (scripts/checks.mk)
# A source list holds one file or option a line. Kit cells are read as a
# library, so that a model given as a source replaces the kit's cell of that
# name. Netlists run without the cells' specify blocks, at zero delay.
simulation_library = -v $(1)
simulation_netlist_options = -nospecify

# source list, top module, log, plusargs
run_simulation = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads 4 $(4) > $(3) 2>&1

# parameter of the bench's top: name, value
simulation_parameter = -G$(1)=$(2)

# $dumpvars traces with the unpacked arrays too, which are left out by default
simulation_trace_arrays := +vcd_arrays
