# Synthesis of one level: gatesyn tools/synth.tcl TOP OUTDIR SDC THREADS FILES..
lassign $argv top out_dir sdc threads
set sources [lrange $argv 4 end]
set lib_dir $::env(ASAP7_LIB_DIR)

set_thread_count $threads

# slow corner, LVT first so that flops and clock buffers are LVT, then SLVT
foreach vt {L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Flops must have a scan twin (SDFH), which DFFHQx4, the low-enable kinds and
# the set/reset flop lack. The weak x1p/xp cells are left out as the kit's
# flow does.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICGx*DC_*}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hardened partitions stay black boxes at the top
set boxes {}
if {[info exists ::env(BLOCKS)]} {
  foreach block $::env(BLOCKS) {
    lappend boxes -blackbox $block
  }
}
# Wrappers whose cells the constraints name keep their instance path.
if {[info exists ::env(KEEP_MODULES)]} {
  set_keep_hierarchy -ports {*}$::env(KEEP_MODULES)
}
read_rtl -top $top {*}$boxes {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v

report_design_area
report_cell_usage
report_checks -path_count 5 -format end
report_wns
report_tns
