# Filler cells in every gap of the rows, after routing as in the platform's
# own flow. Each threshold flavour needs its own fillers beside its cells.
source flow/setup_corners.tcl
read_db $out_dir/10_eco.odb

set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $out_dir/11_fill.odb
write_def $out_dir/11_fill.def
