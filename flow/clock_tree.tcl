# Clock tree, then setup and hold repair against the propagated clocks
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
read_stage $build_dir/3_placed.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the ten macros a tree of their own, clocked well ahead of
# the registers that talk to them. They come off the net here and go onto the register
# tree once it is built.
set sram_clocks {}
foreach master {fakeram_256x64 fakeram7_256x256} {
  foreach name [macros_of $block $master] {
    set pin [[$block findInst $name] findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "clock pin of $name is open" }
    lappend sram_clocks [list $name [$net getName]]
    $pin disconnect
  }
}

# Tree
# SLVT buffers take about 75 ps off the slow-corner insertion delay of an LVT tree.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Propagated clocks
# The port budgets count from the mean register arrival, so the constraints are read again
# now that the tree exists.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
  error "sdc: $message"
}

# SRAM clock pins onto the register tree, 60 ps ahead of the median register
source $::env(FLOW_DIR)/sram_clock.tcl
hang_srams $sram_clocks 60 slow

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/4_cts_tree.odb

# Setup, then hold
# Hold is repaired at the fast corner with scan_en free, so shift paths are covered. Both
# margins allow for the step from placement estimates to extracted wires.
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
stage_report 4_cts

write_db $build_dir/4_cts.odb
