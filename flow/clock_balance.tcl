# Core clock balanced again on a first global route
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
read_stage $build_dir/4_cts.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
route_resources

pin_access
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Clock balance on the global route
# On the first routed tree, each leaf's registers came out between 21 ps earlier and
# 3 ps later than the placement estimates had them, by the wires of the trunk above, and
# the skew rose from 77.9 to 92.9 ps at SS. The global route's layer-aware estimates
# follow that drift in part (correlation 0.7 over the clones). Each register's
# difference between the two estimates is added to its arrival, and the leaves, clones
# and stand-ins are balanced again from placement estimates as at the tree stage, so
# that each size is tried against wires that a resize does not change.
source $::env(FLOW_DIR)/clock_build.tcl
set tree [recover_tree]
set sram_lead 0
estimate_parasitics -placement
set placement_arrivals [sink_arrivals $core_sinks slow]
set placement_slews [load_slews [dict get $tree gates]]
tree_report "placement estimate"
estimate_parasitics -global_routing
set route_arrivals [sink_arrivals $core_sinks slow]
set route_slews [load_slews [dict get $tree gates]]
tree_report "global route"
set offsets [dict create]
dict for {sink value} $route_arrivals {
  dict set offsets $sink [expr {$value - [dict get $placement_arrivals $sink]}]
}
dict set ::arrival_offsets slow $offsets
puts [format "clock: global route moves the registers by %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
# The clock pin slews of the clones' registers are held to the limit likewise, with
# each register's difference between the two estimates added.
dict for {name value} $route_slews {
  if {[dict exists $placement_slews $name]} {
    dict set ::slew_offsets $name [expr {$value - [dict get $placement_slews $name]}]
  }
}
puts [format "clock: global route moves the clones' register clock pin slews by %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}[dict values $::slew_offsets]] [tcl::mathfunc::max {*}[dict values $::slew_offsets]]]

estimate_parasitics -placement
set gate_delays [gate_delay_table [dict get $tree gates]]
balance_leaves [dict get $tree levels [dict get $tree depth]] slow
set aim [balance_gates [dict get $tree gates] slow $gate_delays 0.9 70 2 3]
for {set pass 0} {$pass < 3 && [fix_gate_slews [dict get $tree gates] $::gate_slew_limit]} {incr pass} {
  balance_gates [dict get $tree gates] slow $gate_delays 0.9 70 2 2 $aim
}
balance_stand_ins [dict get $tree stand_ins] slow 3 3 $aim 12
set branch_aim [share_of [dict values [sink_arrivals $core_sinks slow]] 0.95]
balance_branch [dict get $tree branch] slow $branch_aim
tree_report "balanced, with the global route's offsets at SS"
dict set ::arrival_offsets slow {}
set ::slew_offsets [dict create]
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# The resizes went through placement estimates of single nets, after which repair in
# the same session stops (EST-0104), so the global route and repair have a session of
# their own.
write_db $build_dir/5_balance.odb

