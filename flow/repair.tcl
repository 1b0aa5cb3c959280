# Placement repair: scan_en tree, slew and load, setup, then legal places
source flow/setup.tcl
read_db $out_dir/5_stitch.odb
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source tools/hooks/power_price.tcl
source flow/rc.tcl
source flow/spare_cells.tcl
estimate_parasitics -placement

# scan_en reaches every flop and sits under case analysis in every mode, so
# it gets its tree only where the repair is told to buffer such ports.
set_max_fanout 24 [current_design]
source tools/hooks/repair_design.tcl

repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# spares keep their places from here on, and the map lists them
file mkdir $out_dir/spares
set map [open $out_dir/spares/spare_cells.txt w]
puts $map "instance\tcell\tx_um\ty_um"
foreach inst $::spare_cells {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts $map [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
close $map

# new buffers join the supplies
global_connect

write_db $out_dir/6_placed.odb
write_def $out_dir/6_placed.def
