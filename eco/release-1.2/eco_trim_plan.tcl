# Clock trim plan at SS, from a routed and extracted database: which clock cells to size
#
# The fourth round's first routed pass left its latest registers behind the balance
# buffers that it had put behind early leaves, and behind gate clones on long trunk nets
# (up to 99 ps of slew at their clock pins). Each step sizes up, by one size of the same
# threshold voltage, the driver of every leaf group that arrives after the window's late
# edge: the leaf's own buffer or clock gate, or the trunk buffer above a gate whose clock
# pin slew is over 60 ps, and the driver of any register clock pin over 74 ps of slew at
# SS (as the third round does). A balance buffer whose group would still arrive inside the
# window without it is taken out instead. The driver of a group that arrives before the
# early edge takes the next slower threshold voltage (SLVT, LVT, RVT): a smaller cell is
# no slower at the few registers of such a leaf. Sizing keeps each net's extracted wires,
# so the SPEF still times the result. A trunk size that brings any register before the early
# edge, and an early leaf's size that takes its group past the late edge, are taken back.
# The plan runs at SS alone, since the arrivals of one corner cannot be read from a
# session that holds two.
set flow_corners slow
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_passes.tcl
set ::clock_tree_built 1
read_stage $::env(PLAN_ODB)
read_spef $::env(PLAN_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

# Window at SS: 75.5 ps wide, inside the specification's 80 ps of skew, with 4.5 ps for
# the wires of the cells that move when they are legalized at their new size. One
# register's late and early arrival lie about 50 ps apart at SS (the timing derates), so
# the window leaves about 25 ps for the spread of the arrivals themselves.
set late_edge 335.0
set early_edge 262.0
set slow_trunk_slew 60.0
set clock_slew_aim 74.0
set ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

# The next size up of a clock buffer or gate, in its own threshold voltage, or nothing
proc next_size {master} {
  global ladders
  if {![regexp {^((BUF|ICG)x[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size kind flavour]} { return "" }
  set ladder [dict get $ladders $kind]
  set index [lsearch -exact $ladder $size]
  if {$index < 0 || $index == [llength $ladder] - 1} { return "" }
  return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavour
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc resize {inst master} {
  global db
  $inst swapMaster [$db findMaster $master]
}

# Arrival and slew at a cell's clock input at SS
proc input_timing {inst} {
  set input [clock_input $inst]
  set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$input getMTerm] getName]"]
  return [list [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# The latest groups, with what drives them
proc report_late {groups count} {
  global block
  set rows {}
  dict for {name group} $groups {
    lappend rows [list $name {*}$group]
  }
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$count - 1}]] {
    lassign $row name late early sinks
    set inst [$block findInst $name]
    lassign [input_timing $inst] arrival slew
    set trunk [[[[clock_input $inst] getNet] getFirstOutput] getInst]
    puts [format "eco trim plan:   %-60s %-22s %3d sinks, late %.1f, early %.1f, input %.1f ps at %.1f ps slew, above %s %s" \
      $name [[$inst getMaster] getName] $sinks $late $early $arrival $slew [$trunk getName] [[$trunk getMaster] getName]]
  }
}

# The same cell in the next slower threshold voltage (SLVT, LVT, RVT), or nothing. The
# three share one layout but for the threshold implant, so a swap moves no pin.
proc slower_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(\w+)$} $master -> stem flavour]} { return "" }
  set next [dict get {SL L L R R {}} $flavour]
  return [expr {$next eq "" ? "" : "$stem$next"}]
}

# Delay of a balance buffer at SS, early
proc buffer_delay {inst} {
  set cell [get_full_name [get_cells [$inst getName]]]
  return [expr {[get_property [get_pins $cell/Y] arrival_min_rise] - [get_property [get_pins $cell/A] arrival_min_rise]}]
}

set plan {}
set groups [leaf_groups]
puts "eco trim plan: before, [skew_line $groups]"
report_late $groups 12
for {set step 1} {$step <= 12} {incr step} {
  set changes {}
  set touched {}
  # Leaf drivers whose register clock pins are over the slew aim at SS
  dict for {name driver} [slow_clock_drivers $clock_slew_aim] {
    set inst [lindex $driver 0]
    set target [next_size [[$inst getMaster] getName]]
    if {$target eq ""} { continue }
    lappend changes [list slew $inst [[$inst getMaster] getName] $target]
    lappend touched $inst
  }
  dict for {name group} $groups {
    lassign $group late early sinks
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$late > $late_edge} {
      if {[string match balance_delay_* $name]
          && $early - [buffer_delay $inst] >= $early_edge + 3.0} {
        lappend changes [list remove $inst $master {}]
        continue
      }
      set candidates [list $inst]
      lassign [input_timing $inst] arrival slew
      if {[string match ICG* $master] && $slew > $slow_trunk_slew} {
        set trunk [[[[clock_input $inst] getNet] getFirstOutput] getInst]
        if {[string match BUF* [[$trunk getMaster] getName]]} {
          set candidates [list $trunk $inst]
        }
      }
      foreach candidate $candidates {
        if {$candidate in $touched} { break }
        set target [next_size [[$candidate getMaster] getName]]
        if {$target eq ""} { continue }
        set kind [expr {$candidate eq $inst ? "leaf" : "trunk"}]
        lappend changes [list $kind $candidate [[$candidate getMaster] getName] $target]
        lappend touched $candidate
        break
      }
    } elseif {$early < $early_edge && $inst ni $touched} {
      set target [slower_flavour $master]
      if {$target eq ""} { continue }
      lappend changes [list early $inst $master $target]
      lappend touched $inst
    }
  }
  if {[llength $changes] == 0} { break }
  foreach change $changes {
    lassign $change kind inst master target
    if {$kind eq "remove"} {
      lappend plan [list remove [$inst getName]]
      remove_delay $block $inst
    } else {
      resize $inst $target
    }
  }
  set kept [lmap change $changes {expr {[lindex $change 0] eq "remove" ? [continue] : $change}}]
  set next [leaf_groups]
  # A trunk buffer moves whole branches: a trunk size is taken back if a leaf that it
  # drives now arrives before the early edge.
  set undone 0
  foreach change $kept {
    lassign $change kind inst master target
    if {$kind ne "trunk"} { continue }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set leaf [[$iterm getInst] getName]
      if {[dict exists $next $leaf] && [lindex [dict get $next $leaf] 1] < $early_edge} {
        resize $inst $master
        incr undone
        break
      }
    }
  }
  if {$undone > 0} {
    set kept [lmap change $kept {
      lassign $change kind inst master target
      expr {[[$inst getMaster] getName] eq $target ? $change : [continue]}
    }]
    set next [leaf_groups]
  }
  # A slower early leaf must stay inside the late edge.
  set undone 0
  foreach change $kept {
    lassign $change kind inst master target
    if {$kind eq "early" && [lindex [dict get $next [$inst getName]] 0] > $late_edge} {
      resize $inst $master
      incr undone
    }
  }
  if {$undone > 0} {
    set kept [lmap change $kept {
      lassign $change kind inst master target
      expr {[[$inst getMaster] getName] eq $target ? $change : [continue]}
    }]
    set next [leaf_groups]
  }
  foreach change $kept {
    lassign $change kind inst master target
    lappend plan [list resize [$inst getName] $target]
  }
  set removed [expr {[llength $changes] - [llength [lmap change $changes {expr {[lindex $change 0] eq "remove" ? [continue] : $change}}]]}]
  set groups $next
  puts "eco trim plan: step $step, [llength $kept] cells sized and $removed buffers removed, [skew_line $groups]"
  if {[llength $kept] + $removed == 0} { break }
}
report_late $groups 12

set file [open $::env(PLAN_FILE) w]
foreach entry $plan {
  puts $file $entry
}
close $file
puts "eco trim plan: [llength $plan] changes written to $::env(PLAN_FILE)"
