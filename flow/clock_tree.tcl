# Clock trees: the core clock's own tree from the floorplan, the fabric clock's from the
# tree builder, then setup and hold repair against the propagated clocks
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
read_stage $build_dir/3_placed.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FLOW_DIR)/clock_build.tcl

# Root and second-level gates
# The root gate is the clock gate on clk_core. Every other gate sits on the root gate's
# output or on clk_fabric and is cloned below.
set root_gate ""
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set root_gate [$iterm getInst]
  }
}
if {$root_gate eq ""} { error "clock: no clock gate on clk_core" }
set root_net [[$root_gate findITerm GCLK] getNet]
set fabric_net [[$block findBTerm clk_fabric] getNet]

# Gate clones
# A gate drives at most 12 registers within 16 um (half perimeter), so the gate is the
# last stage before its registers and no tree is needed below it.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach net [list $root_net $fabric_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
}
set clones 0
foreach gate $gates {
  incr clones [clone_gate $gate $gate_master 12 [ord::microns_to_dbu 16]]
}
puts "clock: [llength $gates] gates cloned into [expr {[llength $gates] + $clones}]"

# Leaf drivers of the core tree
# Registers on the root gate's output with no gate of their own get a buffer per cluster,
# in the place of the gate that the others have. Each SRAM gets a buffer beside its pin.
set leaf_pins {}
set ungated {}
set srams {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend leaf_pins $iterm
  } elseif {[string match fakeram* $master]} {
    lappend srams $iterm
  } else {
    lappend ungated $iterm
  }
}
set stand_in_master [$db findMaster BUFx4f_ASAP7_75t_SL]
foreach cluster [bisect [pin_items $ungated] 12 [ord::microns_to_dbu 16]] {
  lappend leaf_pins [drive_cluster $cluster $stand_in_master "clkreg" $root_net]
}
foreach iterm $srams {
  set buffer [drive_cluster [pin_items [list $iterm]] $stand_in_master "clksram" $root_net]
  lappend leaf_pins $buffer
}
set leaf_drivers [lmap iterm $leaf_pins {$iterm getInst}]
set sram_lead 0

# Trunk
# Leaf buffers drive up to 16 leaf drivers, and each trunk buffer up to 16 leaf buffers, split by
# location so that every branch holds about the same number of sinks. The root gate
# moves to the top of the trunk and drives it through one buffer.
set levels [build_trunk $leaf_pins $root_net {
  {16 BUFx16f_ASAP7_75t_SL clkleaf}
  {16 BUFx24_ASAP7_75t_SL clktrunk}
  {4 BUFx24_ASAP7_75t_SL clkquad}
}]
set top [lindex $levels end]
set root_x 0
set root_y 0
foreach buffer $top {
  lassign [$buffer getLocation] x y
  incr root_x [expr {$x / [llength $top]}]
  incr root_y [expr {$y / [llength $top]}]
}
$root_gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
$root_gate setLocation $root_x $root_y
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clkroot]
set trunk_net [odb::dbNet_create $block clkroot_out]
$trunk_net setSigType CLOCK
foreach buffer $top {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $trunk_net
}
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $trunk_net
$root_buffer setLocation [expr {$root_x + [[$root_gate getMaster] getWidth]}] $root_y
$root_buffer setPlacementStatus PLACED

# Port to root gate
# The clk_core pin is on the south edge, about 100 um from the root gate. A strong buffer
# beside the pin and repeaters every 40 um or so carry the edge to the gate, and the
# registers clocked ahead of the gate hang from the last repeater.
set port_net [$block findNet clk_core]
set loads [lmap iterm [$port_net getITerms] {set iterm}]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set start_y [$core yMin]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $start_y)}]
set segments [expr {max(1, int(ceil($length / double([ord::microns_to_dbu 40]))))}]
set repeater_master [$db findMaster BUFx24_ASAP7_75t_SL]
set source $port_net
set port_buffer ""
for {set index 0} {$index < $segments} {incr index} {
  # Up the pin's column first, then across to the gate
  set along [expr {$length * $index / $segments}]
  set rise [expr {abs($root_y - $start_y)}]
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$start_y + ($root_y > $start_y ? $along : -$along)}]
  } else {
    set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($along - $rise)}]
    set y $root_y
  }
  set repeater [odb::dbInst_create $block $repeater_master "clkport_$index"]
  set net [clock_net "clkport_${index}_out"]
  [$repeater findITerm A] connect $source
  [$repeater findITerm Y] connect $net
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  if {$port_buffer eq ""} { set port_buffer $repeater }
  set source $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $source
}
set early_net $source
global_connect
set core_sinks [subtree_sinks $port_buffer]

# Fabric tree
# The tree builder builds only the fabric clock's net. Its gates are cloned like the
# core clock's, so no tree is needed below them.
clock_tree_synthesis -clk_nets [$fabric_net getName] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30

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

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
tree_report "built"
if {[info exists ::env(CLOCK_STOP)]} {
  write_db $build_dir/4_cts_built.odb
  exit
}

# Balance
# Each leaf buffer is sized so that its registers arrive near the median, then each
# buffer one level up.
foreach round {1 2 3} {
  balance_level [lindex $levels 0] slow
  balance_level $leaf_drivers slow
  detailed_placement
  estimate_parasitics -placement
  tree_report "balance round $round"
}

# Registers ahead of the root gate
# The clock_running register and the reset synchronizers take clk_core before the gate,
# so their branch gets delay to the median arrival.
delay_branch $early_net slow
detailed_placement
estimate_parasitics -placement
tree_report "tree"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/4_cts_tree.odb

# Setup, then hold
# Hold is repaired at the fast corner with scan_en free, so shift paths are covered. Both
# margins allow for the step from placement estimates to extracted wires.
repair_design -verbose
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
tree_report "final"
stage_report 4_cts

write_db $build_dir/4_cts.odb
