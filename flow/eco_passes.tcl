# Procedures of an ECO pass on the routed database: extraction in a child session,
# figures, legalization of the changed cells and reroute of the changed nets

# A detailed route after extract_parasitics in the same session started from about
# 900,000 markers on M3, so each database is extracted by a child session
# (flow/eco_extract.tcl) and its SPEF read here.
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

proc pass_figures {label aim} {
  set figures [dict create]
  foreach corner {slow fast} {
    foreach {kind flag} {setup -max hold -min} {
      dict set figures ${kind}_$corner [format %.2f [sta::worst_slack $flag -corner $corner]]
    }
  }
  dict set figures slow_clock_drivers [dict size [slow_clock_drivers $aim]]
  puts "$label figures $figures"
  return $figures
}

proc needs_pass {figures} {
  foreach corner {slow fast} {
    if {[dict get $figures setup_$corner] < 0 || [dict get $figures hold_$corner] < 0} { return 1 }
  }
  return [expr {[dict get $figures slow_clock_drivers] > 0}]
}

# What each net connects, and where: a net whose signature changes is rerouted. With
# layout set, a cell's master counts only by its layout, so that a swap to another
# threshold voltage (the same cell but for its implant) leaves its nets' wires in place.
proc net_signatures {block {layout 0}} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$layout} {
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} master
      }
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $master\
        [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port [$bterm getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc instance_masters {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

# New and resized cells are legalized with every other cell locked.
# With layout set, a cell swapped to another threshold voltage stays locked in place.
proc legalize_changed {block masters_before {layout 0}} {
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set before [expr {[dict exists $masters_before $name] ? [dict get $masters_before $name] : ""}]
    set now [[$inst getMaster] getName]
    if {$layout} {
      regsub {_ASAP7_75t_(L|R|SL)$} $before {} before
      regsub {_ASAP7_75t_(L|R|SL)$} $now {} now
    }
    if {$before ne $now} {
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
  return [llength $changed]
}

# Every net whose connections or pin positions changed loses its wires and is routed
# again. A pin that loses its access point beside a new cell gets its net rerouted too
# (DRT-1231).
proc reroute_changed {block signatures_before label drc_report congestion_report {layout 0}} {
  set reroute 0
  dict for {name signature} [net_signatures $block $layout] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $signature} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr reroute
  }
  puts "$label: $reroute nets to reroute"
  global_route -end_incremental -congestion_report_file $congestion_report
  if {$reroute == 0} { return }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} { break }
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
      error "$label: detailed route failed: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "$label: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$label: $pin has no access point, rerouting [$net getName] as well"
  }
  if {![design_is_routed]} {
    error "$label: nets are left unrouted"
  }
}

# Late and early arrival at SS of the core clock's registers and macros, by leaf driver.
# Read it from a session with one corner loaded.
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} { continue }
    if {[get_full_name [get_property $pin clocks]] ne "clk_core"} { continue }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { continue }
    set driver [[[[sta::sta_to_db_inst $cell] findITerm CLK] getNet] getFirstOutput]
    set name [[$driver getInst] getName]
    if {![dict exists $groups $name]} {
      dict set groups $name [list 0.0 1e9 0]
    }
    lassign [dict get $groups $name] group_late group_early sinks
    dict set groups $name [list [expr {max($group_late, $late)}] [expr {min($group_early, $early)}] \
      [incr sinks]]
  }
  return $groups
}

# Latest and earliest arrival over every group
proc skew_figures {groups} {
  set late 0.0
  set early 1e9
  dict for {name group} $groups {
    set late [expr {max($late, [lindex $group 0])}]
    set early [expr {min($early, [lindex $group 1])}]
  }
  return [list $late $early]
}

proc skew_line {groups} {
  lassign [skew_figures $groups] late early
  return [format "latest %.1f ps, earliest %.1f ps, skew %.1f ps" $late $early [expr {$late - $early}]]
}

# Clock balance edits
# A changed leaf net has no extracted wires until it is routed, so it gets a wire load
# from its half perimeter (about 0.3 fF/um on the clock layers).
proc estimate_load {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set_load [expr {0.3 * $length}] [get_nets [$net getName]]
}

# A second gate clone, on the same clock, enable and test enable, takes the named
# registers and stands at their centroid.
proc balance_clone {block inst registers index} {
  set net [[$inst findITerm GCLK] getNet]
  set clone_net [odb::dbNet_create $block balance_clone_net_$index]
  $clone_net setSigType CLOCK
  set clone [odb::dbInst_create $block [$inst getMaster] balance_clone_$index]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $clone_net
  set x 0
  set y 0
  foreach register $registers {
    set iterm [[$block findInst $register] findITerm CLK]
    if {[$iterm getNet] ne $net} { error "balance_clone: $register is not on [$inst getName]" }
    $iterm disconnect
    $iterm connect $clone_net
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $clone setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $clone setPlacementStatus PLACED
  estimate_load $clone_net
  estimate_load $net
}

# A buffer behind a leaf driver, in the driver's threshold voltage, delays its registers.
proc balance_delay {block inst index} {
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  set net [$output getNet]
  set delay_net [odb::dbNet_create $block balance_delay_net_$index]
  $delay_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] \
    balance_delay_$index]
  $output disconnect
  $output connect $delay_net
  [$buffer findITerm A] connect $delay_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set_load 0.5 [get_nets balance_delay_net_$index]
}

# A balance buffer is taken out again: its driver drives the registers once more.
proc remove_delay {block inst} {
  set input_net [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set driver [$input_net getFirstOutput]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  $driver disconnect
  $driver connect $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input_net
  estimate_load $net
}
