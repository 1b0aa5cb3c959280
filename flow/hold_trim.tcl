# Hold buffers taken off paths that miss setup by their hold padding,
# sourced by the global-route stage on its estimates and by the routed
# ECO on the extracted wires. It leaves the buffers in chosen and the
# pins around them, whose nets are routed again, in touched.
set block [ord::get_db_block]

# A hold buffer goes if the hold slack through it keeps the margin after
# its delay at FF is lost half as much again, for itself and the wire it
# leaves, with the buffers already taken off ahead of it on the path
# counted too. On the extracted wires a BUFx2 hold buffer and its wire
# carry 10 to 11 ps at FF, and the header inputs kept 39 to 49 ps of hold
# with four or five of them while missing setup by up to 17 ps, so losing
# each buffer twice over left all but one in place.
# Paths under 30 ps of setup slack count as failing, since flat timing
# reads the input budgets against the mean arrival of every register,
# the partitions' included, which lies a few ps from the top's own (the
# header inputs had +0.7 ps at the top alone and +2.9 ps flat), and the
# sign-off chooses the budgets' reference register on its own extraction,
# which moved the header inputs' slack by up to 20 ps from this stage's.
# At 20 ps the top of 1.3 kept 44 to 49 ps of hold at FF on header inputs
# with four buffers each and ended at +9.1 ps of setup in the sign-off,
# against its target of +22.4 ps.
set hold_margin 5.0
set setup_margin 30.0
set fast_delay 10.0
set chosen {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
  set needed [expr {$setup_margin - [get_property $path slack]}]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![string match hold* $name]} continue

    # A buffer that drives a kept cell (a port buffer) or an output port
    # stays where it is, since the remove command skips it (RSZ-0097). On
    # the top of 1.3 such a buffer was the first chosen on the header
    # inputs, and the buffers further in, which could go, then stayed.
    set output [[[$block findInst $name] findITerm Y] getNet]
    set fixed [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        set fixed 1
      }
    }
    if {$fixed} continue
    lappend buffers $name
  }
  set spent 0.0
  foreach name $buffers {
    if {$name in $chosen} {
      set spent [expr {$spent + 1.5 * $fast_delay}]
    }
  }
  foreach name $buffers {
    if {$needed <= 0} break
    if {$name in $chosen} continue
    set hold_slack [get_property [get_pins $name/Y] slack_min]
    if {$hold_slack - $spent - 1.5 * $fast_delay < $hold_margin} continue
    lappend chosen $name
    set spent [expr {$spent + 1.5 * $fast_delay}]
    set needed [expr {$needed - 20.0}]
  }
}
puts "$trim_stage: [llength $chosen] hold buffers to take off"

# The pins around each buffer, whose nets are routed again
set touched {}
foreach name $chosen {
  set inst [$block findInst $name]
  foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
    if {[[$iterm getInst] getName] ni $chosen} {
      lappend touched $iterm
    }
  }
}
