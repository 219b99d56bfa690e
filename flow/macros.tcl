# Bank columns either side of the spine, pyramids east of them
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

set banks [macros_of $block fakeram_256x64]
set pyramids [macros_of $block fakeram7_256x256]
if {[llength $banks] != 8 || [llength $pyramids] != 2} {
  error "macros: expected 8 banks and 2 pyramids, found [llength $banks] and [llength $pyramids]"
}

# Bank p holds parity p = 4z + 2y + x. The x parity picks the column, and (z, y) the row
# counted from the north. The west column is mirrored so both columns face the spine.
# The two banks of each stack stand 0.96 um (20 M4 tracks) apart: abutted, a bank's
# lowest data pin on M4 had no room beside the macro below, and the router left spacing
# violations there. The upper stack and pyramid 0 move up with it, so the centre
# channel keeps its 20.016 um.
set row_y {147.936 104.976 42.96 0.0}
set column_x {52.0 97.0}
set column_orient {MY R0}
foreach name $banks {
  set parity [lsearch -exact $banks $name]
  set x_parity [expr {$parity & 1}]
  set row [expr {$parity >> 1}]
  set x [expr {$core_x + [lindex $column_x $x_parity]}]
  set y [expr {$core_y + [lindex $row_y $row]}]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [lindex $column_orient $x_parity]
  puts [format "macros: bank %d %s at (%.3f, %.3f) %s" $parity $name $x $y \
    [lindex $column_orient $x_parity]]
}

# Pyramid 0 north, pyramid 1 flush with the south edge, pins west toward the code selects
set pyramid_y {104.976 0.0}
foreach name $pyramids {
  set index [lsearch -exact $pyramids $name]
  set x [expr {$core_x + 127.75}]
  set y [expr {$core_y + [lindex $pyramid_y $index]}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  puts [format "macros: pyramid %d %s at (%.3f, %.3f) R0" $index $name $x $y]
}

foreach name [concat $banks $pyramids] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs
# A hard blockage over each macro and its 2 um halo keeps global placement, which does not
# see the cut rows, from crowding cells against the macro pins.
set halo [ord::microns_to_dbu 2.0]
foreach name [concat $banks $pyramids] {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
