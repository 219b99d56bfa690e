# Standard-cell power of the busy and idle windows at the typical and slow corners

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set work_dir $::env(IDLE_POWER_WORK)
set limit_pct $::env(IDLE_POWER_LIMIT)
set min_annotated_pct $::env(IDLE_POWER_MIN_ANNOTATED)

set_thread_count 4

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Timing views
# All three Vt families at each corner. The SRAM macros have one view, which serves both.
source $platform/liberty_suppressions.tcl
define_corners typical slow
foreach {corner suffix} {typical TT slow SS} {
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                   OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                   SEQ_${vt}_${suffix}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}

# Design and constraints
read_db $::env(IDLE_POWER_ODB)
set ::SIGNOFF_MODE func
if {$::env(IDLE_POWER_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# Parasitics
if {$::env(IDLE_POWER_SPEF) ne ""} {
  read_spef $::env(IDLE_POWER_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Pins with activity from the activity file, and all pins counted by the tool
proc annotation_counts {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins 0
  set annotated 0
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
      error "unparsed line '$line' in $file"
    }
    incr pins $count
    if {$source eq "saif"} {
      incr annotated $count
    }
  }
  return [list $pins $annotated]
}

# Groups of one power report, in watts
proc power_groups {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set pattern "\"$group\": \\{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),\\s*\"total\": (\\S+)\\s*\\}"
    if {![regexp $pattern $text -> internal switching leakage total]} {
      error "no $group group in $file"
    }
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        error "unreadable $group power '$value' in $file"
      }
    }
    dict set groups $group [list $internal $switching $leakage $total]
  }
  return $groups
}

# Activity and power of each window
set scope $::env(IDLE_POWER_SCOPE)
foreach window {busy idle} {
  read_saif -scope $scope $work_dir/$window.saif
  report_activity_annotation > $work_dir/$window.annotation
  set annotation($window) [annotation_counts $work_dir/$window.annotation]
  foreach corner {typical slow} {
    report_power -corner $corner -format json -digits 6 > $work_dir/${window}_$corner.json
    report_power -corner $corner -digits 4 > $work_dir/${window}_$corner.power
    set power($window,$corner) [power_groups $work_dir/${window}_$corner.json]
  }
}

# Standard cells by kind, in mW
proc split_mw {groups} {
  set dynamic {}
  set leakage 0.0
  foreach group {Clock Sequential Combinational Pad} {
    lassign [dict get $groups $group] internal switching leak
    lappend dynamic [expr {1e3 * ($internal + $switching)}]
    set leakage [expr {$leakage + 1e3 * $leak}]
  }
  lassign $dynamic clock registers combinational pads
  set cells [expr {$clock + $registers + $combinational + $pads + $leakage}]
  set macros [expr {1e3 * [lindex [dict get $groups Macro] 3]}]
  return [list $clock $registers $combinational $leakage $cells $macros]
}

# Verdict
set failures {}
foreach window {busy idle} {
  lassign $annotation($window) pins annotated
  set annotated_pct($window) [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
  if {$annotated_pct($window) < $min_annotated_pct} {
    lappend failures [format "%s activity on %d of %d pins (%.1f%%, at least %s%% needed)" \
                        $window $annotated $pins $annotated_pct($window) $min_annotated_pct]
  }
}
foreach corner {typical slow} {
  foreach window {busy idle} {
    set split($window,$corner) [split_mw $power($window,$corner)]
  }
  set busy_cells [lindex $split(busy,$corner) 4]
  set idle_cells [lindex $split(idle,$corner) 4]
  if {$busy_cells <= 0.0} {
    lappend failures "$corner busy standard-cell power is $busy_cells mW"
    set ratio($corner) 0.0
  } else {
    set ratio($corner) [expr {100.0 * $idle_cells / $busy_cells}]
  }
}
if {[llength $failures] == 0 && $ratio(typical) > $limit_pct} {
  lappend failures [format "typical idle/busy %.2f%% is over %s%%" $ratio(typical) $limit_pct]
}

# Report
set report [open $::env(IDLE_POWER_REPORT) w]
puts $report "Idle standard-cell power against full load"
puts $report ""
puts $report "database   $::env(IDLE_POWER_ODB)"
puts $report "netlist    $::env(IDLE_POWER_NETLIST)"
puts $report "parasitics [expr {$::env(IDLE_POWER_SPEF) ne {} ? $::env(IDLE_POWER_SPEF) : {estimated from placement}}]"
puts $report "windows    $::env(IDLE_POWER_WINDOWS)"
puts $report ""
puts $report [format "%-6s %10s %10s %8s" window pins annotated percent]
foreach window {busy idle} {
  lassign $annotation($window) pins annotated
  puts $report [format "%-6s %10d %10d %7.1f%%" $window $pins $annotated $annotated_pct($window)]
}
puts $report ""
puts $report "Standard cells in mW, SRAM macros for information"
puts $report [format "%-8s %-6s %8s %10s %14s %8s %10s %8s" \
                corner window clock registers combinational leakage "std cells" macros]
foreach corner {typical slow} {
  foreach window {busy idle} {
    puts $report [format "%-8s %-6s %8.3f %10.3f %14.3f %8.3f %10.3f %8.3f" $corner $window \
                    {*}$split($window,$corner)]
  }
}
puts $report ""
puts $report [format "idle/busy typical %.2f%% (limit %s%%), slow %.2f%%" $ratio(typical) $limit_pct \
                $ratio(slow)]
foreach failure $failures {
  puts $report "FAIL $failure"
}

if {[llength $failures] > 0} {
  set result "FAIL idle_power: [lindex $failures 0]"
} else {
  set result [format "PASS idle_power: idle/busy %.2f%% typical, %.2f%% slow, limit %s%%" \
                $ratio(typical) $ratio(slow) $limit_pct]
}
puts $report $result
close $report
puts $result
exit [expr {[llength $failures] > 0}]
