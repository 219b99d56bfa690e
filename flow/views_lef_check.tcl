# Read-back of the LEF abstract: outline, pins, sides and obstructions

set views_dir $::env(BUILD_DIR)/views
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/raycaster.lef
set master [[ord::get_db] findMaster raycaster]
set width [$master getWidth]
set height [$master getHeight]
set failures {}

# Ports of the final database, from the model's port table
set file [open $views_dir/check/ports_flat_func_ss.txt]
set ports {}
foreach line [split [string trim [read $file]] "\n"] {
  dict set ports [lindex $line 0] [string toupper [lindex $line 1]]
}
close $file
foreach clock {clk_core clk_fabric} {
  dict set ports $clock INPUT
}

# Pins
set sides {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr supplies "$name [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  if {![dict exists $ports $name]} {
    lappend failures "$name: pin of no port"
    continue
  }
  if {[$mterm getIoType] ne [dict get $ports $name]} {
    lappend failures "$name: direction [$mterm getIoType], port [dict get $ports $name]"
  }
  dict unset ports $name
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    lappend failures "$name: [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $width} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box yMax] == $height} {
    set side north
  } else {
    lappend failures "$name: not on the outline"
    continue
  }
  regsub {\[\d+\]$} $name {} group
  dict incr sides "$group $side [[$box getTechLayer] getName]"
}
dict for {name direction} $ports {
  lappend failures "$name: port without a pin"
}
foreach supply {VDD VSS} {
  if {![dict exists $supplies "$supply M9"]} {
    lappend failures "$supply: no M9 pin"
  }
}

# Obstructions
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructed $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructed $layer] || [list 0 0 $width $height] ni [dict get $obstructed $layer]} {
    lappend failures "$layer: not obstructed over the outline"
  }
}
foreach layer {M8 M9} {
  if {![dict exists $obstructed $layer]} {
    lappend failures "$layer: no mesh obstruction"
  }
}

set report [open $views_dir/check/lef.rpt w]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts $report [format "raycaster.lef: outline %.3f x %.3f um, class %s" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [$master getType]]
puts $report "signal pins by group, side and layer"
foreach key [lsort -dictionary [dict keys $sides]] {
  puts $report [format "  %-14s %-6s %-3s %d" {*}$key [dict get $sides $key]]
}
puts $report "supply shapes by net and layer"
dict for {key count} $supplies {
  puts $report "  $key $count"
}
puts $report "obstructions by layer"
dict for {layer boxes} $obstructed {
  puts $report "  $layer [llength $boxes]"
}
puts $report "failures: [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report
if {[llength $failures]} {
  error "views_lef_check: [lindex $failures 0]"
}
puts "views_lef_check: wrote $views_dir/check/lef.rpt"
