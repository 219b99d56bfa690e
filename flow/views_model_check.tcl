# Read-back of the Liberty model with the LEF abstract, and its port timing against the flat block

set views_dir $::env(BUILD_DIR)/views
set corner_name [dict get {slow ss fast ff} $::env(VIEWS_CORNER)]
set suffix [string toupper $corner_name]
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_DIR)/views_ports.tcl

# Ports with no arc in the functional mode
# The unread inputs and the constant outputs are those of the sign-off configuration.
set untimed {
  ahb_haddr[0] ahb_haddr[1] ahb_htrans[0] axi_rlast axi_rresp[0]
  axi_araddr[0] axi_araddr[1] axi_araddr[2] axi_araddr[3] axi_araddr[4] axi_araddr[5]
  axi_araddr[6] axi_araddr[7] axi_araddr[8] axi_araddr[9] axi_arlen[0] axi_arlen[6] axi_arlen[7]
  scan_en scan_mode
}
# The reset pins have a bound and no hold check.
set setup_only {rst_core_n rst_fabric_n}

# Model as an integrator reads it
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/raycaster.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${suffix}_nldm_220122.lib.gz
read_liberty $views_dir/raycaster_$corner_name.lib
read_verilog $views_dir/check/raycaster_model.v
link_design raycaster_model

# write_timing_model leaves the derates out of the model, and the flat block is compared
# without them too, so they are left out here as well.
proc read_model_sdc {mode} {
  global views_dir corner_name
  set file [open $views_dir/raycaster_${mode}_$corner_name.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^(current_design|set_timing_derate)}]
  close $file
  set model_sdc $views_dir/check/raycaster_${mode}_${corner_name}_model.sdc
  set file [open $model_sdc w]
  puts $file [join $lines "\n"]
  close $file
  utl::teeStringBegin
  read_sdc $model_sdc
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
    error "views_model_check: $mode: $message"
  }
}
read_model_sdc func
report_worst_slack -max
report_worst_slack -min
write_port_slacks $views_dir/check/ports_model_func_$corner_name.txt

# The shift constraints are read once over the functional ones, only to show that they
# name nothing but the block's ports and clocks.
read_model_sdc shift

# Arcs of the model
set file [open $views_dir/raycaster_$corner_name.lib]
set pin ""
set arcs {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin {}
  } elseif {[regexp {^\s*(bus|pg_pin)\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {timing_type : (\w+);} $line -> type]} {
    dict lappend arcs $pin $type
  }
}
close $file

proc read_table {file_name} {
  set table {}
  set file [open $file_name]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name direction setup hold
    dict set table $name [list $direction $setup $hold]
  }
  close $file
  return $table
}
set flat [read_table $views_dir/check/ports_flat_underated_func_$corner_name.txt]
set derated [read_table $views_dir/check/ports_flat_func_$corner_name.txt]
set block [read_table $views_dir/check/ports_block_func_$corner_name.txt]
set model [read_table $views_dir/check/ports_model_func_$corner_name.txt]

# Port checks
set failures {}
foreach clock {clk_core clk_fabric} {
  set types [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
  if {"min_clock_tree_path" ni $types || "max_clock_tree_path" ni $types} {
    lappend failures "$clock: no insertion delay"
  }
}
set differences {}
set names [lsort -unique [concat [dict keys $flat] [dict keys $derated] [dict keys $block] [dict keys $model]]]
foreach name $names {
  if {![dict exists $model $name] || ![dict exists $flat $name] || ![dict exists $block $name]
      || ![dict exists $derated $name] || ![dict exists $arcs $name]} {
    lappend failures "$name: missing from the model or a table"
    continue
  }
  lassign [dict get $model $name] direction model_setup model_hold
  lassign [dict get $flat $name] -> flat_setup flat_hold
  set types [dict get $arcs $name]
  if {$name in $untimed} {
    if {[llength $types]} {
      lappend failures "$name: arcs on a port that should have none"
    }
    continue
  }
  if {$direction eq "output"} {
    set wanted {rising_edge}
  } elseif {$name in $setup_only} {
    set wanted {setup_rising}
  } else {
    set wanted {setup_rising hold_rising}
  }
  foreach type $wanted {
    if {$type ni $types} {
      lappend failures "$name: no $type arc"
    }
  }
  lassign [dict get $block $name] -> block_setup block_hold
  lassign [dict get $derated $name] -> derated_setup derated_hold
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] \
          block_slack [list $block_setup $block_hold] derated_slack [list $derated_setup $derated_hold] {
    set slacks [list $flat_slack $model_slack $block_slack $derated_slack]
    if {"INF" in $slacks} {
      if {[llength [lsort -unique $slacks]] != 1} {
        lappend failures "$name: $check constrained on one side only ([join $slacks {, }])"
      }
      continue
    }
    set group [expr {$name in $setup_only ? "reset" : $direction}]
    lappend differences [list $check $name $group $flat_slack $model_slack [expr {$model_slack - $flat_slack}] \
      [expr {$model_slack - $derated_slack}] [expr {$block_slack - $derated_slack}]]
  }
}

# Report
proc largest {rows column} {
  set best {}
  foreach row $rows {
    if {$best eq "" || abs([lindex $row $column]) > abs([lindex $best $column])} {
      set best $row
    }
  }
  return $best
}
set report [open $views_dir/check/liberty_$corner_name.rpt w]
puts $report "Liberty model raycaster_$corner_name.lib against the flat block, functional mode"
puts $report "difference = model slack - flat slack, both without the derates"
puts $report "derated = model slack - flat slack with the derates"
puts $report "block = slack under the block constraints - flat slack with the derates (ps)\n"
foreach direction {input output reset} {
  foreach check {setup hold} {
    set rows {}
    foreach row $differences {
      if {[lindex $row 0] eq $check && [lindex $row 2] eq $direction} {
        lappend rows $row
      }
    }
    if {![llength $rows]} {
      continue
    }
    lassign [largest $rows 5] -> name -> flat_slack model_slack difference
    puts $report [format "%-6s %-5s %3d ports, largest difference %8.2f at %-16s (flat %.2f, model %.2f)" \
      $direction $check [llength $rows] $difference $name $flat_slack $model_slack]
    lassign [largest $rows 6] -> name -> -> -> -> difference
    puts $report [format "%-6s %-5s            largest derated difference %8.2f at %s" $direction $check $difference $name]
    lassign [largest $rows 7] -> name -> -> -> -> -> difference
    puts $report [format "%-6s %-5s            largest block difference %6.2f at %s" $direction $check $difference $name]
  }
}
puts $report "\ncheck port group flat model difference derated block"
foreach row [lsort -index 1 -dictionary $differences] {
  puts $report [format "%s %s %s %.2f %.2f %.2f %.2f %.2f" {*}$row]
}
puts $report "\nfailures: [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report

if {[llength $failures]} {
  error "views_model_check: [llength $failures] failures, first: [lindex $failures 0]"
}
puts "views_model_check: wrote $views_dir/check/liberty_$corner_name.rpt"
