# Spare cells for later metal-only fixes: small groups on a regular grid over
# the free core area, inputs tied low, outputs open, out of the scan chains.
# Each group holds an inverter, a NAND2, a NOR2, an AO22 (a 2:1 mux with the
# inverter on its select) and a scan flop, with a tie cell of its own.
set spare_masters {
  inv  INVx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor  NOR2x1_ASAP7_75t_L
  mux  AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_share 0.01

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# about 1% of the standard cells, taps and tie cells apart
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
}
set group_size [expr {[dict size $spare_masters] + 1}]
set groups [expr {max(1, int(round($spare_share * $logic_cells / $group_size)))}]

# Grid points over the core, with as many columns per row as the core's
# aspect ratio gives, and points inside a macro or partition skipped
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]
set blocked {}
set margin [expr {round(2.0 * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc spare_point_blocked {x y blocked} {
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Grow the grid until enough of its points lie in free area.
set points {}
set scale 1.0
while {[llength $points] < $groups && $scale < 8.0} {
  set columns [expr {max(1, int(ceil(sqrt($groups * $scale * $core_width / $core_height))))}]
  set rows [expr {max(1, int(ceil($groups * $scale / double($columns))))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
      if {![spare_point_blocked $x $y $blocked]} {
        lappend points [list $x $y]
      }
    }
  }
  set scale [expr {$scale * 1.25}]
}
if {[llength $points] < $groups} {
  error "spare cells: only [llength $points] free grid points for $groups groups"
}

# Spread the groups evenly over the free points.
set step [expr {[llength $points] / double($groups)}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spares {}
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $points [expr {int($group * $step)}]] x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spares $tie
  set offset 0
  foreach {kind name} $spare_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cells: no master $name"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      [$inst findITerm [$mterm getName]] connect $tie_net
    }
    incr offset [[$tie getMaster] getWidth]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}

# The repairs and the tree builder leave the spare logic alone. The flops
# stay free of dont_touch, which stops the tree builder, and their clock
# pins are tied, so no tree reaches them.
foreach inst $spares {
  if {[[$inst getMaster] getName] ne [dict get $spare_masters flop]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
for {set group 0} {$group < $groups} {incr group} {
  set_dont_touch [get_nets spare_${group}_low]
}
puts "spare cells: $groups groups, [llength $spares] cells, for $logic_cells standard cells"
set ::spare_cells $spares
