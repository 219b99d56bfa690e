# Fifth ECO round: clock trim from the fourth round's extraction, then hold repair, each
# pass routed and extracted
#
# Each pass plans in a child session at SS (flow/eco_trim_plan.tcl) from the last routed
# database and its SPEF: clock cells sized by one size or one threshold voltage, and
# balance buffers that overshot taken out. This session applies the plan, repairs hold
# at SS and FF, legalizes the cells that changed size, reroutes the nets whose pins
# moved, and extracts the result. A swap to another threshold voltage moves no pin, so
# it keeps its cell in place and its nets' wires. The round ends when a pass's plan is
# empty and setup, hold and the register clock slew aim are met.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_passes.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_eco4.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set clock_slew_aim 74.0
# Sized clock cells keep their extracted wires, so the margin is the third round's
# 5 ps and 1 ps for the wires of the cells that legalization moves.
set hold_margin 6
set max_passes 3

foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco4.spef
}
set figures [pass_figures "eco trim round: before" $clock_slew_aim]
set odb $build_dir/5_eco4.odb
set spef $build_dir/5_eco4.spef

for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set ::env(PLAN_ODB) $odb
  set ::env(PLAN_SPEF) $spef
  set ::env(PLAN_FILE) $build_dir/5_eco5_plan$pass.txt
  exec openroad -exit -no_init -threads $::env(NUM_THREADS) $::env(FLOW_DIR)/eco_trim_plan.tcl \
    >@ stdout 2>@ stderr
  set file [open $::env(PLAN_FILE)]
  set plan [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $plan] == 0 && ![needs_pass $figures]} { break }

  set masters_before [instance_masters $block]
  set signatures_before [net_signatures $block 1]
  global_route -start_incremental
  set resized 0
  set removed 0
  foreach entry $plan {
    lassign $entry kind name target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco trim round: no instance $name" }
    if {$kind eq "remove"} {
      remove_delay $block $inst
      incr removed
    } else {
      $inst swapMaster [$db findMaster $target]
      incr resized
    }
  }
  puts "eco trim round: pass $pass, $resized sizes and $removed balance buffers removed"
  repair_timing -hold -hold_margin $hold_margin -verbose
  set changed [legalize_changed $block $masters_before 1]
  puts "eco trim round: pass $pass, $changed cells new or resized in their layout"
  reroute_changed $block $signatures_before "eco trim round: pass $pass" \
    $build_dir/5_eco5_drc.rpt $build_dir/5_eco5_congestion.rpt 1
  set odb $build_dir/5_eco5_pass$pass.odb
  write_db $odb
  extract_pass $odb 5_eco5_pass$pass
  set spef $build_dir/5_eco5_pass$pass.spef
  set figures [pass_figures "eco trim round: pass $pass" $clock_slew_aim]
}
if {[needs_pass $figures]} {
  puts "eco trim round: misses remain after $max_passes passes: $figures"
}

write_db $build_dir/5_eco5.odb
