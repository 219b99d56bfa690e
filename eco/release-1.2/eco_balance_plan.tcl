# Clock balance plan at SS: which gate clones to split and which leaves to delay
#
# Most of the core clock's skew is the gate clones' own delay, which grows with their
# load: a clone of one register switches its flop about 30 ps before a clone of 32 at SS.
# Clones whose registers arrive after the window's late edge are split in two by
# position, and leaves whose registers arrive before its early edge get a BUFx2 behind
# their driver. Each step is timed before the next, because a new clone or buffer also
# loads the trunk above it. The plan runs at SS alone, since arrivals of one corner
# cannot be read from a session that holds two.
set flow_corners slow
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_passes.tcl
set ::clock_tree_built 1
read_stage $::env(PLAN_ODB)
read_spef $::env(PLAN_SPEF)
set block [ord::get_db_block]

# Window at SS
# 74 ps wide, inside the specification's 80 ps of skew with 6 ps left for the
# difference between these estimates and the routed wires.
set late_edge 332.0
set early_edge 258.0
set split_minimum 8

set plan {}
set split {}
set delayed {}
set groups [leaf_groups]
puts "eco balance plan: before, [skew_line $groups]"
for {set step 1} {$step <= 6} {incr step} {
  set changes 0
  dict for {name group} $groups {
    lassign $group late early sinks
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]

    if {$late > $late_edge && [string match ICG* $master] && $sinks >= $split_minimum
        && $name ni $split && $name ni $delayed} {
      # Split
      set net [[$inst findITerm GCLK] getNet]
      set points {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        set box [[$iterm getInst] getBBox]
        lappend points [list [[$iterm getInst] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set xs [lmap point $points {lindex $point 1}]
      set ys [lmap point $points {lindex $point 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set moved [lrange [lsort -integer -index $axis $points] [expr {[llength $points] / 2}] end]
      set registers [lmap point $moved {lindex $point 0}]
      balance_clone $block $inst $registers [llength $plan]
      lappend split $name balance_clone_[llength $plan]
      lappend plan [list clone $name $registers]
      incr changes
    } elseif {$early < $early_edge && $name ni $delayed} {
      # Delay
      if {[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] eq "NULL"} { continue }
      balance_delay $block $inst [llength $plan]
      lappend delayed $name balance_delay_[llength $plan]
      lappend plan [list delay $name]
      incr changes
    }
  }
  set groups [leaf_groups]
  puts "eco balance plan: step $step, $changes changes, [skew_line $groups]"
  if {$changes == 0} { break }
}

set file [open $::env(PLAN_FILE) w]
foreach entry $plan {
  puts $file $entry
}
close $file
puts "eco balance plan: [llength $plan] changes written to $::env(PLAN_FILE)"
