# One level's constraints resolved for one mode and corner, as plain SDC
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set views $::env(SDC_VIEWS)
set corner $::env(CORNER)
set mode $::env(FLU_MODE)

# libraries of the corner, and the partitions' timing views for the top
foreach vt {L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "flu_top"} {
  foreach block {flu_pipe flu_engine} {
    read_liberty $::env(BUILD)/$block/abstract/${block}_$corner.lib
  }
}

# database and wires of the sign-off run
read_db $views/$level/layout/final.odb
read_spef $views/$level/parasitics/$corner.spef

# The port budgets count from the mean clock arrival of the built tree, so
# the reference register is chosen on the routed clock of this corner.
set ::flu_mode $mode
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(SDC_OUT)

# The timer writes no units, so the first line names them.
set time_unit [sta::unit_scale_abbreviation time]s
set capacitance_unit [sta::unit_scale_abbreviation capacitance]F
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
set file [open $::env(SDC_OUT) w]
puts $file "# $level in mode $mode at $corner, times in $time_unit and capacitances in $capacitance_unit"
puts -nonewline $file $text
close $file
