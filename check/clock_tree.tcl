# Clock arrival at every sink of both clocks, one corner per session
set corner $::env(CLOCK_CORNER)
set suffix [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(NUM_THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Timing views of the corner
# The SRAM macros have only a typical view, which every corner reads.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                 OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                 SEQ_${vt}_${suffix}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# Database, functional mode and parasitics
read_db $::env(CHECK_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  # Clock wires are estimated on M6. On run r32's routed tree the extracted arrivals at
  # SS lay on average 0.9 ps from an estimate on M6 (per leaf -11 to +13 ps) and 19.7 ps
  # below one on M5, the flow's planning layer (per leaf -31 to -13 ps), over its 15,295
  # registers, since the router takes the trunk's long wires to M6 and M7.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

# Sinks of one clock port
# Buffers and inverters (CKINVDC too) pass the clock on, and a clock gate is a sink that
# passes it on as well. Any other load would hide sinks behind it, so it is returned for the
# report, as are the drivers of the clock nets for the parasitics check.
proc clock_sinks {port} {
  set sinks {}
  set nodes {}
  set others {}
  set drivers [list $port]
  set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend nodes $pin
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
      } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
        lappend sinks gate $pin
        set outputs [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
      } elseif {[string match fakeram* $master]} {
        lappend sinks macro $pin
        continue
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks flop $pin
        continue
      } else {
        lappend others $pin
        continue
      }
      # Dummy loads that the tree builder adds leave their outputs open, and OpenSTA gives
      # NULL for the net of an open pin.
      foreach output $outputs {
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {{} NULL}} {
          lappend drivers [get_full_name $output]
          lappend nets {*}$next
        }
      }
    }
  }
  return [list $sinks $others $drivers $nodes]
}

# Drivers that the SPEF leaves without parasitics, in the spelling of get_full_name
set unannotated {}
if {$::env(CHECK_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      dict set unannotated [string map {\\ {}} $driver] 1
    }
  }
}

# Arrival range of a group of sinks: latest late arrival, earliest early arrival, their
# pins, and the earliest late arrival.
proc widen {range_name late early pin} {
  upvar $range_name range
  if {![info exists range]} {
    set range [list $late $pin $early $pin $late]
    return
  }
  lassign $range latest latest_pin earliest earliest_pin late_min
  if {$late > $latest} {
    set latest $late
    set latest_pin $pin
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin $pin
  }
  set range [list $latest $latest_pin $earliest $earliest_pin [expr {min($late_min, $late)}]]
}

# Figures
# A sink takes the rising edge, or the falling one on a negative-edge flop (DFFL).
# The leaf range leaves out the clock gates, which sit part way down the tree.
foreach clock {clk_core clk_fabric} {
  lassign [clock_sinks $clock] sinks others drivers nodes
  set bare 0
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
      incr bare
    }
  }
  puts "figure $clock clock_nets [llength $drivers]"
  puts "figure $clock unannotated_nets $bare"

  set counts {flop 0 gate 0 macro 0}
  set untimed 0
  unset -nocomplain all_range leaf_range
  foreach {kind pin} $sinks {
    dict incr counts $kind
    set edge [expr {[string match DFFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {$late eq "" || $early eq ""} {
      incr untimed
      continue
    }
    widen all_range $late $early [get_full_name $pin]
    if {$kind ne "gate"} {
      widen leaf_range $late $early [get_full_name $pin]
    }
  }

  # Clock pin slew of the registers and SRAMs, and of the tree's own cells: the clock
  # gates' CLK pins and the inputs of buffers and inverters
  set slews {leaf {0.0 none} tree {0.0 none}}
  foreach {kind pin} $sinks {
    set group [expr {$kind eq "gate" ? "tree" : "leaf"}]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > [lindex [dict get $slews $group] 0]} {
      dict set slews $group [list $slew [get_full_name $pin]]
    }
  }
  foreach pin $nodes {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > [lindex [dict get $slews tree] 0]} {
      dict set slews tree [list $slew [get_full_name $pin]]
    }
  }
  set over {leaf 0 tree 0}
  foreach {kind pin} $sinks {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(CHECK_SLEW_LIMIT)} {
      dict incr over [expr {$kind eq "gate" ? "tree" : "leaf"}]
    }
  }
  foreach pin $nodes {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(CHECK_SLEW_LIMIT)} { dict incr over tree }
  }
  dict for {group entry} $slews {
    puts [format "figure %s %s_slew %.2f %s" $clock $group {*}$entry]
    puts "figure $clock ${group}_slew_over [dict get $over $group]"
  }

  puts "figure $clock sinks [expr {[llength $sinks] / 2}]"
  dict for {kind count} $counts {
    puts "figure $clock ${kind}_sinks $count"
  }
  puts "figure $clock untimed_sinks $untimed"
  puts "figure $clock other_loads [llength $others]"
  foreach pin [lrange $others 0 9] {
    puts "figure $clock other_load [get_full_name $pin]"
  }
  foreach group {all leaf} {
    if {[info exists ${group}_range]} {
      lassign [set ${group}_range] latest latest_pin earliest earliest_pin late_min
      puts [format "figure %s %s_max %.2f %s" $clock $group $latest $latest_pin]
      puts [format "figure %s %s_min %.2f %s" $clock $group $earliest $earliest_pin]
      puts [format "figure %s %s_late_min %.2f" $clock $group $late_min]
    }
  }
}

# Figures of OpenSTA for comparison
# report_clock_skew -clocks stops on an unset variable in this build, so every clock is
# reported and the text is split by clock.
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> clock
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> skew]} {
      puts "figure $clock sta_${check}_skew $skew"
    }
  }
}

sta::redirect_string_begin
report_clock_latency -digits 2
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  regexp {^Clock (\S+)} $line -> clock
  regexp {^(rise|fall) -> } $line -> edge
  if {$edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    puts "figure $clock sta_latency_min $early"
    puts "figure $clock sta_latency_max $late"
  }
}
puts "figure session complete 1"
