# SRAM clock pins onto the ungated register tree

proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core $corner]} { error "no clk_core arrival at [get_full_name $pin]" }
  return [expr {[dict get $times clk_core $corner] * 1e12}]
}

proc register_median_ps {corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Buffers of the ungated tree below the root gate, with their output nets.
proc ungated_buffers {root_net} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [$block findNet $root_net]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      # The tree builder's dummy loads are buffers with an open output.
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend found $inst
      lappend nets $output
    }
  }
  return $found
}

# Each macro gets a buffer beside its clock pin. Its input taps the output net of the
# ungated tree buffer nearest to the pin, and delay buffers go in front of it until the
# macro's arrival is close to the target: the median register arrival less sram_lead.
# Clocked that much ahead of its registers, the macro sees its write data well after
# the clock edge, so its 50 ps hold needs no buffers.
proc hang_srams {sram_clocks sram_lead corner} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  estimate_parasitics -placement
  set target [expr {[register_median_ps $corner] - $sram_lead}]
  puts [format "clock: SRAM target arrival %.1f ps at %s" $target $corner]

  # Buffer beside each pin, tapping the nearest tree buffer that is early enough
  set buffers [ungated_buffers [lindex $sram_clocks 0 1]]
  set arrivals {}
  foreach buffer $buffers {
    dict set arrivals $buffer [clock_arrival_ps [get_pins "[$buffer getName]/Y"] $corner]
  }
  set hung {}
  foreach entry $sram_clocks {
    lassign $entry name root_net
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach buffer $buffers {
      if {[dict get $arrivals $buffer] > $target - 40} continue
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no early tree buffer for $name" }

    set macro_box [$macro getBBox]
    set clearance [ord::microns_to_dbu 2.5]
    set master [$best getMaster]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set buffer_x [expr {[$macro_box xMin] - $clearance - [$master getWidth]}]
      set direction -1
    } else {
      set buffer_x [expr {[$macro_box xMax] + $clearance}]
      set direction 1
    }
    set base "clkbuf_sram_[string map {. _ [ _ ] _ \\ {}} $name]"
    set buffer [odb::dbInst_create $block $master $base]
    set net [odb::dbNet_create $block "${base}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend hung [list $name $buffer $buffer_x $pin_y $direction [$best getName] $best_distance]
  }

  # Delay buffers in front of each SRAM buffer, sized from the measured shortfall.
  # A BUFx4 adds about 20 ps at the slow corner.
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry name buffer buffer_x pin_y direction
    set arrival [clock_arrival_ps [get_pins "$name/clk"] $corner]
    set count [expr {max(0, int(round(($target - $arrival) / 20.0)))}]
    for {set step 0} {$step < $count} {incr step} {
      set delay [odb::dbInst_create $block $delay_master "[$buffer getName]_delay$step"]
      set delay_net [odb::dbNet_create $block "[$buffer getName]_delay${step}_clk"]
      $delay_net setSigType CLOCK
      set input [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $delay_net
      [$buffer findITerm A] connect $delay_net
      $delay setLocation [expr {$buffer_x + $direction * ($step + 1) * [$delay_master getWidth]}] $pin_y
      $delay setPlacementStatus PLACED
    }
    dict set added $name $count
  }
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry name buffer buffer_x pin_y direction source distance
    puts [format "clock: %s from %s, %.1f um away, %d delay buffers, %.1f ps at %s" \
      $name $source [ord::dbu_to_microns $distance] [dict get $added $name] \
      [clock_arrival_ps [get_pins "$name/clk"] $corner] $corner]
  }
}
