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
  read_constraints
}

# Register and macro clock pins over the aim at SS, by driver
proc slow_clock_drivers {aim} {
  set drivers [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} { continue }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $aim} { continue }
    set net [[[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]] getNet]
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

# Pins over their slew limit, as OpenSTA reports them
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]
        && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Nets under the detailed router's violation markers. The database keeps the escapes in a
# name, as the router writes it.
proc marker_nets {block report} {
  set names {}
  if {![file exists $report]} { return $names }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[$block findNet $name] eq "NULL"} {
        error "eco: violation marker names net '$name', which the database does not hold"
      }
      if {$name ni $names} { lappend names $name }
    }
  }
  close $handle
  return $names
}

proc pass_figures {label aim} {
  global flow_corners
  set figures [dict create]
  foreach corner $flow_corners {
    foreach {kind flag} {setup -max hold -min} {
      dict set figures ${kind}_$corner [format %.2f [sta::worst_slack $flag -corner $corner]]
    }
  }
  dict set figures slow_clock_drivers [dict size [slow_clock_drivers $aim]]
  dict set figures slew_pins [llength [slew_violators]]
  puts "$label figures $figures"
  return $figures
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
proc reroute_changed {block signatures_before label drc_report congestion_report {layout 0} {extra {}}} {
  set reroute 0
  dict for {name signature} [net_signatures $block $layout] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $signature
        && $name ni $extra} {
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

# Threshold voltage recovery
# An RVT flop spends about 7% less internal energy on its clock pin than an LVT one, and
# an LVT gate about 15% less than an SLVT one. A flop moves to RVT when every path into
# and out of it has flop_margin ps of setup slack at every corner, and an SLVT cell to
# LVT when its paths have logic_margin ps. The slacks are read once, before any swap, so
# paths with several swaps can lose more. A swap keeps the cell's layout and wires, so
# it needs no reroute. Done at the tree stage, where the setup repair that followed it
# moved cells around the tree, it raised the skew at SS from 75.2 to 80.6 ps (run r27).
proc recover_threshold {flop_margin logic_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFHQN)x[0-9]+_ASAP7_75t_L$} $master]} {
      set margin $flop_margin
      set target [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
    } elseif {[regexp {_ASAP7_75t_SL$} $master] && ![regexp {^(ICG|TAP|FILL|DECAP)} $master]} {
      set margin $logic_margin
      set target [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    } else {
      continue
    }
    if {[$db findMaster $target] eq "NULL"} { continue }
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} { continue }
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    if {$worst >= $margin && $worst < 1e9} {
      lappend swaps $inst $target
    }
  }
  set flops 0
  foreach {inst target} $swaps {
    $inst swapMaster [$db findMaster $target]
    if {[string match *_R $target]} { incr flops }
  }
  puts "threshold: [expr {[llength $swaps] / 2}] cells swapped, $flops flops to RVT"
  return [expr {[llength $swaps] / 2}]
}

# Clock pass: a clone whose registers no gate size holds to the slew limit is split in
# two across the longer side of its registers' box. The copy takes the same clock,
# enable and test enable nets and size, and as many lift buffers of its own as the clone
# has, so that each lift keeps driving one pin. Returns the copy. It uses the tree's
# procedures of flow/clock_build.tcl.
proc split_clone {gate} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] < 2} { return "" }
  lassign [halves [pin_items $loads]] first second
  set index 0
  while {[$block findInst "[$gate getName]_split$index"] ne "NULL"} { incr index }
  set name "[$gate getName]_split$index"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  set clock_net [[$gate findITerm CLK] getNet]
  if {[lift_count $gate] > 0} {
    set clock_net [[[lindex [dict get $::gate_lifts $gate] 0] findITerm A] getNet]
  }
  [$copy findITerm CLK] connect $clock_net
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [clock_net "${name}_gclk"]
  [$copy findITerm GCLK] connect $net
  foreach item $second {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  place_at $gate $first
  place_at $copy $second
  for {set lift 0} {$lift < [lift_count $gate]} {incr lift} {
    add_lift $copy
  }
  foreach touched [list $output $net $clock_net] {
    est::estimate_parasitic_net [get_nets [$touched getName]]
  }
  foreach pin {ENA SE} {
    est::estimate_parasitic_net [get_nets [[[$gate findITerm $pin] getNet] getName]]
  }
  return $copy
}

