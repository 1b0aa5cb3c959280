# Early abstract of a placed partition for the top: its LEF and a timing
# view at one corner. Each corner is written in a session of its own, and
# from the constraints without the driving cell, which would otherwise be
# counted into every arc.
source flow/setup.tcl
read_db $out_dir/6_placed.odb
set ::flu_mode func
set ::flu_no_driver 1
read_sdc $::env(SDC_FILE)
source flow/rc.tcl
estimate_parasitics -placement

file mkdir $out_dir/abstract
write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$level.lef
write_timing_model -library_name ${level}_$corner $out_dir/abstract/${level}_$corner.lib
