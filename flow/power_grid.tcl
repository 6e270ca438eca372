# Power grid of chest: M1/M2 rails, M8/M9 straps, supply pins on M9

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
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 5.32 -pitch 10.8 -offset 2.805
# The rails' via stacks leave an M7 landing as wide as the M9 strap above, and
# M7 allows at most 640 nm across, so M9 runs as 0.6 um straps at half the pitch.
add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
# The rails reach M9 through via stacks two cuts wide, so that each stack
# closes only a few tracks of M3 to M7.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
# pdngen's default arrays between the wide straps break the V6 and V8 spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
# Each SRAM's M4 supply stripes reach the M9 straps that cross it. Two cuts a
# stack keep the M5 landing at 138 nm, since M5 must be under 480 nm across and
# no even multiple of its 24 nm width.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen
