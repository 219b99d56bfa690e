# Timing of the ECO's database from extracted parasitics
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_eco.odb
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
stage_report 5_eco
