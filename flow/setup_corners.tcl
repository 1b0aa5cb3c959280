# Libraries and tech for the stages after placement, which repair and time
# the corners that sign-off judges together: setup at SS, hold at SS and FF,
# and slew and load at TT as well, where the partitions' views drive the
# top's long wires harder than at SS
set level $::env(DESIGN_NAME)
set out_dir $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# The macros have one typical view, which serves every corner.
define_corners SS FF TT
foreach corner {SS FF TT} {
  foreach vt {L SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# partitions of the top, with the timing view of each corner
if {[info exists ::env(BLOCKS)]} {
  foreach block $::env(BLOCKS) {
    read_lef $::env(BUILD)/$block/abstract/$block.lef
    foreach corner {SS FF TT} {
      read_liberty -corner $corner $::env(BUILD)/$block/abstract/${block}_$corner.lib
    }
  }
}
