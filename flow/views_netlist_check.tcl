# Read-back of one hand-off netlist with the SPEF at one corner

set flow_corners [list $::env(VIEWS_CORNER)]
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_ports.tcl
set views_dir $build_dir/views
set corner_name [dict get {slow ss fast ff} $::env(VIEWS_CORNER)]
set netlist $::env(VIEWS_NETLIST)
set name [file rootname $netlist]

read_verilog $views_dir/$netlist
link_design raycaster
read_spef $views_dir/raycaster.spef
utl::teeStringBegin
read_sdc $views_dir/raycaster_func_$corner_name.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
  error "views_netlist_check: $message"
}
report_worst_slack -max
report_worst_slack -min
set table $views_dir/check/ports_${name}_func_$corner_name.txt
write_port_slacks $table

# Instances by kind
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master -> kind]} {
  } elseif {[string match fakeram* $master]} {
    set kind SRAM
  } else {
    set kind standard
  }
  dict incr counts $kind
}

# Port timing against the final database under the same constraints
proc read_table {file_name} {
  set table {}
  set file [open $file_name]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set table [lindex $line 0] [lrange $line 2 3]
  }
  close $file
  return $table
}
set flat [read_table $views_dir/check/ports_flat_func_$corner_name.txt]
set read_back [read_table $table]
set largest 0.0
set failures {}
if {[lsort [dict keys $flat]] ne [lsort [dict keys $read_back]]} {
  lappend failures "the port lists differ"
}
dict for {port slacks} $flat {
  if {![dict exists $read_back $port]} {
    continue
  }
  foreach slack $slacks other [dict get $read_back $port] {
    if {$slack eq "INF" || $other eq "INF"} {
      if {$slack ne $other} {
        lappend failures "$port: $slack against $other"
      }
      continue
    }
    set largest [expr {max($largest, abs($slack - $other))}]
  }
}
if {$largest > 0.01} {
  lappend failures [format "port slacks differ from the database's by up to %.3f ps" $largest]
}

set report [open $views_dir/check/netlist_${name}_$corner_name.rpt w]
puts $report "$netlist with raycaster.spef at $corner_name, functional mode"
puts $report [format "setup worst slack %.2f ps, hold worst slack %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
dict for {kind count} $counts {
  puts $report "instances $kind $count"
}
puts $report [format "largest port slack difference against the database %.3f ps" $largest]
puts $report "failures: [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report
if {[llength $failures]} {
  error "views_netlist_check: [lindex $failures 0]"
}
puts "views_netlist_check: wrote $views_dir/check/netlist_${name}_$corner_name.rpt"
