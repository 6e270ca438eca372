# Floorplan fault for the checker: a net with an M4 wire through the keep-out
set block [ord::get_db_block]
set die [$block getDieArea]
set net [odb::dbNet_create $block keepout_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
set y [expr {[$die yMax] - 10000}]
$encoder addPoint [expr {[$die xMax] - 30000}] $y
$encoder addPoint [expr {[$die xMax] - 5000}] $y
$encoder end
