# Fourth ECO round: core clock balance at the leaves, then hold repair, each pass routed
# and extracted
#
# The plan (flow/eco_balance_plan.tcl) runs in a child session at SS and names the gate
# clones to split and the leaves to delay. This session applies it, gives the changed
# leaf nets the plan's wire estimates, repairs hold, routes and extracts.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_passes.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_eco3.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set clock_slew_aim 74.0
# The third round's first pass came out of the route 6.7 ps under its 5 ps hold margin,
# because the repair times a net that it splits with the old net's extracted wires.
set hold_margin 8
# One pass: the fifth round (flow/eco_trim.tcl) trims the clock from this pass's
# extraction and repairs hold again.
set max_passes 1

extract_pass $build_dir/5_eco3.odb 5_eco4_pass0
set ::env(PLAN_ODB) $build_dir/5_eco3.odb
set ::env(PLAN_SPEF) $build_dir/5_eco4_pass0.spef
set ::env(PLAN_FILE) $build_dir/5_eco4_plan.txt
exec openroad -exit -no_init -threads $::env(NUM_THREADS) $::env(FLOW_DIR)/eco_balance_plan.tcl \
  >@ stdout 2>@ stderr
set figures [pass_figures "eco balance round: before" $clock_slew_aim]

set masters_before [instance_masters $block]
set signatures_before [net_signatures $block]
global_route -start_incremental

# Plan
set file [open $::env(PLAN_FILE)]
set plan [split [string trim [read $file]] "\n"]
close $file
set clones 0
set delays 0
foreach entry $plan {
  lassign $entry kind name registers
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco balance round: no instance $name" }
  if {$kind eq "clone"} {
    balance_clone $block $inst $registers [expr {$clones + $delays}]
    incr clones
  } else {
    balance_delay $block $inst [expr {$clones + $delays}]
    incr delays
  }
}
puts "eco balance round: $clones gate clones split, $delays leaves delayed"

# Passes
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  if {$pass > 1} {
    if {![needs_pass $figures]} { break }
    set masters_before [instance_masters $block]
    set signatures_before [net_signatures $block]
    global_route -start_incremental
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  set changed [legalize_changed $block $masters_before]
  puts "eco balance round: pass $pass, $changed cells new or resized"
  reroute_changed $block $signatures_before "eco balance round: pass $pass" \
    $build_dir/5_eco4_drc.rpt $build_dir/5_eco4_congestion.rpt
  write_db $build_dir/5_eco4_pass$pass.odb
  extract_pass $build_dir/5_eco4_pass$pass.odb 5_eco4_pass$pass
  set figures [pass_figures "eco balance round: pass $pass" $clock_slew_aim]
}
if {[needs_pass $figures]} {
  puts "eco balance round: misses remain after $max_passes passes: $figures"
}

write_db $build_dir/5_eco4.odb
file copy -force $build_dir/5_eco4_pass$max_passes.spef $build_dir/5_eco4.spef
