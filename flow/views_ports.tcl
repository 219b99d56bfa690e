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
