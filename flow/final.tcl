# Fill, final database, netlist and parasitics
set flow_corners {slow typical fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
read_stage $build_dir/$::env(FINAL_FROM).odb
set block [ord::get_db_block]

# Fill
# Every row is filled, decaps first, so that the wells and rails run unbroken.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach master [[$block getDataBase] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical_only [$cell getName] }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_constraints

# Reports
stage_report 6_final

