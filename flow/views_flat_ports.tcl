# Port slacks and clock-to-output delays of the flat block under the hand-off constraints
# at one corner, functional mode, with the derates. The netlist check compares with the
# slacks, and the Liberty models take their output tables from the delays. This runs in
# a session of its own: timing taken after write_timing_model in the same session
# differed from the netlist's by up to 13.5 ps at outputs.

set flow_corners [list $::env(VIEWS_CORNER)]
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_ports.tcl
set source_dir [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) ne "" ? $::env(VIEWS_FROM) : $build_dir}]
set views_dir $build_dir/views
file mkdir $views_dir/check
set corner_name [dict get {slow ss fast ff} $::env(VIEWS_CORNER)]
require_one_corner $corner_name

read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef
read_handoff_sdc $views_dir/raycaster_func_$corner_name.sdc
write_port_slacks $views_dir/check/ports_flat_func_$corner_name.txt

# Load points of the template's output tables
# Each output's table takes the load points of its driver's Liberty table, so outputs
# behind a large driver have a template of their own (11.52 to 737.28 fF where the
# others have 1.44 to 92.16 fF). Every output is timed at every point of every template.
set file [open $views_dir/check/raycaster_${corner_name}_template.lib]
set text [read $file]
close $file
set loads {}
foreach {match points} [regexp -all -inline \
    {lu_table_template\(\w+\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $text] {
  foreach load [split $points ","] {
    set load [string trim $load]
    if {[lsearch -exact -real $loads $load] < 0} { lappend loads $load }
  }
}
if {[llength $loads] == 0} {
  error "views_flat_ports: the template has no load table template"
}
set loads [lsort -real $loads]

# Clock-to-output delays
# At each load point every output carries that load alone. The arrivals count from the
# clock pin, through the clock tree, with the late derates on the longest and the early
# derates on the shortest path, as the top will see them at the model's pins.
# The SPEF is read again after each set_load, because OpenSTA keeps each net's reduced
# parasitics with the load it had at the first timing update, and a later set_load alone
# would leave every output below 4.2 fF at the hand-off's 4 fF.
set table [open $views_dir/check/outputs_flat_func_$corner_name.txt w]
foreach load $loads {
  set_load -pin_load $load [all_outputs]
  read_spef $source_dir/6_final.spef
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                      slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend values [get_property $pin $property]
    }
    puts $table "[get_full_name $port] $load [join $values { }]"
  }
}
close $table
puts "views_flat_ports: wrote the flat port slacks and output delays at $corner_name"
