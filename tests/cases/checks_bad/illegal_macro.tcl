# one reach bank moved onto the other
set block [ord::get_db_block]
set lower [$block findInst u_reach1.u_mem.u_macro]
set upper [$block findInst u_reach0.u_mem.u_macro]
$lower setPlacementStatus PLACED
$lower setLocation [[$upper getBBox] xMin] [expr {[[$upper getBBox] yMin] - 20000}]
$lower setPlacementStatus FIRM
