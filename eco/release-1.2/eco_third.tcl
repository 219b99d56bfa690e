# Third ECO round: clock gate sizing and hold repair, each pass checked against extraction
#
# The second round repaired hold in the session in which it also resized clock buffers
# and buffered slew misses. The resizer then timed the nets it had touched with stale or
# wire-load parasitics (EST-0027), and once routed and extracted 13 endpoints at FF missed
# hold by up to 6.8 ps. This round therefore ends each pass with a detailed route and an
# extraction of its own, and repairs again from that extraction while any endpoint misses
# hold, setup or the clock pin slew aim; it stops after three passes.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_eco2.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Register clock pin slew aim at SS
# The specification allows 60 ps at TT on a register's clock pin. On the gate clones'
# nets the slew at SS runs about 1.29 times that at TT (78.3 ps against 60.7 ps at the
# worst pin of run r12), so 60 ps at TT is about 77 ps at SS; 74 ps leaves 3 ps.
set clock_slew_aim 74.0
set hold_margin 5
set max_passes 3

# Each pass's database is extracted by a child session (flow/eco_extract.tcl), and its
# SPEF read here.
proc extract_pass {odb name} {
  global build_dir flow_corners
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $build_dir/$name.spef
  exec openroad -exit -no_init -threads $::env(NUM_THREADS) $::env(FLOW_DIR)/eco_extract.tcl \
    >@ stdout 2>@ stderr
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# Register and macro clock pins over the aim at SS, by driver
proc slow_clock_drivers {aim} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} { continue }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $aim} { continue }
    set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $slew} {
      dict set drivers $name [list $inst $slew [get_full_name $pin]]
    }
  }
  return $drivers
}

proc pass_figures {pass aim} {
  set figures [dict create]
  foreach corner {slow fast} {
    foreach {kind flag} {setup -max hold -min} {
      dict set figures ${kind}_$corner [format %.2f [sta::worst_slack $flag -corner $corner]]
    }
  }
  dict set figures slow_clock_drivers [dict size [slow_clock_drivers $aim]]
  puts "eco third round: pass $pass figures $figures"
  return $figures
}

proc needs_pass {figures} {
  foreach corner {slow fast} {
    if {[dict get $figures setup_$corner] < 0 || [dict get $figures hold_$corner] < 0} { return 1 }
  }
  return [expr {[dict get $figures slow_clock_drivers] > 0}]
}

# Reroute every net of a changed cell; a pin that loses its access point beside a new
# cell gets its net rerouted too (DRT-1231), as in the earlier rounds.
proc reroute {changed pass} {
  global block build_dir
  set reroute [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco third round: pass $pass, [llength $changed] cells changed, [dict size $reroute] nets to reroute"
  global_route -end_incremental -congestion_report_file $build_dir/5_eco3_congestion.rpt
  if {[dict size $reroute] == 0} { return }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/5_eco3_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} { break }
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
      error "eco third round: detailed route failed: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco third round: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco third round: $pin has no access point, rerouting [$net getName] as well"
  }
  if {![design_is_routed]} {
    error "eco third round: nets are left unrouted"
  }
}

extract_pass $build_dir/5_eco2.odb 5_eco3_pass0
set figures [pass_figures 0 $clock_slew_aim]

for {set pass 1} {$pass <= $max_passes && [needs_pass $figures]} {incr pass} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Clock gates and buffers over the slew aim are sized up once, in their own
  # threshold voltage: a gate clone to ICGx5 (the largest single-height gate), a buffer
  # of x4 or less to x8 and a larger one to x24.
  dict for {name entry} [slow_clock_drivers $clock_slew_aim] {
    lassign $entry inst slew pin
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx(\d+)_ASAP7_75t_(\w+)$} $master -> size flavour] && $size < 5} {
      set target ICGx5_ASAP7_75t_$flavour
    } elseif {[regexp {^BUFx(\d+)\w*_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      set target [expr {$size <= 4 ? "BUFx8" : "BUFx24"}]_ASAP7_75t_$flavour
    } else {
      set target $master
    }
    if {$target eq $master} {
      puts "eco third round: clock driver $name ($master, [format %.1f $slew] ps at $pin) left as it is"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    puts "eco third round: clock driver $name from $master to $target ([format %.1f $slew] ps at $pin)"
  }
  # The resized cells' nets keep their wires until the reroute: read their extracted
  # parasitics back, so that the hold repair times them as extracted.
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_eco3_pass[expr {$pass - 1}].spef
  }

  repair_timing -hold -hold_margin $hold_margin -verbose

  # Legalize the new and resized cells with every other cell locked
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  reroute $changed $pass
  write_db $build_dir/5_eco3_pass$pass.odb
  extract_pass $build_dir/5_eco3_pass$pass.odb 5_eco3_pass$pass
  set figures [pass_figures $pass $clock_slew_aim]
}
if {[needs_pass $figures]} {
  puts "eco third round: misses remain after $max_passes passes: $figures"
}

write_db $build_dir/5_eco3.odb
