# Floorplan fault for the checker: the weight SRAM turned so that its pins face away from the channel
set weight [[ord::get_db_block] findInst u_sram_weight.u_macro]
$weight setPlacementStatus PLACED
$weight setOrient MY
