# Floorplan: outline, macros, taps, power grid and pins
source flow/setup.tcl
read_verilog $out_dir/synth/synth.v
link_design $level
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source $out_dir/floorplan/plan.tcl

# outline from the synthesized area
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source flow/rc.tcl

# Every macro belongs to one collar, and the collar's path gives its site.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set collar [regsub {\.u_mem\.u_macro$} [string map {\\ {}} $name] {}]
  if {![dict exists $macro_sites $collar]} {
    error "macro $name has no site in the floorplan"
  }
  lassign [dict get $macro_sites $collar] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $collar
}
foreach collar [dict keys $macro_sites] {
  if {$collar ni $placed} {
    error "site $collar has no macro"
  }
}

set micron [$block getDbUnitsPerMicron]

# partial placement blockages
foreach entry $blockages {
  lassign $entry name box density
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $micron)} }]]
  $blockage setMaxDensity $density
  $blockage setSoft
}

# Groups of cells kept in a region of their own, such as the top's stations
# under their pipes, so that each station's flops stand near its pins.
foreach entry $regions {
  lassign $entry name patterns box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $micron)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
      }
    }
  }
}

# Rows stop short of each macro by the pin access halo, and beside a
# macro's top and bottom by two rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_pin_halo -halo_width_y 0.54

source $::env(PDN_SCRIPT)

# pins by side, the first pattern that matches a port wins
set taken {clk}
foreach entry $pin_sides {
  lassign $entry side patterns
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    if {$name in $taken} continue
    lappend names $name
    lappend taken $name
  }
  if {![string match *:* $side]} {
    set side $side:*
  }
  set_io_pin_constraint -pin_names $names -region $side
}
place_pin -pin_name clk -layer M5 -location $clock_pin -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYERS) -corner_avoidance 2

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
report_design_area
