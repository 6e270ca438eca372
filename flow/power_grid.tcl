# Power grid of chest: M1/M2 rails, M8/M9 straps, M5 straps on the SRAMs, supply pins on M9

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M8 runs parallel to the rails, so its straps are narrow and sit between two
# rails, clear of the rails' via stacks (V8 needs 57 nm between cuts).
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 2.62 -pitch 5.4 -offset 2.805
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.55 -pitch 2.7 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
# The rails reach M9 through via stacks two cuts wide, so that each stack
# closes only a few tracks of M3 to M7.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
# pdngen's default arrays between the wide straps break the V6 and V8 spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
# Over an SRAM only M6 runs east-west, and a stack from every M4 supply stripe
# up to every M9 strap closed it at each crossing. The stripes end on M5 straps
# instead, and only these stack up to M8. Four cuts a stack keep M7 at 374 nm,
# under its 640 nm limit, and 0.408 um is the widest M5 under 480 nm that is an
# odd multiple of its 24 nm width.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sram_masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
foreach master_name $sram_masters {
    # As many strap pairs as fit 2.8 um clear of the edges, where the router
    # brings the SRAM's pins in.
    set width [expr {[[[ord::get_db] findMaster $master_name] getWidth] / double($dbu)}]
    set pairs [expr {int(floor(($width - 8.1) / 4.18)) + 1}]
    define_pdn_grid -name sram_$master_name -macro -cells [list "^$master_name\$"] -voltage_domains CORE \
        -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid sram_$master_name -layer M5 -width 0.408 -spacing 1.682 -pitch 4.18 -offset 3.0 \
        -number_of_straps $pairs
    add_pdn_connect -grid sram_$master_name -layers {M4 M5} -max_columns 4 -cut_pitch {0.114 0.114}
    add_pdn_connect -grid sram_$master_name -layers {M5 M8} -max_columns 4 -cut_pitch {0.114 0.114}
}

pdngen
