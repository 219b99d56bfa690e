# Worst setup and hold slack at each port, one line per port (ps, INF where unconstrained)

proc write_port_slacks {file_name} {
  set out [open $file_name w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    puts $out [format "%s %s %s %s" $name [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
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
