# Checks that stop the flow: constraints, macros and supplies of the placed level
source flow/setup.tcl
read_db $out_dir/6_placed.odb
set ::flu_mode $::env(FLU_MODE)
read_sdc $::env(SDC_FILE)
source flow/rc.tcl

# a fault of a test case, to see each check fail once
if {[info exists ::env(CHECKS_FAULT)]} {
  source $::env(CHECKS_FAULT)
}

# Every endpoint constrained, every register clocked, no loop. The timer
# also lists asynchronous inputs and their first stages, which only a
# set_max_delay bounds, so an entry that has a timed path is taken as bound.
set setup_report $out_dir/reports/check_setup_$::flu_mode.rpt
check_setup -verbose > $setup_report
set gaps 0
set section ""
set file [open $setup_report]
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match {\[*} $name]} {
    continue
  }
  # the spare flops' clock pins are tied low (flow/spare_cells.tcl)
  if {[string match "*unclocked*" $section] && [regexp {^spare_\d+_flop/CLK$} $name]} {
    continue
  }
  if {[string match "*missing set_input_delay*" $section]} {
    set paths [find_timing_paths -from [get_ports $name]]
  } elseif {[string match "*unconstrained endpoints*" $section]} {
    set paths [find_timing_paths -to [concat [get_ports -quiet $name] [get_pins -quiet $name]]]
  } else {
    set paths {}
  }
  if {![llength $paths]} {
    puts "gap in mode $::flu_mode ($section): $name"
    incr gaps
  }
}
close $file
if {$gaps} {
  error "constraints leave $gaps gaps in mode $::flu_mode, see $setup_report"
}

# legal places, macros included
check_placement -verbose

# every supply pin on its net, and both nets whole
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr loose
    }
  }
}
if {$loose} {
  error "$loose supply pins are unconnected"
}
# The top takes its supplies from bumps on the M9 mesh, not from pins.
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] ne "NULL"} {
    check_power_grid -net $supply
  } else {
    check_power_grid -net $supply -dont_require_terminals
  }
}
puts "checks passed in mode $::flu_mode"
