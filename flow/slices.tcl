# Ordered bit slices of the loop registers, fixed beside the bank data pins
source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/2_scan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set site_width 0.054
set row_height 0.27
set banks [macros_of $block fakeram_256x64]

# Rows and the sites already taken by taps
set rows {}
set taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Flops whose names match, ordered by their indices
proc register_bits {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      lappend flops $name
    }
  }
  if {$flops eq ""} {
    error "slices: no register matches $pattern"
  }
  return [lsort -dictionary $flops]
}

# Index number position (0 the last) of a flop name, used to split a register by lane or row
proc name_index {name position} {
  set indices [regexp -all -inline {\[([0-9]+)\]} [string map {\\ {}} $name]]
  return [lindex $indices end-[expr {2 * $position}]]
}

# Place one flop on the first free site of the row at y, at or beside x (um), and fix it.
set slice_report {}
proc place_bit {name x y} {
  global rows taken block slice_report site_width
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set y_dbu [ord::microns_to_dbu $y]
  set site [ord::microns_to_dbu $site_width]
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient
    if {$y_dbu < $row_y || $y_dbu >= $row_y + [ord::microns_to_dbu 0.27]} { continue }
    if {[ord::microns_to_dbu $x] < $row_x0 || [ord::microns_to_dbu $x] >= $row_x1} { continue }
    set x_dbu [expr {$row_x0 + (([ord::microns_to_dbu $x] - $row_x0) / $site) * $site}]
    set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    for {set step 0} {$step < 40} {incr step} {
      set free 1
      foreach span $used {
        if {$x_dbu < [lindex $span 1] && $x_dbu + $width > [lindex $span 0]} { set free 0 }
      }
      if {$free && $x_dbu + $width <= $row_x1} { break }
      set x_dbu [expr {$x_dbu + $site}]
    }
    if {!$free} { error "slices: no free site for $name near ($x, $y)" }
    $inst setOrient $orient
    $inst setLocation $x_dbu $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $x_dbu [expr {$x_dbu + $width}]]
    lappend slice_report [format "%-60s %10.3f %10.3f" $name \
      [ord::dbu_to_microns $x_dbu] [ord::dbu_to_microns $row_y]]
    return
  }
  error "slices: no row at ($x, $y) for $name"
}

# Centre y (um) of a macro pin
proc pin_y {macro pin} {
  set box [[[ord::get_db_block] findInst $macro] findITerm $pin]
  set box [$box getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spine geometry
# The slices sit 2.5 um from the macro edges, just outside the 2 um row halo.
set spine_west [expr {$core_x + 68.72 + 2.5}]
set spine_east [expr {$core_x + 97.0 - 2.5 - 1.5}]
set spine_middle [expr {$core_x + (68.72 + 97.0) / 2}]
set channel_y [expr {$core_y + 84.0 + 1.0}]

# Lane values, each bit level with the data pin that feeds it
foreach bank $banks {
  set parity [lsearch -exact $banks $bank]
  set bits {}
  foreach name [register_bits *lane_value_q*] {
    if {[name_index $name 1] == $parity} { lappend bits $name }
  }
  if {$bits eq ""} { error "slices: no lane value bits for bank $parity" }
  set column_x [expr {($parity & 1) ? $spine_east : $spine_west}]
  set ratio [expr {64 / [llength $bits]}]
  foreach name $bits {
    set bit [name_index $name 0]
    place_bit $name $column_x [pin_y $bank "rd_out\[[expr {$bit * $ratio}]\]"]
  }
}

# Level 1, one x interpolation per bank row, at the middle of the spine
foreach name [register_bits *level1_q*] {
  set row [name_index $name 1]
  set bank [lindex $banks [expr {2 * $row}]]
  set bit [name_index $name 0]
  place_bit $name [expr {$spine_middle - 2}] [expr {[pin_y $bank "rd_out\[0\]"] + $bit * $row_height}]
}

# Level 2, between the two rows of each half
set half_y [list [expr {$core_y + 146.016}] [expr {$core_y + 42.0}]]
foreach name [register_bits *level2_q*] {
  set half [name_index $name 1]
  set bit [name_index $name 0]
  place_bit $name $spine_middle [expr {[lindex $half_y $half] + ($bit - 7) * $row_height}]
}

# Level 3 and the step in the centre channel
foreach name [register_bits *level3_q*] {
  set bit [name_index $name 0]
  place_bit $name [expr {$spine_middle - 2}] [expr {$channel_y + $bit * $row_height}]
}
foreach name [register_bits *step_q*] {
  set bit [name_index $name 0]
  place_bit $name [expr {$spine_middle + 2}] [expr {$channel_y + $bit * $row_height}]
}

# Position, one column per axis west of the spine
foreach name [register_bits *position_q*] {
  set axis [name_index $name 1]
  set bit [name_index $name 0]
  place_bit $name [expr {$core_x + 40.0 + 3.0 * $axis}] [expr {$channel_y + $bit * $row_height}]
}

set report [open $build_dir/3_slices.rpt w]
puts $report [format "%-60s %10s %10s" register x_um y_um]
puts $report [join $slice_report \n]
close $report
puts "slices: [llength $slice_report] flops fixed"

write_db $build_dir/3_slices.odb
