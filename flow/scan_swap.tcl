# Scan flops for chest, swapped in after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# flops
# SDFH keeps the QN output of DFFHQN, so readers stay as they are. The scan
# twin has more pins, so each flop is made anew under its own name. The scan
# input is left open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [$master getName] -> edge size vt]} continue
    if {$edge eq "L"} {
        error "scan: [$inst getName] takes the falling edge, which the chains do not handle"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

# clock gates
# Gates that synthesis inferred have their test enable tied low. In shift mode
# every register's gate must pass the clock, so all of them follow scan_en.
# The SRAM clock gates clock no register and keep their test enable low.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    if {[string match *.u_macro_clock.* [$inst getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne "NULL" && [[$test_enable getNet] getName] eq "scan_en"} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}

# unused tie cells
foreach inst [$block getInsts] {
    if {![string match TIE*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [llength [[$iterm getNet] getITerms]]
        }
    }
    if {$loads <= 1} { odb::dbInst_destroy $inst }
}

set plain [llength [lmap inst [$block getInsts] {
    expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
puts "scan: $swapped flops swapped, $gates clock gates moved to scan_en, $plain flops left without a twin"
