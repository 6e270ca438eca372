# Libraries, corners and wire values for chest

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(CHEST_BUILD)
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram_256x128 fakeram7_256x256 fakeram_256x64}
# A part other than release 2.0 names its own settings, which start from these.
if {[info exists ::env(CHEST_SETTINGS)]} {
    source $::env(CHEST_SETTINGS)
} else {
    source flow/settings.tcl
}
set_thread_count 8

# corners
if {![info exists corners]} { set corners {ss SS ff FF} }
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach vt {L R SL} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # The SRAMs have a typical view only, which serves both corners.
    foreach sram $sram_masters {
        read_liberty -corner $corner $lib_dir/$sram.lib
    }
}

# design
if {[info exists design_db]} {
    read_db $design_db
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach sram $sram_masters {
        read_lef $platform/lef/$sram.lef
    }
    read_verilog $design_netlist
    link_design chest
}

# wire values
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# barred cells
# SLVT cells come only from the SLVT stage, which holds their count to a
# budget, so repair never picks them.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx*
    ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
    *_ASAP7_75t_SL
}

# constraints
read_sdc $flow(sdc)

# tool settings
# Settings that only one router takes live with the tool's files, and the
# Makefile names them.
if {[info exists ::env(CHEST_LAYOUT_HOOKS)]} {
    source $::env(CHEST_LAYOUT_HOOKS)
}
