# Sizes of the core clock's gate clones, toward the median arrival of their registers
# A clone's own delay grows with its load, from about 22 ps for one register to about
# 54 ps for 32 at SS, and that spread is most of the tree's. Needs the procedures of
# clock_build.tcl.

# Sizes in the order of strength, each in SLVT and LVT
set ::gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc register_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Gate clones of the core tree: those driven by a trunk leaf buffer
proc core_gate_clones {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICGx[1-5]_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clktree* [[$driver getInst] getName]]} { continue }
    if {[llength [register_pins $inst]] > 0} { lappend gates $inst }
  }
  return $gates
}

# Late arrivals are the slow corner's, brought up to date first.
proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Size a gate so that its registers move by shift ps, as near as the sizes allow.
# Returns 1 if the size changed.
proc shift_gate {gate shift} {
  set master [[$gate getMaster] getName]
  set probe [lindex [register_pins $gate] 0]
  set base [late_arrival $probe]
  set best $master
  set best_error [expr {abs($shift)}]
  # A late clone can only gain from a larger SLVT size.
  set flavours [expr {$shift < 0 ? {SL} : {SL L}}]
  foreach vt $flavours {
    foreach size $::gate_ladder {
      set candidate ${size}_ASAP7_75t_$vt
      swap_size $gate [[ord::get_db] findMaster $candidate]
      set error [expr {abs([late_arrival $probe] - $base - $shift)}]
      if {$error < $best_error - 0.5} {
        set best $candidate
        set best_error $error
      }
    }
  }
  swap_size $gate [[ord::get_db] findMaster $best]
  return [expr {$best ne $master}]
}

# Clones whose registers' mean arrival is more than tolerance ps from the median of
# every register below a clone are sized once toward it.
proc balance_gates {tolerance} {
  sta::delays_invalid
  sta::worst_slack_cmd max
  set gates [core_gate_clones]
  set means [dict create]
  set all {}
  foreach gate $gates {
    set values [lmap pin [register_pins $gate] {late_arrival $pin}]
    lappend all {*}$values
    dict set means $gate [mean $values]
  }
  set target [median $all]
  set resized 0
  foreach gate $gates {
    set offset [expr {[dict get $means $gate] - $target}]
    if {abs($offset) > $tolerance} {
      incr resized [shift_gate $gate [expr {-$offset}]]
    }
  }
  puts [format "clock gates: %d of %d clones resized toward %.1f ps" $resized [llength $gates] $target]
  return $resized
}

# Spread of the registers below the clones
proc gate_spread {label} {
  sta::delays_invalid
  sta::worst_slack_cmd max
  set all {}
  foreach gate [core_gate_clones] {
    lappend all {*}[lmap pin [register_pins $gate] {late_arrival $pin}]
  }
  set values [lsort -real $all]
  set count [llength $values]
  set percentiles [lmap share {0.01 0.05 0.5 0.95 0.99} {
    format %.1f [lindex $values [expr {int($share * ($count - 1))}]]
  }]
  puts [format "clock gates %s: %d registers, late arrival %.1f to %.1f ps, percentiles 1/5/50/95/99 %s" \
    $label $count [lindex $values 0] [lindex $values end] [join $percentiles /]]
}
