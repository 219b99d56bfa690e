# Block constraints of one mode at one corner as sign-off reads them, written out by write_sdc

set flow_corners [list $::env(VIEWS_CORNER)]
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_ports.tcl
set source_dir [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) ne "" ? $::env(VIEWS_FROM) : $build_dir}]
set views_dir $build_dir/views
file mkdir $views_dir/check
set mode $::env(SIGNOFF_MODE)
set corner_name [dict get {slow ss fast ff} $::env(VIEWS_CORNER)]

# Block constraints as sign-off reads them
# The parasitics are read before the SDC, as sign-off does, so that the budgets' reference
# registers are chosen on the extracted clock tree.
read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_port_slacks $views_dir/check/ports_block_${mode}_$corner_name.txt

write_sdc -no_timestamp -digits 4 $views_dir/check/raycaster_${mode}_${corner_name}_block.sdc

