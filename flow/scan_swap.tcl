# Scan flops: every plain flop becomes the SDFH of its size, with SE on scan_en.
# The two cells have different pin counts, so each flop is made anew under
# its own name, with its D, CLK and QN nets and in its placement group.
source flow/setup.tcl
read_db $out_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} continue
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|SL|R)$} [$master getName] -> size vt]} {
    error "[$inst getName] is a [$master getName], which has no scan twin"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "scan flops: $swapped"

write_db $out_dir/3_scan.odb
write_def $out_dir/3_scan.def
