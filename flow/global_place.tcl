# Global placement, timing driven, before the chains are stitched
source flow/setup.tcl
read_db $out_dir/3_scan.odb
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source tools/hooks/power_price.tcl
source flow/rc.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# The floorplan's partial blockages steer global placement only. DEF cannot
# carry a blockage that is both soft and partial, so they end here.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

write_db $out_dir/4_gpl.odb
write_def $out_dir/4_gpl.def
