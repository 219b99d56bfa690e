# Global route, with repair against the routed wire estimates
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_balance.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
route_resources

file delete -force $build_dir/5_grt_congestion.rpt $build_dir/5_grt_congestion_repaired.rpt
pin_access
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build_dir/5_grt_congestion.rpt -verbose
set route_messages [utl::teeStringEnd]
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min
source $::env(FLOW_DIR)/clock_build.tcl
recover_tree
tree_report "global route"
tree_extremes slow
tree_extremes fast

# Repair
# Slew and capacitance first, then setup and hold. Each edit is rerouted incrementally.
# The routed database gained data pins over the slew limit (run r22: 43 pins over the
# ECO's 310 ps), which cost the ECO a routed pass of about 23 minutes, so data pins are
# held 20 ps inside the libraries' 320 ps limit here. A hold margin of 20 ps in place of
# 10 found 14,496 endpoints under it and had added 4,145 buffers (+1.2% of cell area)
# when run r28 was stopped, so hold keeps 10 ps and the ECO mends the rest.
global_route -start_incremental
set_max_transition 300 [current_design]
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose
set_max_transition 320 [current_design]
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/5_grt_congestion_repaired.rpt
estimate_parasitics -global_routing
read_constraints

# Overflow
# allow_congestion only lets the reports and database be written. Any overflow left
# stops the stage, since the detailed router would not converge. The first route's
# congestion table ends in a Total line with the overflow as its last figure. The
# incremental route prints no table and writes its congestion report only when some
# edge is over capacity.
set total_lines [regexp -all -inline -line {^Total\s.*$} $route_messages]
if {[llength $total_lines] == 0} {
  error "global route: no congestion table in the router's messages"
}
set overflow [lindex [lindex $total_lines end] end]
if {![string is integer -strict $overflow]} {
  error "global route: unreadable congestion table line '[lindex $total_lines end]'"
}
if {[file exists $build_dir/5_grt_congestion_repaired.rpt]
    && [file size $build_dir/5_grt_congestion_repaired.rpt] > 0} {
  incr overflow
}

# Reports
stage_report 5_grt
set handle [open $build_dir/5_grt.rpt a]
puts $handle "global route overflow: $overflow"
close $handle

write_db $build_dir/5_grt.odb
if {$overflow > 0} {
  error "global route: overflow $overflow"
}
