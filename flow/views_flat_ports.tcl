# Port slacks of the flat block under the hand-off constraints at one corner, functional
# mode, with and without the derates. They are what the model and netlist checks compare
# with. This runs in a session of its own: timing taken after write_timing_model in the
# same session differed from the netlist's by up to 13.5 ps at outputs.

set flow_corners [list $::env(VIEWS_CORNER)]
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_ports.tcl
set source_dir [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) ne "" ? $::env(VIEWS_FROM) : $build_dir}]
set views_dir $build_dir/views
file mkdir $views_dir/check
set corner_name [dict get {slow ss fast ff} $::env(VIEWS_CORNER)]
require_one_corner $corner_name

read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef
read_handoff_sdc $views_dir/raycaster_func_$corner_name.sdc
write_port_slacks $views_dir/check/ports_flat_func_$corner_name.txt

# write_timing_model leaves the derates out of every arc, so the model check compares the
# model with the flat block timed without them as well.
unset_timing_derate
write_port_slacks $views_dir/check/ports_flat_underated_func_$corner_name.txt
puts "views_flat_ports: wrote the flat port slacks at $corner_name"
