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

# Register clock pin slew aim at SS, reported only
# The specification allows 60 ps at TT on a register's clock pin. On the gate clones'
# nets the slew at SS runs about 1.29 times that at TT, so 60 ps at TT is about 77 ps at
# SS; 74 ps leaves 3 ps. The tree stage sizes the clock drivers, and this stage changes
# no clock cell, so a pin over the aim is left to sign-off's clock check.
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

extract_pass $build_dir/5_route.odb 5_eco_pass0
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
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
