# Scan flop swap on the floorplan database

source [file dirname [info script]]/common.tcl

set input_odb $::env(INPUT_ODB)
set output_odb $::env(OUTPUT_ODB)
set report [file rootname $output_odb].rpt
if {[info exists ::env(SCAN_REPORT)] && $::env(SCAN_REPORT) ne ""} { set report $::env(SCAN_REPORT) }

read_db $input_odb
set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  error "port scan_en is missing or unconnected"
}
set scan_en_net [$scan_en getNet]

# Reset synchronizer flops
# The two asynchronous flops of each reset synchronizer have no scan twin, and the two
# retiming flops behind them stay plain too. They are found by following each
# asynchronous flop's output through inverters and buffers, two flops deep.
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFF* $master]} {
        lappend found $inst
      } elseif {[regexp {^(INV|BUF)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

set synchronizer {}
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
  set stage [list $inst]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach flop $stage {
      set output [[$flop findITerm QN] getNet]
      if {$output eq "NULL"} continue
      foreach behind [flops_behind $output] {
        if {[string match DFFHQN* [[$behind getMaster] getName]]} { lappend next $behind }
      }
    }
    set stage $next
    foreach flop $stage { dict set synchronizer [$flop getName] 1 }
  }
}

# Swap
# SE goes to scan_en, and SI loops back from the flop's own QN until the chains are stitched
# after placement. SDFH has the same QN polarity as DFFHQN.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[dict exists $synchronizer $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no SDFHx${drive}_ASAP7_75t_$vt for $name" }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} { [$flop findITerm $pin] connect [dict get $nets $pin] }
  }
  [$flop findITerm SE] connect $scan_en_net
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Checks
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name] && ![dict exists $synchronizer [$inst getName]]} {
    lappend plain [$inst getName]
  }
  if {[string match DFFHQx* $master_name] || [string match DFFL* $master_name]} {
    lappend plain [$inst getName]
  }
  if {[string match SDFH* $master_name]} { incr scan }
}
if {[llength $plain]} { error "[llength $plain] flops have no scan twin, first [lindex $plain 0]" }
if {$swapped == 0} { error "no flop was swapped" }
set asynchronous 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} { incr asynchronous }
}
if {$kept != $asynchronous} {
  error "$kept retiming flops kept behind $asynchronous asynchronous flops, expected as many"
}

global_connect
write_db $output_odb

set handle [open $report w]
puts $handle "Scan swap of [$block getName]"
puts $handle [format "%-34s %d" "flops swapped to SDFH" $swapped]
puts $handle [format "%-34s %d" "scan flops in the design" $scan]
puts $handle [format "%-34s %d" "reset synchronizer flops kept" $kept]
close $handle
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
