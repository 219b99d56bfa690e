# Worst setup and hold slack at each port, then both again for a rising and a falling
# port, one line per port (ps, INF where unconstrained)

proc write_port_slacks {file_name} {
  set out [open $file_name w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    set slacks {}
    foreach property {slack_max slack_min slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend slacks [get_property $port $property]
    }
    puts $out "$name [get_property $port direction] [join $slacks { }]"
  }
  close $out
}

# A hand-off SDC stands alone, so any warning while it is read stops the script.
proc read_handoff_sdc {file_name} {
  utl::teeStringBegin
  read_sdc $file_name
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
    error "views: $message"
  }
}

# One corner a session
# With both corners loaded, a model of the fast corner gets the slow corner's delays.
proc require_one_corner {corner_name} {
  set other_corner [dict get {ss FF ff SS} $corner_name]
  set libraries [lmap library [get_libs *] {get_name $library}]
  if {[llength [sta::scenes]] != 1 || [lsearch -glob $libraries "*_${other_corner}_*"] >= 0} {
    error "views: more than the $corner_name corner is loaded: [sta::scenes], $libraries"
  }
}

# Port table of write_port_slacks as a dict of port to its fields
proc read_port_table {file_name} {
  set table {}
  set file [open $file_name]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 8} {
      error "views: $file_name: unexpected line: $line"
    }
    set fields {}
    foreach key {direction setup hold setup_rise setup_fall hold_rise hold_fall} value [lrange $line 1 end] {
      dict set fields $key $value
    }
    dict set table [lindex $line 0] $fields
  }
  close $file
  return $table
}

# Top-like session
# The wrapper holds the model as one instance under the hand-off constraints of the
# corner. The SRAM derates name library cells that a top does not have, so they are left
# out, and the model instance is exempt from the derates, since its arcs contain them.
proc read_model_top {corner_name libraries} {
  set views_dir $::env(BUILD_DIR)/views
  set platform $::env(FLOW_HOME)/platforms/asap7
  set suffix [string toupper $corner_name]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views_dir/raycaster.lef
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${suffix}_nldm_220122.lib.gz
  foreach {option library} $libraries {
    read_liberty {*}$option $library
  }
  require_one_corner $corner_name
  read_verilog $views_dir/check/raycaster_model.v
  link_design raycaster_model
  read_top_sdc $corner_name func
}

proc read_top_sdc {corner_name mode} {
  set views_dir $::env(BUILD_DIR)/views
  set file [open $views_dir/raycaster_${mode}_$corner_name.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] \
    {^(current_design|set_timing_derate .*get_lib_cells)}]
  close $file
  set top_sdc $views_dir/check/raycaster_${mode}_${corner_name}_top.sdc
  set file [open $top_sdc w]
  puts $file [join $lines "\n"]
  close $file
  read_handoff_sdc $top_sdc
  set_timing_derate -cell_delay -early 1.0 [get_cells block]
  set_timing_derate -cell_delay -late 1.0 [get_cells block]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase "*inf*" $value]}]
}
