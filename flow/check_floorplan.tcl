# Floorplan and scan targets on a placed database
source $::env(FLOW_DIR)/common.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set failures 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "  ok    $what"
  } else {
    puts "  FAIL  $what"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "check: [file tail $::env(CHECK_ODB)], core $core_width x $core_height um"

# Outline and utilization
# The starting utilization is read from the scan-swapped floorplan, before any buffer.
puts "outline and utilization"
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
verdict [expr {$aspect <= 1.5}] [format "core aspect %.3f, at most 1.5" $aspect]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_ODB)
set start_area 0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set start_utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
verdict [expr {abs($start_utilization - 54.0) <= 0.5}] \
  [format "starting utilization %.2f%%, 54%% within 0.5 points" $start_utilization]

set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "  info  placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  $utilization $cell_area $macro_area]

# Macros
# Banks sit by parity 4z + 2y + x, pyramids in index order from the north.
puts "macros"
set banks [macros_of $block fakeram_256x64]
set pyramids [macros_of $block fakeram7_256x256]
verdict [expr {[llength $banks] == 8 && [llength $pyramids] == 2}] \
  "[llength $banks] banks and [llength $pyramids] pyramids, 8 and 2 expected"
set expected {}
foreach name $banks {
  set parity [lsearch -exact $banks $name]
  set x [expr {($parity & 1) ? 97.0 : 52.0}]
  set y [lindex {147.936 104.976 42.96 0.0} [expr {$parity >> 1}]]
  set orient [expr {($parity & 1) ? "R0" : "MY"}]
  lappend expected $name $x $y $orient
}
foreach name $pyramids {
  lappend expected $name 127.75 [lindex {104.976 0.0} [lsearch -exact $pyramids $name]] R0
}
foreach {name x y orient} $expected {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set at_x [expr {[um [$box xMin]] - $core_x}]
  set at_y [expr {[um [$box yMin]] - $core_y}]
  verdict [expr {abs($at_x - $x) < 0.0005 && abs($at_y - $y) < 0.0005 && [$inst getOrient] eq $orient}] \
    [format "%s at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s" $name $at_x $at_y [$inst getOrient] $x $y $orient]
  verdict [expr {[$box yMin] % [ord::microns_to_dbu 0.048] == 0 && [$box xMin] % [ord::microns_to_dbu 0.001] == 0}] \
    "$name y origin on the 0.048 um M4 track grid and x on the manufacturing grid"
  verdict [$inst isFixed] "$name fixed"
}

# Keep-outs
# Every macro carries a hard blockage over its 2 um halo, and no row reaches into the halo.
# Cells are judged only once they sit on rows: global placement still lets a few
# hundred overhang the blockages, and legalization moves them out.
puts "keep-outs"
set halo [ord::microns_to_dbu 2.0]
proc inside_halo {box keep halo} {
  return [expr {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
    && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]}]
}

set unblocked 0
foreach macro $macros {
  set keep [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$keep xMin] - $halo && [$area yMin] <= [$keep yMin] - $halo
        && [$area xMax] >= [$keep xMax] + $halo && [$area yMax] >= [$keep yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} { incr unblocked }
}
verdict [expr {$unblocked == 0}] "$unblocked macros without a placement blockage over the halo"

set rows_inside 0
foreach row [$block getRows] {
  foreach macro $macros {
    if {[inside_halo [$row getBBox] [$macro getBBox] $halo]} { incr rows_inside }
  }
}
verdict [expr {$rows_inside == 0}] "$rows_inside rows reach into a macro halo"

set row_pitch [ord::microns_to_dbu 0.27]
set off_row 0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_pitch != 0} {
    incr off_row
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} { continue }
  foreach macro $macros {
    if {[inside_halo $box [$macro getBBox] $halo]} { incr intruders }
  }
}
if {$off_row > 0} {
  puts "  open  $off_row cells are not on rows yet, so cells in the halos are judged after legalization"
} else {
  verdict [expr {$intruders == 0}] "$intruders cells inside a macro halo of 2 um"
}

set untapped 0
set rows_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend rows_by_y [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set tap_reach [ord::microns_to_dbu 25.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps [expr {[dict exists $rows_by_y [$box yMin]] ? [lsort -integer [dict get $rows_by_y [$box yMin]]] : {}}]
  set reach [$box xMin]
  foreach tap $taps {
    if {$tap >= [$box xMin] && $tap < [$box xMax]} {
      if {$tap - $reach > 2 * $tap_reach} { incr untapped }
      set reach $tap
    }
  }
  if {$taps eq "" || [$box xMax] - $reach > 2 * $tap_reach} { incr untapped }
}
verdict [expr {$untapped == 0}] "$untapped row stretches farther than 25 um from a tap"

# Pins
puts "pins"
set middle_y [expr {$die_height / 2}]
set spine_x [expr {$core_x + (68.72 + 97.0) / 2}]
set sides {
  {ray_*}                 west  {$y > $middle_y}
  {ahb_* clk_fabric rst_fabric_n} west {$y < $middle_y}
  {hit_*}                 east  {abs($y - $middle_y) < $die_height / 6}
  {axi_*}                 north {1}
  {clk_core rst_core_n}   south {abs($x - $spine_x) < 10}
  {scan_*}                south {$x < $die_width / 3}
}
foreach {patterns side where} $sides {
  set count 0
  set wrong 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} { continue }
    incr count
    set pins [$term getBPins]
    if {[llength $pins] == 0} { incr wrong; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    set at [expr {$x < 0.5 ? "west" : $x > $die_width - 0.5 ? "east" : $y < 0.5 ? "south" : $y > $die_height - 0.5 ? "north" : "inside"}]
    set expected_layer [expr {$side eq "west" || $side eq "east" ? "M4" : "M5"}]
    if {$at ne $side || $layer ne $expected_layer || ![expr $where]} { incr wrong }
  }
  verdict [expr {$count > 0 && $wrong == 0}] "$count pins of $patterns on the $side edge, $wrong misplaced"
}

# Routing layers
# Signals route on M1 to M7, and M8 and M9 carry only the power mesh.
puts "routing layers"
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
verdict [expr {[string range $top_signal 1 end] <= 7 && [string range $top_clock 1 end] <= 7}] \
  "flow routes signals up to $top_signal and clocks up to $top_clock"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  # The decoder returns END_DECODE (12) at the end; 8 is a RECT shape, not the end.
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { incr high_wires }
  }
}
verdict [expr {$high_wires == 0}] "$high_wires signal wire segments above M7"
set supply_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "power mesh on [lsort [dict keys $supply_layers]]"

# Scan
# Only the reset synchronizers keep plain flops: the asynchronous pair and the two
# retiming flops behind it, which are found by following the pair's output two flops deep.
puts "scan"
proc passes_through {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc flops_fed_by {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[passes_through [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_fed_by [$output getNet]]
        }
      }
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return $flops
}

set synchronizer {}
set front {}
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    lappend synchronizer $inst
    lappend front $inst
  }
}
for {set depth 0} {$depth < 2} {incr depth} {
  set next {}
  foreach flop $front {
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    foreach sink [flops_fed_by [$output getNet]] {
      if {[lsearch -exact $synchronizer $sink] < 0 && ![string match SDF* [[$sink getMaster] getName]]} {
        lappend synchronizer $sink
        lappend next $sink
      }
    }
  }
  set front $next
}

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { continue }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } elseif {[lsearch -exact $synchronizer $inst] < 0} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] \
  "$scan_flops scan flops, [llength $synchronizer] reset synchronizer flops, [llength $plain] other plain flops[expr {[llength $plain] ? ", e.g. [lindex $plain 0]" : ""}]"

# A chain runs from a scan_in port through SI pins to a scan_out port, with buffers and
# inverters allowed between flops. Before the stitch stage no SI pin is reached.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[passes_through [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $iterm
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} { lappend sinks $term }
  }
  return $sinks
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { break }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  return unknown
}

# Whether an output reaches an input directly or through buffers and inverters only
proc feeds_directly {output input} {
  set net [$input getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq [$output getNet]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![passes_through [$driver getMaster]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Object types come back as enum numbers, so a port is told apart by its handle's type.
proc is_port {object} {
  return [string match *_p_odb__dbBTerm $object]
}

set chains 0
set broken 0
set mixed 0
set synchronizer_ends 0
set synchronizer_splits 0
set lengths {}
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]] || [$term getNet] eq "NULL"} { continue }
  set sinks [scan_sinks [$term getNet]]
  if {[llength $sinks] == 0} { continue }
  incr chains
  set clocks {}
  set length 0
  set last ""
  set last_flop ""
  while {[llength $sinks] == 1 && ![is_port [lindex $sinks 0]] && $length < 100000} {
    set flop [[lindex $sinks 0] getInst]
    dict set clocks [clock_port $flop] 1
    incr length
    # The flop after a synchronizer's first stage must be its second stage, so that the
    # first stage drives nothing else.
    if {[regexp {^u_[a-z_]+_sync\.stage\[0\]} [string map {\\ {}} $last]]
        && ![feeds_directly [$last_flop findITerm QN] [$flop findITerm D]]} {
      incr synchronizer_splits
    }
    set last_flop $flop
    set last [$flop getName]
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { set sinks {}; break }
    set sinks [scan_sinks [$output getNet]]
  }
  if {[llength $sinks] != 1 || ![is_port [lindex $sinks 0]]} { incr broken }
  if {[dict size $clocks] > 1} { incr mixed }
  # A synchronizer's first stage may feed nothing but its second stage.
  if {[regexp {^u_[a-z_]+_sync\.stage\[0\]} [string map {\\ {}} $last]]} { incr synchronizer_ends }
  lappend lengths $length
}
if {$chains == 0} {
  puts "  open  no chain is stitched in this database, so chains are not judged yet"
} else {
  verdict [expr {$chains == 17}] "$chains chains start at a scan_in port, 17 expected"
  verdict [expr {$broken == 0}] "$broken chains fail to reach a scan_out port"
  verdict [expr {$mixed == 0}] "$mixed chains mix clocks"
  verdict [expr {$synchronizer_ends == 0}] "$synchronizer_ends chains end on a synchronizer's first stage"
  verdict [expr {$synchronizer_splits == 0}] "$synchronizer_splits synchronizer first stages are followed on their chain by another flop than their second stage"
  puts "  info  chain lengths [join [lsort -integer $lengths] { }]"
}

puts "check: $failures failures"
if {$failures > 0} {
  exit 1
}
