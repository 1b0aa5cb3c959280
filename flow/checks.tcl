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

# every endpoint constrained, every register clocked, no loop
set setup_report $out_dir/reports/check_setup_$::flu_mode.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
  error "constraints leave gaps in mode $::flu_mode, see $setup_report"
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
check_power_grid -net VDD
check_power_grid -net VSS
puts "checks passed in mode $::flu_mode"
