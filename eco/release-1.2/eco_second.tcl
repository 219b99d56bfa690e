# Second ECO round: slew and hold repair from the first round's extracted parasitics
# The first round repairs against the global route's estimates, which can pass a slew
# or a hold endpoint that extraction fails. This round reads the SPEF that the first
# round's report wrote, so it sees those pins as sign-off does.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_eco.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# New buffers get estimated wires until they are routed, which is close enough for a
# few short nets beside their endpoints.
report_worst_slack -min
report_check_types -max_slew -violators
global_route -start_incremental

# Clock pin slew
# The specification allows 60 ps at TT on a clock pin, about 80 ps at SS, which the
# repair below does not see on clock nets. A buffer that drives a clock pin over that
# is sized up (x2 or x4 to x8, larger ones to x24) in its own threshold voltage.
set clock_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 80} { continue }
  set driver [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
  set driver [$driver getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set inst [$driver getInst]
  dict set clock_drivers [$inst getName] $inst
}
dict for {name inst} $clock_drivers {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(\d+)\w*_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    puts "eco second round: clock driver $name ($master) is not a buffer, left as it is"
    continue
  }
  set target [expr {$size <= 4 ? "BUFx8" : "BUFx24"}]
  if {"${target}_ASAP7_75t_$flavour" ne $master} {
    $inst swapMaster [[ord::get_db] findMaster ${target}_ASAP7_75t_$flavour]
    puts "eco second round: clock driver $name from $master to ${target}_ASAP7_75t_$flavour"
  }
}

repair_design -verbose
repair_timing -hold -hold_margin 3 -verbose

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

# Reroute every net of a changed cell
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
puts "eco second round: [llength $changed] cells changed, [dict size $reroute] nets to reroute"

global_route -end_incremental -congestion_report_file $build_dir/5_eco2_congestion.rpt
if {[dict size $reroute] > 0} {
  # A pin that lost its access point beside a new cell has its net rerouted too
  # (DRT-1231), as in the first round.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/5_eco2_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} { break }
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
      error "eco second round: detailed route failed: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco second round: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco second round: $pin has no access point, rerouting [$net getName] as well"
  }
}
if {![design_is_routed]} {
  error "eco second round: nets are left unrouted"
}

write_db $build_dir/5_eco2.odb
