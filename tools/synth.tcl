# Synthesis of chest with gatesyn at the ASAP7 slow corner
# Words: output folder, SDC files (a list), RTL files.

lassign $argv out_dir sdc_files
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 8

# libraries
# LVT and RVT only. SLVT comes from the layout's own stage, which chooses the
# cells by slack within a budget under the specification's 25% share.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_liberty $lib_dir/$sram.lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# barred cells
# The flow swaps every flop for its scan twin after the floorplan, so flops
# without one (DFFHQx4, DFFLQx4, the latches) stay out. Scan flops come later.
# Bank gates are ICGx5 alone. Sizes x1 to x5 load the clock with the same
# 2.2 fF and differ in drive, while the DC gates load it with 5.9 fF and take
# 2.5 times the energy an edge.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*
    ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
}

# design
read_rtl -top chest {*}$rtl_files

# unit counts
# A run made only to count cells per unit keeps every chest_* module whole.
if {[info exists ::env(CHEST_KEEP_UNITS)]} {
    set_keep_hierarchy {chest_*}
}

# registers
# Registers keep their names and are never merged or inverted, so that the
# equivalence check and the scan swap pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating
# Banks of up to 16 registers share one ICGx5, which drives them without a
# buffer behind it. Every gate loads the ungated tree as much as four
# registers, so wider banks shorten the part of the tree that runs every edge.
set_clock_gating -cells ICGx5_ASAP7_75t_R -min_bits 4 -max_bits 16

# constraints
# Synthesis times the functional mode. It aims 5% later than the layout's
# derate and with 20 ps more setup margin, which the scan flops' longer setup
# time and placement take back.
read_sdc -read_dir /opt/signoff [lindex $sdc_files 0]
set_timing_derate -late 1.10 -cell_delay
set_clock_uncertainty -setup 48 [all_clocks]

# build
# High effort builds the datapath for the clock instead of relaxing every
# path to the worst one, which medium effort did here. The seed picks the
# draw: the tools' make include gives each part its own (synthesis_seed).
set seed 0
if {[info exists ::env(CHEST_SYNTH_SEED)]} {
    set seed $::env(CHEST_SYNTH_SEED)
}
synthesize -effort high -seed $seed -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/chest.v
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
