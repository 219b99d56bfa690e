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

# Late and early arrival of the core clock's registers and macros, by leaf driver
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} { continue }
    if {[get_full_name [get_property $pin clocks]] ne "clk_core"} { continue }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { continue }
    set driver [[[[sta::sta_to_db_inst $cell] findITerm CLK] getNet] getFirstOutput]
    set name [[$driver getInst] getName]
    if {![dict exists $groups $name]} {
      dict set groups $name [list 0.0 1e9 0]
    }
    lassign [dict get $groups $name] group_late group_early sinks
    dict set groups $name [list [expr {max($group_late, $late)}] [expr {min($group_early, $early)}] \
      [incr sinks]]
  }
  return $groups
}

proc skew_line {groups} {
  set late 0.0
  set early 1e9
  dict for {name group} $groups {
    set late [expr {max($late, [lindex $group 0])}]
    set early [expr {min($early, [lindex $group 1])}]
  }
  return [format "latest %.1f ps, earliest %.1f ps, skew %.1f ps" $late $early [expr {$late - $early}]]
}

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
