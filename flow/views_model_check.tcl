# Read-back of the late and early Liberty models with the LEF abstract, and their port
# timing at the top against the flat block under its own constraints

set views_dir $::env(BUILD_DIR)/views
set corner_name [dict get {slow ss fast ff} $::env(VIEWS_CORNER)]
source $::env(FLOW_DIR)/views_ports.tcl
set models [list $views_dir/raycaster_${corner_name}_max.lib $views_dir/raycaster_${corner_name}_min.lib]

# Bounds on the model's slack less the flat block's (ps)
set optimistic_limit 5.0
set pessimistic_limit 20.0

# Ports with no arc in the functional mode
# The unread inputs and the constant outputs are those of the sign-off configuration.
set untimed {
  ahb_haddr[0] ahb_haddr[1] ahb_htrans[0] axi_rlast axi_rresp[0]
  axi_araddr[0] axi_araddr[1] axi_araddr[2] axi_araddr[3] axi_araddr[4] axi_araddr[5]
  axi_araddr[6] axi_araddr[7] axi_araddr[8] axi_araddr[9] axi_arlen[0] axi_arlen[6] axi_arlen[7]
  scan_en scan_mode
}
# The reset pins have a bound and no hold check.
set reset_pins {rst_core_n rst_fabric_n}

# Ports allowed outside the bounds, as {port kind reason}
set exceptions {}

# Models as an integrator reads them
read_model_top $corner_name [list -max [lindex $models 0] -min [lindex $models 1]]
report_worst_slack -max
report_worst_slack -min
write_port_slacks $views_dir/check/ports_model_func_$corner_name.txt

# The shift constraints are read once over the functional ones, only to show that they
# name nothing but the block's ports and clocks.
read_top_sdc $corner_name shift

# Arcs of each model
set arcs {}
foreach model $models {
  set file [open $model]
  set pin ""
  set types {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set types $pin {}
    } elseif {[regexp {^\s*(bus|pg_pin)\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {timing_type : (\w+);} $line -> type]} {
      dict lappend types $pin $type
    }
  }
  close $file
  lappend arcs $types
}

# Structure
set failures {}
if {[lindex $arcs 0] ne [lindex $arcs 1]} {
  lappend failures "the late and early models differ in their pins or arcs"
}
set arcs [lindex $arcs 0]
foreach clock {clk_core clk_fabric} {
  set types [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
  if {"min_clock_tree_path" ni $types || "max_clock_tree_path" ni $types} {
    lappend failures "$clock: no insertion delay"
  }
}

# Port checks
set flat [read_port_table $views_dir/check/ports_block_func_$corner_name.txt]
set model [read_port_table $views_dir/check/ports_model_func_$corner_name.txt]
set rows {}
set excepted {}
set names [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $model]]]
foreach name $names {
  if {![dict exists $model $name] || ![dict exists $flat $name] || ![dict exists $arcs $name]} {
    lappend failures "$name: missing from the model or a port table"
    continue
  }
  set types [dict get $arcs $name]
  set direction [dict get [dict get $model $name] direction]
  if {$name in $untimed} {
    if {[llength $types]} {
      lappend failures "$name: arcs on a port that should have none"
    }
    continue
  }
  if {$direction eq "output"} {
    set group output
    set checks {setup hold}
    set wanted {rising_edge}
  } elseif {$name in $reset_pins} {
    set group reset
    set checks {setup}
    set wanted {setup_rising}
    if {"hold_rising" in $types} {
      lappend failures "$name: a hold arc on a reset pin"
    }
    foreach table [list $flat $model] {
      if {[finite [dict get [dict get $table $name] hold]]} {
        lappend failures "$name: a hold check on a reset pin"
      }
    }
  } else {
    set group input
    set checks {setup hold}
    set wanted {setup_rising hold_rising}
  }
  foreach type $wanted {
    if {$type ni $types} {
      lappend failures "$name: no $type arc"
    }
  }

  # Each edge of the port on its own
  # A port's worst slack alone would hide an optimistic edge behind the other one.
  foreach check $checks {
    set compared 0
    foreach edge {rise fall} {
      set flat_slack [dict get [dict get $flat $name] ${check}_$edge]
      set model_slack [dict get [dict get $model $name] ${check}_$edge]
      if {![finite $flat_slack] && ![finite $model_slack]} {
        continue
      }
      if {![finite $flat_slack] || ![finite $model_slack]} {
        lappend failures "$name: $check $edge not compared (flat $flat_slack, model $model_slack)"
        continue
      }
      incr compared
      set difference [expr {$model_slack - $flat_slack}]
      lappend rows [list "$group $check" $name $edge $flat_slack $model_slack $difference]
      if {$difference > $optimistic_limit || $difference < -$pessimistic_limit} {
        set exception [lsearch -exact -inline -index 0 [lsearch -exact -all -inline -index 1 $exceptions "$group $check"] $name]
        if {$exception eq ""} {
          lappend failures [format "%s: %s %s %s %.2f ps outside the bounds (flat %.2f, model %.2f)" \
            $name $group $check $edge $difference $flat_slack $model_slack]
        } else {
          lappend excepted [format "%s %s %s %s %.2f ps: %s" $name $group $check $edge $difference [lindex $exception 2]]
        }
      }
    }
    if {!$compared} {
      lappend failures "$name: $check not compared at either edge"
    }
  }
}

# Report
set report [open $views_dir/check/liberty_$corner_name.rpt w]
puts $report "Liberty models raycaster_${corner_name}_max.lib (read_liberty -max) and raycaster_${corner_name}_min.lib (-min)
under raycaster_func_$corner_name.sdc against the flat block under its own constraints, both derated.
difference = model slack - flat slack (ps) at each port and edge, positive where the model is optimistic.
Bounds: optimistic by at most $optimistic_limit ps, pessimistic by at most $pessimistic_limit ps.\n"
puts $report [format "%-13s %5s  %-32s  %s" kind ports "most optimistic" "most pessimistic"]
foreach kind {"input setup" "input hold" "output setup" "output hold" "reset setup"} {
  set kind_rows [lsort -real -index 5 [lsearch -exact -all -inline -index 0 $rows $kind]]
  set port_count [llength [lsort -unique [lmap row $kind_rows {lindex $row 1}]]]
  if {![llength $kind_rows]} {
    puts $report [format "%-13s %5d" $kind 0]
    continue
  }
  lassign [lindex $kind_rows end] -> high_name high_edge -> -> high
  lassign [lindex $kind_rows 0] -> low_name low_edge -> -> low
  puts $report [format "%-13s %5d  %8.2f %-23s  %8.2f %s" $kind $port_count \
    $high "$high_name $high_edge" $low "$low_name $low_edge"]
}
puts $report [format "%-13s %5d  no hold check in either" "reset hold" [llength $reset_pins]]
puts $report [format "%-13s %5d  no arc in the model, unread or constant in this mode" untimed [llength $untimed]]
puts $report "\nexceptions: [llength $excepted]"
foreach line $excepted {
  puts $report "  $line"
}
puts $report "failures: [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report

set file [open $views_dir/check/liberty_${corner_name}_ports.txt w]
puts $file "kind port edge flat model difference (ps)"
foreach row [lsort -index 1 -dictionary $rows] {
  puts $file [format "%s %s %s %.2f %.2f %.2f" {*}$row]
}
close $file

if {[llength $failures]} {
  error "views_model_check: [llength $failures] failures, first: [lindex $failures 0]"
}
puts "views_model_check: wrote $views_dir/check/liberty_$corner_name.rpt"
