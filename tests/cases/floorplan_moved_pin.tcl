# Floorplan fault for the checker: pin clk moved 1.08 um east of its place in the pin table
set bterm [[ord::get_db_block] findBTerm clk]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set shift 1080
odb::dbBox_create [lindex [$bterm getBPins] 0] [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
    [expr {[$box xMax] + $shift}] [$box yMax]
odb::dbBox_destroy $box
