# Scan chains stitched by location after global placement
source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/3_global.odb

set block [ord::get_db_block]
set core_chains 16
set fabric_chain 16
set band_height 5.4

# Clock root of a pin
# Walks back from a clock pin through clock gates, buffers and inverters to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock
set flops {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not from a clock port"
  }
  dict lappend flops $root $inst
}

# Synchronizer pairs
# A first stage's output may reach nothing but its second stage, so the second stage
# follows it in the chain and takes its scan input from the net on its own D pin. The
# first stage never ends a chain.
set second_stage [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_[a-z_]+_sync\.stage\[0\]} [string map {\\ {}} $name]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "synchronizer first stage $name is not a scan flop"
  }
  set followers {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend followers $load
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {$load ne $inst} {
        error "synchronizer first stage $name drives [$load getName] ($master)"
      }
    }
  }
  if {[llength $followers] != 1} {
    error "synchronizer first stage $name drives [llength $followers] flops, expected its second stage"
  }
  dict set second_stage $name [lindex $followers 0]
}

# Serpentine order
# Flops are ordered in horizontal bands, alternately left to right and right to left, so
# that consecutive flops of a chain are neighbours.
proc serpentine {insts band_height} {
  set band_dbu [ord::microns_to_dbu $band_height]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_dbu}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Order by clock branch
# Neighbours on a chain should share a branch of the clock tree, or every link between
# two branches needs hold buffers in shift mode. Flops are grouped by the net on their
# clock pin (one group for each clock gate), the groups are ordered by their centroids,
# and each group is ordered within itself.
proc branch_order {insts band_height} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set band_dbu [ord::microns_to_dbu $band_height]
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set band [expr {$sum_y / $count / $band_dbu}]
    set key [expr {$band % 2 ? -$sum_x / $count : $sum_x / $count}]
    lappend keyed [list $band $key $net]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[serpentine [dict get $groups [lindex $item 2]] $band_height]
  }
  return $order
}

proc with_second_stages {ordered second_stage} {
  set followers [dict values $second_stage]
  set result {}
  foreach inst $ordered {
    if {[lsearch -exact $followers $inst] >= 0} continue
    lappend result $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend result [dict get $second_stage [$inst getName]]
    }
  }
  return $result
}

# Chain lists
set core_order [with_second_stages [branch_order [dict get $flops clk_core] $band_height] $second_stage]
set fabric_order [with_second_stages [branch_order [dict get $flops clk_fabric] $band_height] $second_stage]
set chains {}
set total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  # A chain that would end between a synchronizer's stages takes the second stage too.
  if {$end > 0 && $end < $total && [dict exists $second_stage [[lindex $core_order [expr {$end - 1}]] getName]]} {
    incr end
  }
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains $fabric_order

# Port nets
# Port buffers sit between the pins and the chain ends. A scan output is driven by a
# buffer from a tie cell. buffer_ports leaves a scan input that nothing reads yet
# without a buffer, so the stitch adds one beside its pin.
proc input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "port $port has no net" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_out"]
        [$inst findITerm Y] connect $output
      }
      return $output
    }
  }
  if {[llength [$net getITerms]] > 0} { error "port $port drives logic without a buffer" }

  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} { error "port $port has no pin shape" }
  set name "[string map {[ _ ] {}} $port]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$buffer getMaster] getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setPlacementStatus PLACED
  puts "scan stitch: buffer $name added after $port"
  return $output
}

proc output_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} { error "port $port has no net" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  error "port $port has no output buffer"
}

# Stitch
set report [open $build_dir/3_stitch.chains w]
puts $report "# Scan chains of [$block getName], written by flow/scan_stitch.tcl"
puts $report "# chain clock length inverting_links scan_in scan_out, then one flop a line in shift order"
set summary {}
set removed_ties 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set clock [expr {$chain == $fabric_chain ? "clk_fabric" : "clk_core"}]
  set previous [input_net "scan_in\[$chain\]"]
  set inversions 0
  set previous_name ""
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    if {$previous_name ne "" && [dict exists $second_stage $previous_name]
        && [dict get $second_stage $previous_name] eq $flop} {
      # Second stage: its D net carries the first stage's output through one inverter.
      $si connect [[$flop findITerm D] getNet]
      incr inversions
    } else {
      $si connect $previous
    }
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    }
    set previous [$qn getNet]
    set previous_name [$flop getName]
    incr inversions
  }

  # The chain's last flop drives the output buffer in place of its tie cell.
  set out_pin [output_pin "scan_out\[$chain\]"]
  set tie_net [$out_pin getNet]
  $out_pin disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] was driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    incr removed_ties
  }
  $out_pin connect $previous

  puts $report "chain $chain $clock [llength $members] $inversions scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
  lappend summary [format "chain %2d %-10s %5d flops" $chain $clock [llength $members]]
}
close $report

# Checks
# Every scan flop is on exactly one chain, and no scan input loops back to its own flop.
set stitched 0
foreach members $chains { incr stitched [llength $members] }
set scan_flops [expr {[llength [dict get $flops clk_core]] + [llength [dict get $flops clk_fabric]]}]
if {$stitched != $scan_flops} {
  error "$stitched flops on chains, $scan_flops scan flops in the design"
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] still shifts into itself"
  }
}

global_connect
write_db $build_dir/3_stitch.odb
puts [join $summary \n]
puts "scan stitch: $stitched flops on [llength $chains] chains, $removed_ties tie cells removed"
