# Timing- and routability-driven global placement around the fixed slices
source $::env(FLOW_DIR)/common.tcl
read_stage $build_dir/3_slices.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Port buffers
buffer_ports

# Placement
# The target density leaves room for the repair and hold buffers still to come.
# The routability loop stops once the weighted congestion is under 1.10. The first run went
# on for 28 rounds toward the default target, gaining under 0.03 in its last ten.
global_placement -timing_driven -routability_driven -density 0.62 \
  -pad_left 1 -pad_right 1 -routability_target_rc_metric 1.10
estimate_parasitics -placement

# Supplies of the port and repair buffers
global_connect

# Stage checks
# Each of these stops the flow in CI, so an unconstrained endpoint, an illegal macro or
# an open supply never reaches a later stage unseen.
set problems {}

utl::teeStringBegin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
  lappend problems "check_setup reports: [lindex [split $setup_messages \n] 0]"
}

set macro_overlaps 0
set block [ord::get_db_block]
set macros [concat [macros_of $block fakeram_256x64] [macros_of $block fakeram7_256x256]]
foreach first $macros {
  set box [[$block findInst $first] getBBox]
  set grid [ord::microns_to_dbu 0.001]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "macro $first is off the manufacturing grid"
  }
  if {[$box yMin] % [ord::microns_to_dbu 0.048] != 0} {
    lappend problems "macro $first is off the M4 track grid"
  }
  if {![[$block findInst $first] isFixed]} {
    lappend problems "macro $first is not fixed"
  }
  foreach second $macros {
    set other [[$block findInst $second] getBBox]
    if {$first ne $second && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr macro_overlaps
    }
  }
}
if {$macro_overlaps > 0} {
  lappend problems "[expr {$macro_overlaps / 2}] macro pairs overlap"
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend problems "$open_supplies supply pins are on no net"
}
# Cells are not on rows yet, so only the grid itself and the macros are checked here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}

# Reports
set report [open $build_dir/3_global.rpt w]
puts $report "worst slack (ps, SS): [format %.1f [sta::worst_slack -max]]"
puts $report "total negative slack (ps, SS): [format %.1f [sta::total_negative_slack -max]]"
puts $report "instances: [llength [$block getInsts]]"
puts $report "problems: [llength $problems]"
foreach problem $problems {
  puts $report "  $problem"
}
close $report
report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/3_global.odb

if {[llength $problems] > 0} {
  error "global placement checks failed:\n[join $problems \n]"
}
