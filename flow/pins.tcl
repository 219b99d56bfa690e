# Port placement by interface
# West and east pins are on M4 and north and south pins on M5, the layers the platform's
# pin placer uses. Every pin sits on a routing track of its layer.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set track_pitch 0.048
set track_offset 0.012

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {$matched eq ""} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Spread the ports evenly over the edge from low to high, each on a track. A pin's
# location is its center, so it sits half its depth inside the die edge.
proc spread_pins {edge patterns low high} {
  global die_width die_height track_pitch track_offset
  set names [port_names $patterns]
  set count [llength $names]
  set step [expr {max(1, int(($high - $low) / $count / $track_pitch)) * $track_pitch}]
  set first [expr {$track_offset + ceil(($low - $track_offset) / $track_pitch) * $track_pitch}]
  if {$first + ($count - 1) * $step > $high} {
    error "pins: $count pins do not fit on the $edge edge between $low and $high"
  }
  set position $first
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0.1 $position] -pin_size {0.2 0.024} }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.1}] $position] -pin_size {0.2 0.024} }
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_height - 0.1}]] -pin_size {0.024 0.2} }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0.1] -pin_size {0.024 0.2} }
    }
    set position [expr {$position + $step}]
  }
  puts [format "pins: %3d on the %s edge from %.3f to %.3f um, pitch %.3f um" \
    $count $edge $first [expr {$position - $step}] $step]
}

set middle_y [expr {$die_height / 2}]

# Ray intake, upper west
spread_pins west {ray_valid ray_ready ray_data*} [expr {$middle_y + 4}] [expr {$die_height - 6}]

# AHB-Lite and its clock and reset, lower west
spread_pins west {clk_fabric rst_fabric_n ahb_*} 6 [expr {$middle_y - 4}]

# Hit output, middle of the east edge
spread_pins east {hit_valid hit_ready hit_data*} [expr {$middle_y - 32}] [expr {$middle_y + 32}]

# AXI4 read master, north
spread_pins north {axi_*} 6 [expr {$die_width - 6}]

# Core clock and reset below the spine, where the clock tree starts
set spine_x [expr {$core_x + (68.72 + 97.0) / 2}]
spread_pins south {clk_core rst_core_n} [expr {$spine_x - 0.5}] [expr {$spine_x + 1.5}]

# Scan, south under the west region
spread_pins south {scan_en scan_mode scan_in* scan_out*} 6 [expr {$core_x + 44}]

set unplaced [llength [lsearch -all -exact [lmap term [$block getBTerms] {$term getFirstPinPlacementStatus}] NONE]]
if {$unplaced > 0} {
  error "pins: $unplaced ports have no place"
}
