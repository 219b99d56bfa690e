# Sixth ECO round: pins over the slew limit, mended by their drivers' threshold voltage
#
# The fourth round's gate clones joined the enable and test-enable nets of the gates
# that they were split from, and sign-off of run r14 found two such nets over the SDC's
# 320 ps slew limit at SS (14 pins, up to 340.1 ps). A driver swapped to SLVT keeps its
# layout and its nets' wires, so this round needs no legalization and no route. It
# swaps the driver of each pin within 10 ps of the limit to SLVT, a net at a time: the
# release run after the first form of this round, which mended only the pins over the
# limit, passed with a pin 0.05 ps under it. A swap that takes hold at SS or FF below
# zero, or below where it stood, is taken back. Setup and hold at SS and FF from the
# extracted wires are reported afterwards. A pin that a swap cannot mend is reported
# and left to sign-off.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_passes.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_eco5.odb
set block [ord::get_db_block]
set db [ord::get_db]
extract_pass $build_dir/5_eco5.odb 5_eco6_pass0

# Pins over their slew limit, as OpenSTA reports them
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]
        && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# The instance of a reported pin, with the brackets of its name escaped or not
proc pin_instance {block pin} {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "eco slew round: no instance for pin $pin"
}

set figures [pass_figures "eco slew round: before" 74.0]
# The SDC's limit less the margin, for this session only
set slew_limit 320.0
set slew_margin 10.0
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set misses [slew_violators]
puts "eco slew round: [llength $misses] pins within $slew_margin ps of the slew limit: $misses"
proc worst_hold {} {
  return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}
set hold_floor [expr {min(0.0, [worst_hold])}]
set swapped {}
set unmended {}
foreach pin $misses {
  if {$pin ni [slew_violators]} { continue }
  set inst [pin_instance $block $pin]
  set term [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
  set driver [expr {[$term isOutputSignal] ? $inst : [[[$term getNet] getFirstOutput] getInst]}]
  set master [[$driver getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target]} {
    lappend unmended $pin
    continue
  }
  $driver swapMaster [$db findMaster $target]
  if {[worst_hold] < $hold_floor} {
    $driver swapMaster [$db findMaster $master]
    lappend unmended $pin
    puts "eco slew round: $pin, driver [$driver getName] to $target would miss hold, kept $master"
    continue
  }
  lappend swapped "[$driver getName] $master $target"
  puts "eco slew round: $pin, driver [$driver getName] $master to $target"
}
set left [slew_violators]
puts "eco slew round: [llength $swapped] drivers swapped, [llength $left] pins within the margin left: $left"
set_max_transition $slew_limit [current_design]
set over [slew_violators]
puts "eco slew round: [llength $over] pins over the limit itself: $over"
set figures [pass_figures "eco slew round: after" 74.0]
foreach corner {slow fast} {
  foreach {kind flag} {setup -max hold -min} {
    if {[dict get $figures ${kind}_$corner] < 0} {
      puts "eco slew round: $kind at $corner misses after the swaps"
    }
  }
}

write_db $build_dir/5_eco6.odb
