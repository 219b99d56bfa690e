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
# A gate's registers are shared evenly among as few clones as 32 registers a clone allow,
# within 28 um (half perimeter), and parts of fewer than 4 join a neighbour of the same
# gate where they fit. Clones of 1 to 32 registers differed by 32 ps at SS below the same
# leaf, which the clones' sizes and lift buffers take up further on. Clones of up to 64
# registers within 56 um saved 1.3 mW at the workload (run r24's tree stage) but left
# 90 ps of clock pin slew at TT on registers behind ICGx5 (run r26), and the fabric
# clones, which no balance sizes, 94 ps.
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
  incr clones [clone_gate $gate $gate_master 32 [ord::microns_to_dbu 28] 4]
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
set stand_in_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set stand_in_pins {}
foreach cluster [bisect [pin_items $ungated] 12 [ord::microns_to_dbu 16]] {
  lappend stand_in_pins [drive_cluster $cluster $stand_in_master "clkreg" $root_net]
}
foreach iterm $srams {
  lappend stand_in_pins [drive_cluster [pin_items [list $iterm]] $stand_in_master "clksram" $root_net]
}
set core_gates [lmap iterm $leaf_pins {$iterm getInst}]
lappend leaf_pins {*}$stand_in_pins
set stand_ins [lmap iterm $stand_in_pins {$iterm getInst}]
set sram_lead 0

# Trunk
# From the root gate down, each buffer drives four buffers, each over a quarter of its
# parent's sinks split at the median, down to leaf buffers of at most 32 gates. Every
# branch then holds about the same number of sinks, and no wire runs back across its
# parent's region.
set leaf_count 32
set depth 0
while {[llength $leaf_pins] > $leaf_count * 4 ** $depth} { incr depth }
set masters [lrange {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} end-$depth end]
set ::tree_levels [dict create]
set top_input [build_tree [pin_items $leaf_pins] 0 $leaf_count $masters $root_net]
for {set level $depth} {$level >= 0} {incr level -1} {
  puts "clock: depth $level, [llength [dict get $::tree_levels $level]] x [lindex $masters $level]"
}
set root_buffer [$top_input getInst]
lassign [$root_buffer getLocation] root_x root_y
$root_gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
$root_gate setLocation [expr {$root_x - [[$root_gate getMaster] getWidth]}] $root_y
$root_gate setPlacementStatus PLACED

# Port to root gate
# The clk_core pin is on the south edge, 120 to 135 um along the line from the root gate.
# A strong buffer beside the pin carries the edge to the gate, with a repeater every
# 160 um. One every 65 um made the tree 13.7 ps later at SS (6.8 ps at FF), and one
# every 130 um added a repeater to the 134 um line of run r30 and 27 ps to its tree,
# while one buffer drove the 121 um line of run r22.
set port_net [$block findNet clk_core]
set loads [lmap iterm [$port_net getITerms] {set iterm}]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set start_y [$core yMin]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $start_y)}]
set segments [expr {max(1, int(ceil($length / double([ord::microns_to_dbu 160]))))}]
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
# The registers clocked ahead of the gate get a branch of their own from the end of the
# port line, beside the root gate, so that the branch shares the line's wire with the
# tree and runs a long wire of its own back to its registers. Taken from the pin, its
# delay was nearly all cells, which lose more of it from SS to FF than the tree does: in
# run r32 it came last of the tree at SS and 14 ps ahead of the tree's first percentile
# at FF, and no chain length met both.
set early_buffer [odb::dbInst_create $block $repeater_master clkearly]
set early_net [clock_net clkearly_out]
[$early_buffer findITerm A] connect $source
[$early_buffer findITerm Y] connect $early_net
$early_buffer setLocation [expr {$root_x - [[$root_gate getMaster] getWidth] - [[$early_buffer getMaster] getWidth]}] $root_y
$early_buffer setPlacementStatus PLACED
foreach iterm $loads {
  $iterm disconnect
  if {$iterm eq [$root_gate findITerm CLK]} {
    $iterm connect $source
  } else {
    $iterm connect $early_net
  }
}
global_connect
set core_sinks [concat [subtree_sinks $port_buffer] [subtree_sinks $early_buffer]]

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
tree_extremes slow
if {[info exists ::env(CLOCK_STOP)]} {
  write_db $build_dir/4_cts_built.odb
  exit
}

# Balance
# Sizes are set level by level from the top, each buffer against its siblings, then the
# stand-in buffers against the whole tree.
for {set level 1} {$level < $depth} {incr level} {
  balance_siblings [dict get $::tree_levels [expr {$level - 1}]] slow
}
balance_stand_ins $stand_ins slow

# Leaves by their latest register
balance_leaves [dict get $::tree_levels $depth] slow
detailed_placement
estimate_parasitics -placement
tree_report "balanced"

# Gate clones and stand-ins
# The clones are slowed toward the arrival that 90% of the registers reach, by size up to
# 70 ps of clock pin slew at SS and by a lift buffer, and the stand-ins are sized toward
# the same arrival.
set gate_delays [gate_delay_table $core_gates]
dict for {count delays} $gate_delays {
  puts "clock: gate table at $count: $delays"
}
set aim [balance_gates $core_gates slow $gate_delays 0.9 70 2 3]
for {set pass 0} {$pass < 3 && [fix_gate_slews $core_gates $::gate_slew_limit]} {incr pass} {
  balance_gates $core_gates slow $gate_delays 0.9 70 2 2 $aim
}
balance_stand_ins $stand_ins slow 3 3 $aim 12
detailed_placement
estimate_parasitics -placement
tree_report "gates"

# Registers ahead of the root gate
# The clock_running register and the reset synchronizers take clk_core before the gate,
# so their branch gets delay to the clones' arrival. The branch's delay is all cells,
# which lose more of it at FF than the tree's wires do, so it aims at the 95th
# percentile at SS. Aimed at the 90th, it came 12 ps below the tree's first percentile
# at FF.
set branch_aim [share_of [dict values [sink_arrivals $core_sinks slow]] 0.95]
delay_branch $early_net slow $branch_aim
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
read_constraints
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
tree_extremes slow
tree_extremes fast
stage_report 4_cts

write_db $build_dir/4_cts.odb
