# Clock trim on the ECO's database: the gate clones and stand-ins whose registers lie
# outside a window around the median arrival at SS, on the ECO's last extraction, are
# sized or lifted toward the median, their nets rerouted, and the timing passes of the
# ECO follow while a figure is under its floor.
#
# The project's clock check judges the latest late arrival against the earliest early
# one, so a few registers at either end decide the skew. On run r33 the ECO's clock pass
# moved only clones more than 8 ps from the median by their mean arrival, and left the
# extracted tree at 287.9 to 321.3 ps at SS around a median of 303.6 ps, which the check
# read as 83.0 ps of skew at SS and 80.5 ps at FF (limit 80 ps). Clones of up to 32
# registers spread several picoseconds inside themselves, so a clone is judged here by
# its earliest and latest register, not its mean. The window of 10 ps below and 15 ps
# above the median is about 25 ps wide, which the check reads as about 75 ps at SS.
set flow_corners {slow typical fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_passes.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_eco.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The ECO's margins, floors and slew limits
set setup_margin 30
set hold_margin 12
set setup_floor 20
set hold_floor 8
set clock_slew_aim 74.0
set slew_limit 320.0
set slew_margin 10.0
set max_passes 3
set window_below 10.0
set window_above 15.0

proc needs_pass {figures} {
  global setup_floor hold_floor flow_corners
  foreach corner $flow_corners {
    if {[dict get $figures setup_$corner] < $setup_floor || [dict get $figures hold_$corner] < $hold_floor} {
      return 1
    }
  }
  return [expr {[dict get $figures slew_pins] > 0}]
}

foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
read_constraints
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set figures [pass_figures "trim: from the ECO" $clock_slew_aim]

# Window and outliers on the extracted arrivals at SS
source $::env(FLOW_DIR)/clock_build.tcl
set ::gate_slew_limit 66
set tree [recover_tree]
set sram_lead 0
set clock_gates [dict get $tree gates]
set stand_ins [dict get $tree stand_ins]
set extracted_arrivals [sink_arrivals $core_sinks slow]
set extracted_slews [load_slews $clock_gates]
tree_report "extracted"
set aim [median [dict values $extracted_arrivals]]
set low [expr {$aim - $window_below}]
set high [expr {$aim + $window_above}]
proc outside {inst arrivals low high} {
  foreach sink [subtree_sinks $inst] {
    if {![dict exists $arrivals $sink]} { continue }
    set value [dict get $arrivals $sink]
    if {$value < $low || $value > $high} { return 1 }
  }
  return 0
}
set gate_outliers [lsearch -all -inline -not [lmap gate $clock_gates {
  expr {[outside $gate $extracted_arrivals $low $high] ? $gate : ""}}] {}]
set stand_in_outliers [lsearch -all -inline -not [lmap inst $stand_ins {
  expr {[outside $inst $extracted_arrivals $low $high] ? $inst : ""}}] {}]
puts [format "trim: median %.1f ps at SS, window %.1f to %.1f ps, %d of %d clones and %d of %d stand-ins outside" \
  $aim $low $high [llength $gate_outliers] [llength $clock_gates] [llength $stand_in_outliers] [llength $stand_ins]]

# Balance of the outliers toward the median, with the extraction's offsets
set masters_before [instance_masters $block]
set signatures_before [net_signatures $block 1]
estimate_parasitics -placement
global_route -start_incremental
set placement_arrivals [sink_arrivals $core_sinks slow]
set placement_slews [load_slews $clock_gates]
set offsets [dict create]
dict for {sink value} $extracted_arrivals {
  dict set offsets $sink [expr {$value - [dict get $placement_arrivals $sink]}]
}
dict set ::arrival_offsets slow $offsets
dict for {name value} $extracted_slews {
  if {[dict exists $placement_slews $name]} {
    dict set ::slew_offsets $name [expr {$value - [dict get $placement_slews $name]}]
  }
}
if {[llength $gate_outliers]} {
  set gate_delays [gate_delay_table $gate_outliers]
  balance_gates $gate_outliers slow $gate_delays 0.5 $::gate_slew_limit 2 3 $aim
  for {set round 0} {$round < 3 && [fix_gate_slews $gate_outliers $::gate_slew_limit]} {incr round} {
    balance_gates $gate_outliers slow $gate_delays 0.5 $::gate_slew_limit 2 2 $aim
  }
}
if {[llength $stand_in_outliers]} {
  # A stand-in more than half a lift past the median loses a lift first, as in the ECO.
  set arrivals [sink_arrivals $core_sinks slow]
  foreach inst $stand_in_outliers {
    set value [subtree_mean $inst $arrivals]
    if {$value ne "" && $value > $aim + 10.5 && [lift_count $inst] > 0} {
      remove_lift $inst
    }
  }
  balance_stand_ins $stand_in_outliers slow 2 2 $aim 12
}
tree_report "trimmed, with the extraction's offsets at SS"
set arrivals [sink_arrivals $core_sinks slow]
set left 0
foreach gate [concat $gate_outliers $stand_in_outliers] {
  if {[outside $gate $arrivals $low $high]} { incr left }
}
puts "trim: $left outliers still outside the window in the estimate"
dict set ::arrival_offsets slow {}
set ::slew_offsets [dict create]
set changed [legalize_changed $block $masters_before 1]
puts "trim: $changed cells placed anew"
reroute_changed $block $signatures_before "trim: clock" $build_dir/5_trim_drc.rpt \
  $build_dir/5_trim_congestion.rpt 1
write_db $build_dir/5_trim_pass0.odb
extract_pass $build_dir/5_trim_pass0.odb 5_trim_pass0
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
tree_report "extracted after the trim"
set figures [pass_figures "trim: pass 0" $clock_slew_aim]

# Timing passes, as in the ECO
for {set pass 1} {$pass <= $max_passes && [needs_pass $figures]} {incr pass} {
  set masters_before [instance_masters $block]
  set signatures_before [net_signatures $block 1]
  estimate_parasitics -placement
  global_route -start_incremental
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_trim_pass[expr {$pass - 1}].spef
  }
  read_constraints
  repair_design -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  set changed [legalize_changed $block $masters_before 1]
  puts "trim: pass $pass, $changed cells placed anew"
  reroute_changed $block $signatures_before "trim: pass $pass" $build_dir/5_trim_drc.rpt \
    $build_dir/5_trim_congestion.rpt 1
  write_db $build_dir/5_trim_pass$pass.odb
  extract_pass $build_dir/5_trim_pass$pass.odb 5_trim_pass$pass
  set figures [pass_figures "trim: pass $pass" $clock_slew_aim]
}
set last [expr {$pass - 1}]
if {[needs_pass $figures]} {
  puts "trim: figures under their floors after $last passes: $figures"
}
check_antennas -report_file $build_dir/5_trim_antenna.rpt

set_max_transition $slew_limit [current_design]
file copy -force $build_dir/5_trim_pass$last.spef $build_dir/5_trim.spef
stage_report 5_trim
write_db $build_dir/5_trim.odb
