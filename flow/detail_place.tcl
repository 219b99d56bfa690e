# Electrical repair and detailed placement
source $::env(FLOW_DIR)/common.tcl
read_stage $build_dir/3_stitch.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design -verbose
global_connect
report_floating_nets

# Legal placement
# The slices and macros are FIRM, so neither the legaliser nor the optimiser moves them.
# A free site either side of each cell, as global placement planned, gives the router
# room for pin access on M2.
set_placement_padding -global -left 1 -right 1
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# Reports
set block [ord::get_db_block]
set report [open $build_dir/3_placed.rpt w]
puts $report "worst slack (ps, SS): [format %.1f [sta::worst_slack -max]]"
puts $report "total negative slack (ps, SS): [format %.1f [sta::total_negative_slack -max]]"
puts $report "instances: [llength [$block getInsts]]"
close $report
report_worst_slack -max
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/3_placed.odb
write_def $build_dir/3_placed.def
