# Libraries, tech and settings that every stage reads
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

# the slow corner unless a stage names another: placed timing is judged at SS
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach vt {L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# partitions of the top, from their own flows
if {[info exists ::env(BLOCKS)]} {
  foreach block $::env(BLOCKS) {
    read_lef $::env(BUILD)/$block/abstract/$block.lef
    read_liberty $::env(BUILD)/$block/abstract/${block}_$corner.lib
  }
}
