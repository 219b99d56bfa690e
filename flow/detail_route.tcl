# Detailed route
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_grt.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "5_grt.odb holds no global route"
}

set end_iteration {}
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set end_iteration [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route \
  -output_drc $build_dir/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  {*}$end_iteration \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports only.
check_antennas -report_file $build_dir/5_route_antenna.rpt

if {![design_is_routed]} {
  error "detailed route: nets are left unrouted"
}
write_db $build_dir/5_route.odb
