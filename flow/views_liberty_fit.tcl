# Late and early Liberty models of the block at one corner, functional mode, from the
# template's pins and arcs with values taken from the derated flat block

set views_dir $::env(BUILD_DIR)/views
set source_dir [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) ne "" ? $::env(VIEWS_FROM) : $::env(BUILD_DIR)}]
set corner_name [dict get {slow ss fast ff} $::env(VIEWS_CORNER)]
set corner_title [dict get {ss "SS (0.63 V, 100 C)" ff "FF (0.77 V, 0 C)"} $corner_name]
source $::env(FLOW_DIR)/views_ports.tcl
set template $views_dir/check/raycaster_${corner_name}_template.lib

# Template at the top
read_model_top $corner_name [list {} $template]
report_worst_slack -max
report_worst_slack -min
write_port_slacks $views_dir/check/ports_template_func_$corner_name.txt
set at_top [read_port_table $views_dir/check/ports_template_func_$corner_name.txt]
set flat [read_port_table $views_dir/check/ports_block_func_$corner_name.txt]

# Clock-to-output delays of the flat block
set outputs {}
set file [open $views_dir/check/outputs_flat_func_$corner_name.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] != 10} {
    error "views_liberty_fit: unexpected output delay line: $line"
  }
  dict lappend outputs "[lindex $line 0] load" [lindex $line 1]
  set values [lrange $line 2 end]
  foreach key {max_rise max_fall min_rise min_fall max_rise_slew max_fall_slew min_rise_slew min_fall_slew} value $values {
    dict lappend outputs "[lindex $line 0] $key" $value
  }
}
close $file

# Values of the two models
# A constraint arc moves by the template's slack at the top less the flat block's slack
# for that port and edge. write_timing_model leaves the derates out, and on the reset
# pins it takes the clock insertion delay off the recovery arc although their bound
# ignores clock latency (294 ps too little on rst_core_n at SS).
# An output table takes the flat block's arrivals and slews at each load point, which
# contain the block's own output wire, so the output pins get no capacitance. The
# template gives them the net's, which the top would count a second time.
proc table_values {port key index} {
  global outputs
  set found {}
  set loads {}
  if {[dict exists $outputs "$port $key"]} {
    set found [dict get $outputs "$port $key"]
    set loads [dict get $outputs "$port load"]
  }
  # The flat block is timed at the points of every template, and the table takes those
  # of its own.
  set values {}
  foreach entry $index {
    set position [lsearch -real -exact $loads $entry]
    if {$position < 0} {
      error "views_liberty_fit: $port has $key delays at the loads $loads, not at the table's $index"
    }
    lappend values [lindex $found $position]
  }
  foreach value $values {
    if {![finite $value]} {
      error "views_liberty_fit: $port has no $key delay ($value)"
    }
  }
  return [join [lmap value $values {format %.5f $value}] ","]
}

set file [open $template]
set lines [split [read $file] "\n"]
close $file
set late {}
set early {}
set pin ""
set direction ""
set fits {}
set index {}
foreach line $lines {
  set late_line $line
  set early_line $line
  if {[regexp {^\s*(pin|bus|pg_pin)\("([^"]+)"\)} $line -> kind name]} {
    set pin [expr {$kind eq "pin" ? $name : ""}]
  } elseif {[regexp {direction : (\w+);} $line -> direction]} {
  } elseif {$pin ne "" && $direction eq "output" && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head]} {
    set late_line ${head}0.0000\;
    set early_line $late_line
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    set index [lmap load [split $index ","] {string trim $load}]
  } elseif {$pin ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
    if {$type in {setup_rising hold_rising}} {
      set check [dict get {setup_rising setup hold_rising hold} $type]
      set edge [dict get {rise_constraint rise fall_constraint fall} $table]
      set key ${check}_$edge
      set top_slack [dict get [dict get $at_top $pin] $key]
      set flat_slack [expr {[dict exists $flat $pin] ? [dict get [dict get $flat $pin] $key] : "none"}]
      if {![finite $top_slack] || ![finite $flat_slack]} {
        error "views_liberty_fit: $pin $key: no slack to fit to (top $top_slack, flat $flat_slack)"
      }
      set value [format %.5f [expr {$numbers + $top_slack - $flat_slack}]]
      lappend fits [format "%s %s %s %.2f %s" $pin $check $edge $numbers $value]
      set late_line $head$value$tail
      set early_line $late_line
    } elseif {$type eq "rising_edge"} {
      set edge [dict get {cell_rise rise cell_fall fall rise_transition rise_slew fall_transition fall_slew} $table]
      set late_line $head[table_values $pin max_$edge $index]$tail
      set early_line $head[table_values $pin min_$edge $index]$tail
    } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
      error "views_liberty_fit: $pin has an arc of type $type"
    }
  }
  lappend late $late_line
  lappend early $early_line
}

set file [open $views_dir/check/liberty_fit_$corner_name.txt w]
puts $file "port check edge template model (ps)"
puts $file [join $fits "\n"]
close $file

# Model files
set descriptions {
  max {late (max) model, to be read with read_liberty -max. Each output table holds
   the longest clock-to-output delay with the late derates}
  min {early (min) model, to be read with read_liberty -min. Each output table holds
   the shortest clock-to-output delay with the early derates}
}
foreach side {max min} text [list [join $late "\n"] [join $early "\n"]] {
  if {[regsub "library \\(raycaster_$corner_name\\)" $text "library (raycaster_${corner_name}_$side)" text] != 1} {
    error "views_liberty_fit: the template's library name is not raycaster_$corner_name"
  }
  set header "/* Raycaster timing model, corner $corner_title, functional mode, the
   [dict get $descriptions $side].
   Generated by flow/views_liberty_fit.tcl from $source_dir/6_final.odb with its SPEF.
   The pins and arcs are those that write_timing_model finds. The setup and hold values
   are set so that the model under raycaster_func_$corner_name.sdc gives the port slacks
   of the flat block under its own constraints, and they are the same in the late and
   the early model. Every arc contains the block's derates (5% on cells and wires, 10%
   on the SRAMs) and its clock insertion delay, so a top exempts the instance from its
   own derates. The clock tree paths give the insertion delay without the derates, for
   the clock tree only. The SRAM macros have only a typical view, so every arc that
   passes through an SRAM is an estimate. */
"
  set file [open $views_dir/raycaster_${corner_name}_$side.lib w]
  puts -nonewline $file "$header$text"
  close $file
}
puts "views_liberty_fit: wrote raycaster_${corner_name}_max.lib and raycaster_${corner_name}_min.lib"
