# Ordered bit slices of the loop registers, fixed beside the bank data pins
source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/2_scan.odb

set block [ord::get_db_block]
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

# Flops of one register, as a flat list of bit index and instance name.
# Synthesis flattens each register into one vector, so a row or lane is a range of it.
proc register_bits {register} {
  set bits [dict create]
  set pattern "^[string map {. \\.} $register]\\\[(\[0-9\]+)\\\]"
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp $pattern [string map {\\ {}} $name] -> index] && [[$inst getMaster] isSequential]} {
      dict set bits $index $name
    }
  }
  if {[dict size $bits] == 0} {
    error "slices: no flop of $register"
  }
  return [lsort -stride 2 -integer -index 0 $bits]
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

# Edges (um) of a macro
proc macro_box {macro} {
  set box [[[ord::get_db_block] findInst $macro] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Spine geometry
# The slices sit 2.5 um from the macro edges, just outside the 2 um row halo. Banks 0
# and 1 head the west and east columns, and bank 4 tops the southern stack.
set west_bank [macro_box [lindex $banks 0]]
set east_bank [macro_box [lindex $banks 1]]
set spine_west [expr {[lindex $west_bank 2] + 2.5}]
set spine_east [expr {[lindex $east_bank 0] - 2.5 - 1.5}]
set spine_middle [expr {([lindex $west_bank 2] + [lindex $east_bank 0]) / 2}]
set channel_y [expr {[lindex [macro_box [lindex $banks 4]] 3] + 1.0}]

# Lane values
# Bank p keeps a 16-bit lane value, bits 16p to 16p + 15, chosen from four 16-bit lanes of
# its read data. Each bit sits level with the middle of the four data pins that feed it.
foreach {index name} [register_bits u_march_loop.lane_value] {
  set parity [expr {$index / 16}]
  set bank [lindex $banks $parity]
  set bit [expr {$index % 16}]
  set y 0
  foreach lane {0 1 2 3} {
    set y [expr {$y + [pin_y $bank "rd_out\[[expr {16 * $lane + $bit}]\]"] / 4}]
  }
  place_bit $name [expr {($parity & 1) ? $spine_east : $spine_west}] $y
}

# Level 1, one x interpolation for each bank row, in the middle of the spine
foreach {index name} [register_bits u_march_loop.u_interpolator.level1_q] {
  set row [expr {$index / 14}]
  set bit [expr {$index % 14}]
  set bank [lindex $banks [expr {2 * $row}]]
  place_bit $name [expr {$spine_middle - 2}] [expr {[pin_y $bank "rd_out\[24\]"] + $bit * $row_height}]
}

# Level 2, where the two rows of each half meet
set half_y {}
foreach {upper lower} {0 2 4 6} {
  set upper_y [lindex [macro_box [lindex $banks $upper]] 1]
  set lower_y [lindex [macro_box [lindex $banks $lower]] 3]
  lappend half_y [expr {($upper_y + $lower_y) / 2}]
}
foreach {index name} [register_bits u_march_loop.u_interpolator.level2_q] {
  set half [expr {$index / 14}]
  set bit [expr {$index % 14}]
  place_bit $name $spine_middle [expr {[lindex $half_y $half] + ($bit - 7) * $row_height}]
}

# Level 3 and the step in the centre channel
foreach {index name} [register_bits u_march_loop.level3_q] {
  place_bit $name [expr {$spine_middle - 2}] [expr {$channel_y + $index * $row_height}]
}
foreach {index name} [register_bits u_march_loop.step_q] {
  place_bit $name [expr {$spine_middle + 2}] [expr {$channel_y + $index * $row_height}]
}

# Position
# One column per axis west of the spine. Synthesis keeps only the bits that are read,
# so the kept bits of each 34-bit axis are stacked in order without gaps.
set stacked {0 0 0}
foreach {index name} [register_bits u_march_loop.position_q] {
  set axis [expr {$index / 34}]
  set slot [lindex $stacked $axis]
  lset stacked $axis [expr {$slot + 1}]
  place_bit $name [expr {[lindex $west_bank 0] - 12.0 + 3.0 * $axis}] [expr {$channel_y + $slot * $row_height}]
}

set report [open $build_dir/3_slices.rpt w]
puts $report [format "%-60s %10s %10s" register x_um y_um]
puts $report [join $slice_report \n]
close $report
puts "slices: [llength $slice_report] flops fixed"

write_db $build_dir/3_slices.odb
