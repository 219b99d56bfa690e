# ECO on the routed database: repair from extracted parasitics, reroute and extract, in
# passes until setup, hold and the slew limits hold their floors
# Sign-off times the typical corner as well, where release 1.3 had its least hold.
set flow_corners {slow typical fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_passes.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Margins
# A rerun of the flow on another machine of the same kind routed a little differently and
# ended 3 ps lower in hold at FF and 6 ps lower in setup at SS. The repair aims well above
# that, and a pass runs again only while a figure is under its floor.
set setup_margin 30
set hold_margin 12
set setup_floor 20
set hold_floor 8

# Register clock pin slew aim at SS, reported
# The specification allows 60 ps at TT on a register's clock pin. On the gate clones'
# nets the slew at SS runs about 1.29 times that at TT, so 60 ps at TT is about 77 ps at
# SS; 74 ps leaves 3 ps. The clock pass below holds the clones to the tree stage's
# limit on extracted slews, and the timing passes change no clock cell.
set clock_slew_aim 74.0

# Data pins are repaired 10 ps inside the SDC's 320 ps slew limit, for this stage only.
set slew_limit 320.0
set slew_margin 10.0
set max_passes 3

proc needs_pass {figures} {
  global setup_floor hold_floor flow_corners
  foreach corner $flow_corners {
    if {[dict get $figures setup_$corner] < $setup_floor || [dict get $figures hold_$corner] < $hold_floor} {
      return 1
    }
  }
  return [expr {[dict get $figures slew_pins] > 0}]
}

extract_pass $build_dir/5_route.odb 5_eco_route
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set figures [pass_figures "eco: routed" $clock_slew_aim]

# Clock pass on extracted wires
# In run r32 the routed and extracted tree's registers came 8 to 35 ps earlier at SS than
# the placement estimates on M5 had them, by leaf, since the router took the long trunk
# wires to M6 and M7. The balance stage's offsets from the global route (-13 to +16 ps)
# did not foresee that pattern, and the routed skew came to 96.3 ps at SS, with up to
# 69.7 ps of clock pin slew at TT on the registers of one ICGx5 clone. So the gate
# clones, stand-ins and early branch are balanced once more as at the balance stage,
# with each register's difference between the extraction and the placement estimate
# added to its arrival and slew. The trunk and leaf buffers keep their sizes and wires.
# The check judges the extremes, so only clones more than 8 ps from the median move: on
# r32's routed tree, aimed at the 90th percentile within 2 ps, the pass placed 1,023
# cells anew and rerouted 1,894 nets (skew 79.1 ps at SS in the project's check).
# Wire-dominated clock pin slew falls little from SS to TT (79.9 to 69.7 ps on r32's
# worst register), so the clones are held to 66 ps at SS here, and a clone that the
# largest gate leaves over it is split in two.
set clock_tolerance 8.0
source $::env(FLOW_DIR)/clock_build.tcl
set ::gate_slew_limit 66
set tree [recover_tree]
set sram_lead 0
set clock_gates [dict get $tree gates]
set extracted_arrivals [sink_arrivals $core_sinks slow]
set extracted_slews [load_slews $clock_gates]
tree_report "extracted"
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
puts [format "eco: extraction moves the registers by %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
dict for {name value} $extracted_slews {
  if {[dict exists $placement_slews $name]} {
    dict set ::slew_offsets $name [expr {$value - [dict get $placement_slews $name]}]
  }
}
fix_gate_slews $clock_gates $::gate_slew_limit
set copies {}
foreach gate $clock_gates {
  if {[gate_slew $gate] <= $::gate_slew_limit} { continue }
  set loads [gate_loads $gate]
  set copy [split_clone $gate]
  if {$copy eq ""} { continue }
  lappend copies $copy
  foreach name $loads {
    dict unset ::slew_offsets $name
  }
}
puts "eco: [llength $copies] clones split for clock pin slew over $::gate_slew_limit ps at SS"
lappend clock_gates {*}$copies
set gate_delays [gate_delay_table $clock_gates]
set aim [balance_gates $clock_gates slow $gate_delays 0.5 $::gate_slew_limit $clock_tolerance 3]
for {set round 0} {$round < 3 && [fix_gate_slews $clock_gates $::gate_slew_limit]} {incr round} {
  balance_gates $clock_gates slow $gate_delays 0.5 $::gate_slew_limit $clock_tolerance 2 $aim
}
# A stand-in's lift buffers can only be added by the balance, and on run r33's routed tree
# a lifted SRAM stand-in came 35 ps past the median, beyond what any size takes back
# (bank 3: lift 21.7 ps, BUFx8 34.6 ps into the SRAM's clock pin). A stand-in more than
# half a lift's delay past the aim loses a lift first.
set removed 0
for {set round 0} {$round < 2} {incr round} {
  set arrivals [sink_arrivals $core_sinks slow]
  foreach inst [dict get $tree stand_ins] {
    set value [subtree_mean $inst $arrivals]
    if {$value ne "" && $value > $aim + [dict get $gate_delays lift] / 2.0 && [lift_count $inst] > 0} {
      remove_lift $inst
      incr removed
    }
  }
}
puts "eco: $removed lift buffers taken off stand-ins more than half a lift past the aim"
balance_stand_ins [dict get $tree stand_ins] slow $clock_tolerance 3 $aim 12
set branch_aim [share_of [dict values [sink_arrivals $core_sinks slow]] 0.95]
balance_branch [dict get $tree branch] slow $branch_aim
tree_report "balanced, with the extraction's offsets at SS"
dict set ::arrival_offsets slow {}
set ::slew_offsets [dict create]
set changed [legalize_changed $block $masters_before 1]
puts "eco: clock pass, $changed cells placed anew"
reroute_changed $block $signatures_before "eco: clock pass" $build_dir/5_eco_drc.rpt \
  $build_dir/5_eco_congestion.rpt 1
write_db $build_dir/5_eco_pass0.odb
extract_pass $build_dir/5_eco_pass0.odb 5_eco_pass0
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
tree_report "extracted after the clock pass"
set figures [pass_figures "eco: pass 0" $clock_slew_aim]

# Threshold voltage recovery, with margins that leave the setup floor in place, so that
# the swaps alone call for no routed pass
recover_threshold 60 250
set figures [pass_figures "eco: pass 0 with threshold recovery" $clock_slew_aim]

# Nets that the router left under a violation marker are rerouted in the first pass.
set markers [marker_nets $block $build_dir/5_route_drc.rpt]
puts "eco: [llength $markers] nets under violation markers"

for {set pass 1} {$pass <= $max_passes && [needs_pass $figures]} {incr pass} {
  set masters_before [instance_masters $block]
  set signatures_before [net_signatures $block 1]

  # Repair
  # Nets that the repair adds or changes are timed from placement estimates until they
  # are routed. Every other net keeps its extracted parasitics. Estimates from the global
  # route stopped the second pass of run r18 (RSZ-0074), since the first pass's reroute
  # had left some nets without a tree in the global router's data.
  estimate_parasitics -placement
  global_route -start_incremental
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_eco_pass[expr {$pass - 1}].spef
  }
  read_constraints
  repair_design -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

  # Only new and resized cells move. A swap of threshold voltage keeps the layout, and
  # its cell stays in place with its wires.
  set changed [legalize_changed $block $masters_before 1]
  puts "eco: pass $pass, $changed cells placed anew"
  reroute_changed $block $signatures_before "eco: pass $pass" $build_dir/5_eco_drc.rpt \
    $build_dir/5_eco_congestion.rpt 1 [expr {$pass == 1 ? $markers : {}}]
  write_db $build_dir/5_eco_pass$pass.odb
  extract_pass $build_dir/5_eco_pass$pass.odb 5_eco_pass$pass
  set figures [pass_figures "eco: pass $pass" $clock_slew_aim]
}
set last [expr {$pass - 1}]
if {[needs_pass $figures]} {
  puts "eco: figures under their floors after $last passes: $figures"
}
check_antennas -report_file $build_dir/5_eco_antenna.rpt

# Report from the last extraction, with the SDC's slew limit
set_max_transition $slew_limit [current_design]
file copy -force $build_dir/5_eco_pass$last.spef $build_dir/5_eco.spef
stage_report 5_eco
write_db $build_dir/5_eco.odb
