# Template of the Liberty models at one corner, functional mode: the pins and arcs that
# write_timing_model finds, whose values views_liberty_fit.tcl then replaces

set flow_corners [list $::env(VIEWS_CORNER)]
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_ports.tcl
set source_dir [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) ne "" ? $::env(VIEWS_FROM) : $build_dir}]
set views_dir $build_dir/views
file mkdir $views_dir/check
set corner_name [dict get {slow ss fast ff} $::env(VIEWS_CORNER)]
set handoff_sdc $views_dir/raycaster_func_$corner_name.sdc

# Hand-off constraints without the driving cells
# write_timing_model counts an input's driving cell into each of that input's arcs, and
# the top drives the model's pin again, so the model is written without the driving
# cells (the clock ports have none in the hand-off file already).
require_one_corner $corner_name
set file [open $handoff_sdc]
set lines [split [read $file] "\n"]
close $file
if {![llength [lsearch -all -regexp $lines {^set_driving_cell }]]} {
  error "views_liberty: $handoff_sdc has no driving cell"
}
set undriven_sdc $views_dir/check/raycaster_func_${corner_name}_undriven.sdc
set file [open $undriven_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] "\n"]
close $file

# Template
read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef
read_handoff_sdc $undriven_sdc
set template $views_dir/check/raycaster_${corner_name}_template.lib
write_timing_model -library_name raycaster_$corner_name -cell_name raycaster $template

# Comment and supply pins
# write_timing_model writes VDD and VSS as plain input pins. They become pg_pins, so
# that a top netlist does not see them as signals.
set voltage [dict get {ss 0.63 ff 0.77} $corner_name]
set file [open $template]
set text [read $file]
close $file
set replaced 0
incr replaced [regsub {comment\s*: "";} $text \
  {comment : "Estimate where SRAM paths are involved: the SRAM macros have only a typical view";} text]
incr replaced [regsub {(nom_voltage\s*:[^\n]*\n)} $text \
  "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr replaced [regsub "pin\\(\"$supply\"\\) \{\[^\}\]*\}" $text \
    "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}" text]
}
if {$replaced != 4} {
  error "views_liberty: the template's header or supply pins are not in the expected form"
}
set file [open $template w]
puts -nonewline $file $text
close $file

# Wrapper for the model check
# A top module with the block's ports around one instance of the model, so that the
# model can be timed under the same constraints as the flat block.
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend ports $base [list $direction $index]
  } else {
    dict lappend ports $name [list $direction {}]
  }
}
set declarations {}
set connections {}
dict for {name bits} $ports {
  set direction [lindex $bits 0 0]
  set indices [lmap bit $bits {lindex $bit 1}]
  if {[lindex $indices 0] eq ""} {
    lappend declarations "  $direction $name;"
  } else {
    set high [tcl::mathfunc::max {*}$indices]
    if {[llength $indices] != $high + 1} {
      error "views_liberty: bus $name has gaps"
    }
    lappend declarations "  $direction \[$high:0\] $name;"
  }
  lappend connections "    .$name\($name\)"
}
set wrapper [open $views_dir/check/raycaster_model.v w]
puts $wrapper "module raycaster_model ([join [dict keys $ports] {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  raycaster block (\n[join $connections ",\n"]\n  );"
puts $wrapper "endmodule"
close $wrapper
puts "views_liberty: wrote $template"
