# Cell mix, clock gating, slice sites and utilization of the routed database
set repo [file dirname [file dirname [file normalize [info script]]]]
set defaults [list FLOW_HOME /opt/orfs/flow FLOW_DIR $repo/flow BUILD_DIR $repo/build/raycaster NUM_THREADS 4]
foreach {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $::env(FLOW_DIR)/common.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set check_odb [setting CHECK_ODB $build_dir/6_final.odb]
set start_odb [setting START_ODB $build_dir/2_scan.odb]
set slice_file [setting SLICE_REPORT $build_dir/3_slices.rpt]
set report_file [setting CHECK_REPORT $build_dir/checks/targets.rpt]
file mkdir [file dirname $report_file]
file delete $report_file

set lines [list "# Physical targets of raycaster, written by check/targets.tcl" "database $check_odb"]
set misses 0

proc figure {text} {
  lappend ::lines $text
}

proc miss {text} {
  lappend ::lines "miss $text"
  incr ::misses
}

# A part that stops on an error is reported as a miss, and the other parts still run.
proc measure {part body} {
  if {[catch {uplevel 1 $body} message]} {
    miss "$part could not be measured: $message"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Taps, fill and decap are left out of every cell count and area.
proc counted {master} {
  return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER}
    && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

if {![file isfile $check_odb]} {
  miss "missing database $check_odb"
} else {
  read_db $check_odb
}
set block [ord::get_db_block]

# SLVT share
measure "SLVT share" {
  set cells 0
  set slvt 0
  set cell_area 0.0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![counted $master]} { continue }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
  if {$cells == 0} {
    error "no standard cell"
  }
  set limit [setting SLVT_LIMIT 25]
  set share [expr {100.0 * $slvt / $cells}]
  figure [format "SLVT cells %d of %d standard cells, taps, fill and decap excluded" $slvt $cells]
  figure [format "SLVT share %.2f%% of cells, limit %s%%" $share $limit]
  figure [format "SLVT share %.2f%% of cell area (information)" [expr {100.0 * $slvt_area / $cell_area}]]
  if {$share > $limit} {
    miss [format "SLVT share %.2f%% over %s%%" $share $limit]
  }
}

# Clock gating
# Buffers and inverters pass a clock on unchanged and each ICG adds one level of gating.
# A flop counts as gated when at least one ICG stands between its clock pin and the port.
measure "clock gating" {
  set depth_of [dict create]
  set gates_at_root 0
  set other_loads {}
  foreach port {clk_core clk_fabric} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "no net on $port"
    }
    set front [list [$term getNet] 0]
    while {[llength $front] > 0} {
      set depth [lindex $front end]
      set net [lindex $front end-1]
      set front [lrange $front 0 end-2]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend front [$output getNet] $depth
            }
          }
        } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
          if {$port eq "clk_core" && $depth == 0} { incr gates_at_root }
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} {
            lappend front $output [expr {$depth + 1}]
          }
        } elseif {[$master isSequential] && ![$master isBlock] && $pin eq "CLK"} {
          dict set depth_of [$inst getName] [list $port $depth]
        } elseif {![$master isBlock]} {
          lappend other_loads "[$inst getName]/$pin"
        }
      }
    }
  }

  set counts [dict create]
  set flops 0
  set unreached {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { continue }
    incr flops
    if {![dict exists $depth_of [$inst getName]]} {
      lappend unreached [$inst getName]
      continue
    }
    lassign [dict get $depth_of [$inst getName]] port depth
    dict incr counts "$port [expr {min($depth, 2)}]"
    dict incr counts "all [expr {min($depth, 2)}]"
  }
  if {$flops == 0} {
    error "no flop"
  }
  foreach group {clk_core clk_fabric all} {
    foreach depth {0 1 2} {
      if {![dict exists $counts "$group $depth"]} { dict set counts "$group $depth" 0 }
    }
    set levels [expr {$group eq "clk_core" ? {the root gate only} : {one gate}}]
    figure [format "gating %s flops: %d behind %s, %d behind a second-level gate, %d ungated" $group \
      [dict get $counts "$group 1"] $levels [dict get $counts "$group 2"] [dict get $counts "$group 0"]]
  }
  figure "gating clk_core gates fed directly from the port: $gates_at_root"
  set gated [expr {[dict get $counts "all 1"] + [dict get $counts "all 2"]}]
  set limit [setting GATED_LIMIT 90]
  set share [expr {100.0 * $gated / $flops}]
  figure [format "gating %d of %d flops behind clock gates, %.2f%%, limit at least %s%%" \
    $gated $flops $share $limit]
  if {[llength $unreached] > 0} {
    miss "[llength $unreached] flops not reached from a clock port, e.g. [lindex $unreached 0]"
  }
  if {[llength $other_loads] > 0} {
    miss "[llength $other_loads] clock loads that are neither flop, gate, buffer nor macro,\
      e.g. [lindex $other_loads 0]"
  }
  if {$share < $limit} {
    miss [format "gated share %.2f%% under %s%%" $share $limit]
  }
}

# Slice registers
# The slice report names instances as the database stores them, with escaped brackets.
# Other spellings are tried so that a name written without the escapes is still found.
measure "slice sites" {
  if {![file isfile $slice_file]} {
    error "missing slice report $slice_file"
  }
  set limit [setting SLICE_LIMIT 2.0]
  set channel [open $slice_file]
  set text [read $channel]
  close $channel
  set registers 0
  set largest -1.0
  set largest_name ""
  set line_number 0
  foreach line [split $text \n] {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [lindex $fields 0] eq "register"} { continue }
    lassign $fields name x y
    if {[llength $fields] != 3 || ![string is double -strict $x] || ![string is double -strict $y]} {
      miss "slice report line $line_number not understood: $line"
      continue
    }
    set inst NULL
    foreach spelling [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
      if {$inst eq "NULL"} { set inst [$block findInst $spelling] }
    }
    if {$inst eq "NULL"} {
      miss "slice register $name is not in the database"
      continue
    }
    if {![$inst isPlaced]} {
      miss "slice register $name is not placed"
      continue
    }
    incr registers
    set box [$inst getBBox]
    set distance [expr {hypot([um [$box xMin]] - $x, [um [$box yMin]] - $y)}]
    if {$distance > $largest} {
      set largest $distance
      set largest_name $name
    }
    if {$distance > $limit} {
      miss [format "slice register %s at (%.3f, %.3f), %.3f um from its site (%.3f, %.3f)" $name \
        [um [$box xMin]] [um [$box yMin]] $distance $x $y]
    }
  }
  if {$registers == 0} {
    error "no register in $slice_file"
  }
  figure "slices $registers registers from $slice_file"
  figure [format "slices largest distance %.3f um (%s), limit %s um" $largest $largest_name $limit]
}

# Utilization and outline
# Utilization is (standard cells + macros) / core area, with taps, fill and decap left out.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [counted $master]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  return [list $area [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]]
}

measure "starting utilization" {
  if {![file isfile $start_odb]} {
    error "missing floorplan database $start_odb"
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_odb
  lassign [utilization [[$start_db getChip] getBlock]] area start_utilization
  set target [setting START_UTILIZATION 54]
  set tolerance [setting START_TOLERANCE 0.5]
  figure [format "utilization at start %.2f%% (%.0f um2 in %s), target %s%% within %s points" \
    $start_utilization $area [file tail $start_odb] $target $tolerance]
  if {abs($start_utilization - $target) > $tolerance} {
    miss [format "starting utilization %.2f%% is not %s%% within %s points" \
      $start_utilization $target $tolerance]
  }
  odb::dbDatabase_destroy $start_db
}

measure "outline" {
  lassign [utilization $block] area final_utilization
  figure [format "utilization final %.2f%% (%.0f um2, information)" $final_utilization $area]
  set limit [setting ASPECT_LIMIT 1.5]
  foreach {outline box} [list core [$block getCoreArea] die [$block getDieArea]] {
    set width [um [$box dx]]
    set height [um [$box dy]]
    set aspect [expr {max($width, $height) / min($width, $height)}]
    figure [format "outline %s %.3f x %.3f um, aspect %.3f, limit %s" $outline $width $height $aspect $limit]
    if {$aspect > $limit} {
      miss [format "%s aspect %.3f over %s" $outline $aspect $limit]
    }
  }
}

set verdict [expr {$misses > 0 ? "FAIL" : "PASS"}]
lappend lines $verdict
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
set first [lsearch -inline -glob $lines "miss *"]
set summary [expr {$first ne "" ? ", [string range $first 5 end]" : ""}]
puts "targets: $verdict$summary ($misses misses, report $report_file)"
if {$misses > 0} {
  exit 1
}
