# ECO on the routed database: timing repair against the global route's estimates, and
# reroute of every net that the repair touched or that the router left with a violation.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# What each net connects, and where: a net whose signature changes is rerouted.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}
proc signatures {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set result [$net getName] [net_signature $net]
  }
  return $result
}
proc masters {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}
set before_nets [signatures $block]
set before_masters [masters $block]

# Repair
# The repair reads the global route's estimates, as in the global-route stage: the
# resizer has no estimate for an edited net from extracted wires. Those estimates read
# setup worse than extraction, so the margins add no more. Slew and capacitance, then
# setup, then hold at the fast corner, without giving up setup.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move: every other cell is locked while they are legalized.
# They keep a site from their neighbours, as in every earlier legalization, since a new
# cell that abuts a pin can take its only access point (DRT-1231 in the first ECO try).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name]
      && [dict get $before_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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

# Nets to reroute: those whose pins changed or moved, and those under the router's
# violation markers.
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    dict set reroute $name repair
  }
}
set repaired [dict size $reroute]
set drc_nets 0
if {[file exists $build_dir/5_route_drc.rpt]} {
  set handle [open $build_dir/5_route_drc.rpt]
  foreach line [split [read $handle] \n] {
    # Marker sources: "  srcs: net:NAME net:NAME inst:NAME ..."
    # The database keeps the escapes in a name, as the router writes it.
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[$block findNet $name] eq "NULL"} {
        error "eco: violation marker names net '$name', which the database does not hold"
      }
      if {![dict exists $reroute $name]} {
        dict set reroute $name drc
        incr drc_nets
      }
    }
  }
  close $handle
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A net whose stored wire was reordered by an extraction is rerouted whole by the
# router, so none may be left.
foreach net [$block getNets] {
  if {[$net isWireOrdered]} {
    error "eco: the wire of [$net getName] was reordered by an extraction"
  }
}
puts "eco: [dict size $reroute] nets to reroute ($repaired changed by the repair, $drc_nets under violation markers)"

global_route -end_incremental -congestion_report_file $build_dir/5_eco_congestion.rpt
# The router can stop on a pin of an untouched cell that lost its access point beside
# a new cell (DRT-1231). That pin's net loses its wire too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/5_eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} { break }
  if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error "eco: detailed route failed: $message"
  }
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $pin has no access point, rerouting [$net getName] as well"
}
check_antennas -report_file $build_dir/5_eco_antenna.rpt
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

write_db $build_dir/5_eco.odb

# Timing after the reroute, from a fresh session: the estimates above must not mix
# with the extracted parasitics.
