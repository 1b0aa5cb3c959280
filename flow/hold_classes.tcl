# Hold buffers of one level by the class of path they sit on, and the clock
# arrival of its branches, on the routed and extracted sign-off views, one
# corner and mode a session
set platform $::env(PLATFORM_DIR)
set views $::env(HOLD_VIEWS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(FLU_MODE)
set hold_file $::env(HOLD_FILE)
set session "hold classes $level $corner $mode"

# Libraries of the corner. The timer passes no rising edge through an ICG
# whose SE is held at 1 while its falling arc carries the condition
# (ENA) + (!ENA * SE), so in shift every gated register would go unclocked.
# The sequential cells are read from a copy without that condition, which
# always holds in shift and equals ENA in the other modes.
suppress_message STA 1212
set library_dir [file dirname $hold_file]/liberty
file mkdir $library_dir
foreach vt {L SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
  set kit_file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]] 0]
  set file [open $kit_file]
  set text [read $file]
  close $file
  set condition {when : "(ENA) + (!ENA * SE)";}
  if {[string first $condition $text] < 0} {
    error "$session: no ICG condition to take out in $kit_file"
  }
  set copy $library_dir/[file rootname [file tail $kit_file]]_$mode.lib
  set file [open $copy w]
  puts -nonewline $file [string map [list $condition ""] $text]
  close $file
  read_liberty $copy
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The tops hold the partitions as blocks, timed by their abstract views. A
# partition's registers are clocked later than its pin by the insertion
# delay that its view gives, their mean late arrival.
set partitions {}
if {[string match flu_top* $level]} {
  set partitions {flu_pipe flu_engine}
}
set insertion [dict create]
foreach partition $partitions {
  read_liberty $views/$partition/abstract/${partition}_$corner.lib
  set file [open $views/$partition/abstract/insertion_$corner.txt]
  dict set insertion $partition [string trim [read $file]]
  close $file
}

# layout and wires as the sign-off read them
set layout $views/signoff/$level
read_db $layout/layout/final.odb
read_spef $layout/parasitics/$corner.spef
set block [ord::get_db_block]

# The ECO top is timed with the top's constraints, as its sign-off was.
set ::flu_mode $mode
set ::clock_tree_built 1
read_sdc constraints/[string map {_eco ""} $level].sdc
set_propagated_clock [all_clocks]

proc ps {seconds} {
  expr {$seconds * 1e12}
}
proc name {object} {
  get_full_name $object
}
proc master {cell} {
  get_property $cell ref_name
}
proc is_buffer {cell} {
  get_property [get_lib_cells -of_objects $cell] is_buffer
}
proc is_memory {cell} {
  get_property [get_lib_cells -of_objects $cell] is_memory
}
proc is_port {object} {
  switch [sta::object_type $object] {
    Port { return 1 }
    Pin { return [$object is_top_level_port] }
  }
  return 0
}

# Hold buffers: the hold repair of every stage, the routed ECO's included,
# names the buffers it inserts hold<N>. The ECO top of release 1.1 used no
# other name for them: its patch's cells are eco_<N> logic, and its repairs
# added rebuffer, load_slew and hold buffers as the flow does. Other
# buffers (port buffers, setup and slew repair, the AXI inputs' planned
# delay) are not hold buffers, whatever paths they sit on. A cell of that
# name that is no buffer stops the run, since the rule would no longer hold.
set hold_buffers {}
foreach cell [get_cells hold*] {
  if {![regexp {^hold[0-9]+$} [name $cell]]} continue
  if {![is_buffer $cell]} {
    error "$session: [name $cell] is named as a hold buffer but is a [master $cell]"
  }
  lappend hold_buffers $cell
}
if {![llength $hold_buffers]} {
  error "$session: no hold buffer found"
}

# Branches. A register's branch is the clock gate above it, or the free
# tree of its clock if there is none. Walking up from its clock pin through
# buffers, inverters and gates finds the nearest gate and the root: the
# clock port, or the test clock mux at the top. A branch is named by root
# and gate, so that it reads the same in every mode, and the func rows give
# each root's clock, so the AXI registers form branches of aclk. At the top
# each partition's clock pin is a branch of its own.
proc clock_source {pin} {
  global source_of_net
  set net [get_nets -of_objects $pin]
  set net_name [name $net]
  if {[info exists source_of_net($net_name)]} {
    return $source_of_net($net_name)
  }
  set source [list [name $pin] free]
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $port]} {
    set source [list [name $port] free]
  } elseif {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    set source [list [name $cell] free]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set source [clock_source [get_pins -of_objects $cell -filter "direction == input"]]
    } elseif {[string match ICG* [master $cell]]} {
      set source [list [lindex [clock_source [get_pins -of_objects $cell -filter "name == CLK"]] 0] [name $cell]]
    }
  }
  set source_of_net($net_name) $source
  return $source
}

# clock pin -> {branch kind}, each branch's clock and registers. The
# timer lists the partitions among the registers, so they are taken out
# here and given branches of their own below.
set branch_of [dict create]
set branch_pins [dict create]
set branch_clock [dict create]
foreach clock [lsort [lmap clock [all_clocks] {name $clock}]] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[master [get_cells -of_objects $pin]] in $partitions} continue
    lassign [clock_source $pin] root head
    set kind [expr {$head eq "free" ? "free" : "gated"}]
    set branch $root:$head
    dict set branch_of [name $pin] [list $branch $kind]
    dict set branch_clock $branch $clock
    if {[is_memory [get_cells -of_objects $pin]]} continue
    dict lappend branch_pins $branch $pin
  }
}
foreach cell [get_cells -quiet -filter "ref_name =~ flu_*"] {
  if {[master $cell] ni $partitions} continue
  set pin [get_pins -of_objects $cell -filter "name == clk"]
  set root [lindex [clock_source $pin] 0]
  if {![dict exists $branch_clock $root:free]} {
    error "$session: the clock pin of [name $cell] hangs on no tree of the registers"
  }
  set branch $root:[name $cell]
  dict set branch_of [name $pin] [list $branch partition]
  dict set branch_pins $branch $pin
  dict set branch_clock $branch [dict get $branch_clock $root:free]
}
if {![dict size $branch_pins]} {
  error "$session: no clocked register"
}

# Branch of any clock pin. The listed registers give one clock pin each, so
# a macro's other clock pin (the register file's write clock) is walked up
# here.
proc branch_at {pin} {
  global branch_of
  if {![dict exists $branch_of [name $pin]]} {
    lassign [clock_source $pin] root head
    dict set branch_of [name $pin] [list $root:$head [expr {$head eq "free" ? "free" : "gated"}]]
  }
  dict get $branch_of [name $pin]
}

# clock arrival, a partition's with its insertion delay
proc insertion_at {pin} {
  global insertion
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] && [dict exists $insertion [master $cell]]} {
    return [dict get $insertion [master $cell]]
  }
  return 0.0
}
proc clock_arrival {pin lateness} {
  set arrival [get_property $pin arrival_${lateness}_rise]
  if {$arrival in {"" INF -INF}} {
    return $arrival
  }
  expr {$arrival + [insertion_at $pin]}
}

proc center {cell} {
  global block
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set micron [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# Branch rows, in func only: late arrival at the registers, and the gate's
# Manhattan distance from their centroid
set branch_rows {}
if {$mode eq "func"} {
  dict for {branch pins} $branch_pins {
    lassign [dict get $branch_of [name [lindex $pins 0]]] branch kind
    set arrivals {}
    set xs {}
    set ys {}
    foreach pin $pins {
      set arrival [clock_arrival $pin max]
      if {$arrival in {"" INF -INF}} {
        error "$session: no clock arrival at [name $pin]"
      }
      lappend arrivals $arrival
      lassign [center [get_cells -of_objects $pin]] x y
      lappend xs $x
      lappend ys $y
    }
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set centroid_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set centroid_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
    set scatter 0.0
    foreach x $xs y $ys {
      set scatter [expr {$scatter + abs($x - $centroid_x) + abs($y - $centroid_y)}]
    }
    set gate_distance -
    if {$kind eq "gated"} {
      lassign [center [get_cells [lindex [split $branch :] end]]] gate_x gate_y
      set gate_distance [format %.1f [expr {abs($gate_x - $centroid_x) + abs($gate_y - $centroid_y)}]]
    }
    set earliest [lsearch -real $arrivals [tcl::mathfunc::min {*}$arrivals]]
    set latest [lsearch -real $arrivals [tcl::mathfunc::max {*}$arrivals]]
    lappend branch_rows [list branch $branch [dict get $branch_clock $branch] $kind $count \
      [format %.2f $mean] [format %.2f [lindex $arrivals $earliest]] [format %.2f [lindex $arrivals $latest]] \
      [name [lindex $pins $earliest]] [name [lindex $pins $latest]] \
      [format %.1f $centroid_x] [format %.1f $centroid_y] [format %.1f [expr {$scatter / $count}]] $gate_distance]
  }
}

# driver and loads beyond the buffer chain
proc chain_driver {cell} {
  global session
  set pin [get_pins -of_objects $cell -filter "direction == input"]
  while 1 {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $port]} {
      return $port
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "$session: [name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    if {![is_buffer $cell]} {
      return $driver
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
proc chain_loads {cell} {
  set loads {}
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    set net [get_nets -of_objects $output]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[is_buffer $load]} {
        lappend outputs [get_pins -of_objects $load -filter "direction == output"]
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

# kind of a chain's end
foreach cell [all_registers -cells] {
  set registers([name $cell]) 1
}
proc end_kind {object} {
  global partitions registers
  if {[is_port $object]} {
    return port
  }
  set cell [get_cells -of_objects $object]
  if {[is_memory $cell]} {
    return memory
  }
  if {[master $cell] in $partitions} {
    return partition
  }
  if {[info exists registers([name $cell])]} {
    if {[get_property $object lib_pin_name] eq "SI"} {
      return scan
    }
    return register
  }
  return logic
}

# Classes that the trace settles, in this order: a buffer whose chain
# reaches a memory input is (a), one that reaches a flop's SI pin (b) and is
# timed in shift, one that reaches an output port (g), one driven from an
# input port (f). The rest are timed in func and take the class of their
# worst hold path.
set trace [dict create]
foreach cell $hold_buffers {
  set driver [chain_driver $cell]
  set load_kinds {}
  foreach load [chain_loads $cell] {
    lappend load_kinds [end_kind $load]
  }
  set load_kinds [lsort -unique $load_kinds]
  if {![llength $load_kinds]} {
    error "$session: [name $cell] drives no load"
  }
  if {"memory" in $load_kinds} {
    set class a
  } elseif {"scan" in $load_kinds} {
    set class b
  } elseif {"port" in $load_kinds} {
    set class g
  } elseif {[end_kind $driver] eq "port"} {
    set class f
  } else {
    set class path
  }
  dict set trace $cell [list $class [name $driver] [end_kind $driver] [join $load_kinds ,]]
}

# Worst hold path through a buffer. The path objects are read out before
# any pin is asked for its arrival, because that query can free them.
proc worst_hold_path {cell} {
  set through [get_pins -of_objects $cell -filter "direction == input"]
  set ends [find_timing_paths -path_delay min -through $through -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set path [dict create \
    slack [get_property $end slack] \
    start [get_property $end startpoint] \
    end [get_property $end endpoint] \
    start_clock [get_property $end startpoint_clock] \
    end_clock [get_property $end endpoint_clock] \
    data_pins [[$end path] pins] \
    capture_pins {} \
    capture_arrival {}]
  set target [$end target_clk_path]
  if {$target ne "NULL"} {
    dict set path capture_pins [$target pins]
    dict set path capture_arrival [ps [$target arrival]]
  }
  return $path
}

# The input and output delays count from a reference register near the
# mean arrival, which the constraints of the mode choose.
set references [dict create]
foreach clock [lmap clock [all_clocks] {name $clock}] {
  set reference [at_mean_arrival $clock]
  dict set references $clock [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
}

# Launch and capture of a path, their branches, and the skew that its hold
# check sees: capture clock arrival less launch clock arrival (early) less
# the pessimism removed on the common part of their clock paths. The
# capture arrival is the path's own, late at a register. A port's clock
# arrival is that of its reference register, which the timer takes early on
# both sides and without pessimism removal.
proc path_fields {cell path} {
  global branch_of references session
  set start [dict get $path start]
  set end [dict get $path end]
  set data_pins [dict get $path data_pins]
  set capture_pins [dict get $path capture_pins]
  set launch_pins [lrange $data_pins [expr {[lsearch -exact $data_pins $start] + 1}] end]

  if {[is_port $start]} {
    set launch_pin [dict get $references [name [dict get $path start_clock]]]
    set launch_pins {}
  } elseif {[llength $launch_pins]} {
    set launch_pin [lindex $launch_pins 0]
  } else {
    error "$session: no launch clock for [name $start] through [name $cell]"
  }
  if {[is_port $end]} {
    set capture_pin [dict get $references [name [dict get $path end_clock]]]
    set capture_pins {}
  } elseif {[llength $capture_pins]} {
    set capture_pin [lindex $capture_pins 0]
  } else {
    error "$session: no capture clock for [name $end] through [name $cell]"
  }
  if {[dict get $path capture_arrival] eq ""} {
    error "$session: no capture clock path for [name $end] through [name $cell]"
  }
  set launch [clock_arrival $launch_pin min]
  set capture [expr {[dict get $path capture_arrival] + [insertion_at $capture_pin]}]

  set common ""
  foreach launch_step [lreverse $launch_pins] capture_step [lreverse $capture_pins] {
    if {$launch_step eq "" || $capture_step eq "" || [name $launch_step] ne [name $capture_step]} break
    set common $launch_step
  }
  set pessimism 0.0
  if {$common ne ""} {
    set pessimism [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
  }

  lassign [branch_at $launch_pin] launch_branch launch_kind
  lassign [branch_at $capture_pin] capture_branch capture_kind
  if {[is_port $start]} {
    set launch_kind port
  }
  if {[is_port $end]} {
    set capture_kind port
  } elseif {[is_memory [get_cells -of_objects $end]]} {
    set capture_kind memory
  }
  list [name $start] $launch_kind $launch_branch [name $end] $capture_kind $capture_branch \
    [format %.2f [dict get $path slack]] [format %.2f $launch] [format %.2f $capture] \
    [format %.2f $pessimism] [format %.2f [expr {$capture - $launch - $pessimism}]]
}

# Class of a path that the trace left open, from its ends: a port, a
# memory, or the pair of branches that it joins. Between two trees apart,
# a partition's and the top's or those of clk and aclk, it is (h).
proc path_class {fields} {
  lassign $fields start launch_kind launch_branch end capture_kind capture_branch
  set kinds [lsort [list $launch_kind $capture_kind]]
  if {$launch_kind eq "port"} {
    return f
  }
  if {$capture_kind eq "port"} {
    return g
  }
  if {$capture_kind eq "memory"} {
    return a
  }
  if {$launch_branch eq $capture_branch} {
    return c
  }
  if {"partition" in $kinds || $kinds eq {free free}} {
    return h
  }
  if {$kinds eq {free gated}} {
    return d
  }
  if {$kinds eq {gated gated}} {
    return e
  }
  return unclassified
}

# Buffer rows of the buffers timed in this mode. One without a hold path
# here is written as unclassified, which fails the summary.
set rows {}
dict for {cell traced} $trace {
  lassign $traced class driver driver_kind load_kinds
  if {($class eq "b") != ($mode eq "shift")} continue
  set row [list buffer [name $cell] [master $cell]]
  set path [worst_hold_path $cell]
  if {![llength $path]} {
    lappend rows [concat $row [list unclassified $driver $driver_kind $load_kinds]]
    continue
  }
  set fields [path_fields $cell $path]
  if {$class eq "path"} {
    set class [path_class $fields]
  }
  lappend rows [concat $row [list $class $driver $driver_kind $load_kinds] $fields]
}

# tab-separated: a title row, a row a buffer, a row a branch
set file [open $hold_file w]
puts $file [join [list level $level $corner $mode [llength $hold_buffers] $views] \t]
foreach row [concat $rows $branch_rows] {
  puts $file [join $row \t]
}
close $file
puts "$session: [llength $rows] of [llength $hold_buffers] hold buffers timed in $mode, [llength $branch_rows] branch rows"
