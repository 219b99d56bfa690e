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
# Clock buffers are LVT, the flops' Vt, to keep the tree's leakage out of idle power.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Clock net of a register's pin, unless a clock gate lies between it and the given net
proc ungated_leaf {iterm root_net} {
  set net [$iterm getNet]
  set leaf $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {[$net getName] eq $root_net} { return $leaf }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pin, driven from the same net as the
# leaf buffer of the nearest flop that sees the macro's clock net through buffers only, so
# the macro is clocked with its registers. A leaf behind a second-level gate would gate
# the macro wrongly.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend registers $inst }
}
foreach entry $sram_clocks {
  lassign $entry name root_net
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop $registers {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set leaf [ungated_leaf [$flop findITerm CLK] $root_net]
    if {$leaf eq ""} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} { error "no register on $root_net for $name" }

  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "leaf net [$best getName] of $name is not driven by a clock buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer_name "clkbuf_sram_[string map {. _ [ _ ] _ \\ {}} $name]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Just outside the halo on the pin's side. Every fakeram pin is on one vertical edge.
  set width [[$leaf_buffer getMaster] getWidth]
  set macro_box [$macro getBBox]
  set clearance [ord::microns_to_dbu 2.5]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $clearance - $width}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $clearance}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s beside %s, %.1f um from its flop" $name $buffer_name \
    [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
}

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
