# Cell leakage of one level's final netlist at one corner, by threshold
# voltage, macros apart. With RVT=1 every cell is read as its RVT twin,
# which shows what a netlist made all of RVT would leak.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach vt {L SL R} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set leakage [dict create L 0.0 SL 0.0 R 0.0]
set cells [dict create L 0 SL 0 R 0]
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} continue
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  dict set leakage $vt [expr {[dict get $leakage $vt] + $power}]
  dict incr cells $vt
}
set total 0.0
dict for {vt value} $leakage {
  puts [format "LEAKAGE %s %s %s cells %d mW %.4f" $::env(DESIGN_NAME) $corner $vt [dict get $cells $vt] [expr {$value * 1e3}]]
  set total [expr {$total + $value}]
}
puts [format "LEAKAGE %s %s total mW %.4f" $::env(DESIGN_NAME) $corner [expr {$total * 1e3}]]
