# one macro moved onto another, the first two that the level holds
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros moved fixed
$moved setPlacementStatus PLACED
$moved setLocation [[$fixed getBBox] xMin] [expr {[[$fixed getBBox] yMin] - 20000}]
$moved setPlacementStatus FIRM
puts "moved [$moved getName] onto [$fixed getName]"
