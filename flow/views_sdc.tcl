# Hand-off constraints of one mode at one corner, with the port budgets as plain delays

set flow_corners [list $::env(VIEWS_CORNER)]
source $::env(FLOW_DIR)/common.tcl
set source_dir [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) ne "" ? $::env(VIEWS_FROM) : $build_dir}]
set views_dir $build_dir/views
set mode $::env(SIGNOFF_MODE)
set corner_name [dict get {slow ss fast ff} $::env(VIEWS_CORNER)]

# Block constraints without clock drivers
# The clock ports lose their driving cell, because write_timing_model would count it into
# every arc and the top's clock driver is the integrator's. The budgets' reference
# registers stay, and their arrivals are measured below without the driver, so that the
# budgets keep counting from the register arrival as the block's own constraints do.
set file [open $views_dir/check/raycaster_${mode}_${corner_name}_block.sdc]
set text [string map [list "\\\n" ""] [read $file]]
close $file
set clock_ports [regexp -all -inline {create_clock [^\n]*\[get_ports \{(\S+)\}\]} $text]
set clock_ports [lmap {match port} $clock_ports {set port}]
set lines {}
foreach line [split $text "\n"] {
  regsub -all {\s+} [string trim $line] " " line
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    continue
  }
  if {$line ne "" && ![string match "#*" $line]} {
    lappend lines $line
  }
}
set raw_sdc $views_dir/check/raycaster_${mode}_${corner_name}_raw.sdc
set file [open $raw_sdc w]
puts $file [join $lines "\n"]
close $file

read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef
utl::teeStringBegin
read_sdc $raw_sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
  error "views_sdc: $message"
}
report_worst_slack -max
report_worst_slack -min

# Reasons for the exceptions and case analysis
set reasons {
  {^set_max_delay .*-from \[get_clocks \{clk_core\}\].*-to \[get_clocks \{clk_fabric\}\]}
  {Core to fabric crossings are two-flop synchronizers or words held still under a
synchronized handshake. One core period bounds the skew between the bits of a word.}
  {^set_max_delay .*-from \[get_clocks \{clk_fabric\}\].*-to \[get_clocks \{clk_core\}\]}
  {Fabric to core crossings are built the same way. The shadow copy waits two core
cycles in the request synchronizer before the core captures it.}
  {^set_false_path -hold .*-from \[get_clocks \{clk_(core|fabric)\}\].*-to \[get_clocks}
  {The clocks are asynchronous, so a crossing has no hold check.}
  {^set_max_delay .*rst_core_n.*rst_fabric_n}
  {The resets assert asynchronously and are released through their own two-flop
synchronizers, so the pins keep only a bound of one core period.}
  {^set_false_path -hold .*rst_core_n.*rst_fabric_n}
  {The reset synchronizers take the release, so the reset pins have no hold check.}
  {^set_case_analysis 0 \[get_ports \{scan_en\}\]}
  {The system ties scan_en low outside test.}
  {^set_case_analysis 0 \[get_ports \{scan_mode\}\]}
  {The system ties scan_mode low outside test, so the reset pins reach their synchronizers.}
  {^set_case_analysis 1 \[get_ports \{scan_en\}\]}
  {Shift mode selects the scan input of every flop and opens every clock gate.}
  {^set_case_analysis 1 \[get_ports \{scan_mode\}\]}
  {Shift mode holds both reset synchronizers released.}
}

# Resolve the budgets
# A budget that counts from a reference register becomes a plain delay from the clock
# pin: the budget plus that register's early (min) or late (max) clock arrival for an
# input, the budget less it for an output. That is how OpenSTA reads -reference_pin.
set body {}
set references {}
foreach line $lines {
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
            $line -> command direction delay options reference ports]
        || [string match "*-clock_fall*" $options]
        || ![regexp {^-clock \[get_clocks \{(\S+)\}\] -(min|max) } $options -> clock side]} {
      error "views_sdc: unexpected reference pin form: $line"
    }
    set arrival [get_property [get_pins $reference] arrival_${side}_rise]
    dict set references $clock $reference $side $arrival
    set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.2f %s %s" $command $delay $options $ports]
  }
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_disable_timing)} $line]} {
    set reason ""
    foreach {pattern text} $reasons {
      if {[regexp $pattern $line]} {
        set reason $text
        break
      }
    }
    if {$reason eq ""} {
      error "views_sdc: no reason is written for: $line"
    }
    lappend body "" "# [string map [list "\n" "\n# "] $reason]"
  }
  lappend body $line
}

# Hand-off file
set corner_title [dict get {ss "SS (0.63 V, 100 C)" ff "FF (0.77 V, 0 C)"} $corner_name]
set handoff $views_dir/raycaster_${mode}_$corner_name.sdc
set out [open $handoff w]
puts $out "# Raycaster hand-off constraints, mode $mode, corner $corner_title
# Generated by flow/views_sdc.tcl from the block constraints on $source_dir/6_final.odb
# with its SPEF. The port budgets count from the mean clock arrival at the registers,
# which the block constraints take from one register near the mean. Here each budget is
# a plain delay from the clock pin that includes that register's arrival at this corner:"
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    puts $out [format "#   %-10s %s, early %.2f ps, late %.2f ps" $clock $pin \
      [dict get $sides min] [dict get $sides max]]
  }
}
puts $out "# The clock ports have no driving cell. Delays are in ps and loads in fF.\n"
puts $out [join $body "\n"]
close $out

# Self-contained
set file [open $handoff]
set written [read $file]
close $file
foreach word {source reference_pin at_mean_arrival /opt/signoff} {
  if {[regexp -line "^\[^#\]*$word" $written]} {
    error "views_sdc: $handoff still contains '$word'"
  }
}
puts "views_sdc: wrote $handoff"
