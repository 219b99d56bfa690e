# Timing and tree figures of the integration notes at one corner, functional mode
set corner $::env(FIGURES_CORNER)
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
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                 OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                 SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# Database, parasitics and functional mode
# The SPEF is read before the constraints as well as after them, as sign-off does,
# because the port budgets follow the mean register arrival that the SDC measures.
read_db $::env(FIGURES_ODB)
read_spef $::env(FIGURES_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
read_spef $::env(FIGURES_SPEF)

proc figure {args} {
  puts "figure $::corner [join $args { }]"
}

# Times are in the Liberty unit, ps.
proc ps {value} {
  format %.2f $value
}

# Parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
# Drivers without a load (unread ports, open dummy loads) need no parasitics.
set unannotated 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  set port [[ord::get_db_block] findBTerm $name]
  set driver [get_pins -quiet $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } elseif {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net ni {NULL {}}} {
      set net [sta::sta_to_db_net $net]
    }
  } else {
    error "integration_figures: cannot find the unannotated driver $name"
  }
  if {$net in {NULL {}}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr unannotated
      break
    }
  }
}
figure unannotated_drivers $unannotated

# Worst path of a search, as slack, startpoint and endpoint
proc worst_path {side args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc path_figure {name side args} {
  set worst [worst_path $side {*}$args]
  if {$worst eq ""} {
    figure $name none
  } else {
    lassign $worst slack from to
    figure $name [ps $slack] $from $to
  }
}

# Ports by interface
set interfaces {
  ray {ray_valid ray_data[*] ray_ready}
  hit {hit_ready hit_valid hit_data[*]}
  axi {axi_*}
  ahb {ahb_*}
}
foreach {interface patterns} $interfaces {
  set inputs [get_ports -quiet $patterns -filter "direction==input"]
  set outputs [get_ports -quiet $patterns -filter "direction==output"]
  path_figure ${interface}_input_setup max -from $inputs
  path_figure ${interface}_input_hold min -from $inputs
  path_figure ${interface}_output_setup max -to $outputs
  path_figure ${interface}_output_hold min -to $outputs
}

# Root gate enable from ray_valid
path_figure root_gate_enable_setup max -from [get_ports ray_valid] -to [get_pins u_root_gate.gate/ENA]

# SRAM macro paths
set macro_inputs {}
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      lappend macro_clocks $pin
    } elseif {[get_property [get_nets -of_objects $pin] full_name] ni {VDD VSS}} {
      lappend macro_inputs $pin
    }
  }
}
figure macro_clock_pins [llength $macro_clocks]
path_figure macro_input_setup max -to $macro_inputs
path_figure macro_input_hold min -to $macro_inputs
path_figure macro_output_setup max -from $macro_clocks
path_figure macro_output_hold min -from $macro_clocks

# Clock gate clock pins on clk_core
set worst_slew 0
set worst_pin ""
set gates 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  if {[lsearch -exact [get_property [get_property $pin clocks] full_name] clk_core] < 0} {
    continue
  }
  incr gates
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
  }
}
if {$worst_pin eq ""} {
  figure gate_clock_slew none
} else {
  figure gate_clock_slew [ps $worst_slew] [get_full_name $worst_pin] \
    [get_full_name [get_nets -of_objects $worst_pin]]
}
figure gate_clock_pins $gates

# Core clock tree by instance name
set block [ord::get_db_block]
proc place_of {inst} {
  lassign [$inst getLocation] x y
  format "%.3f,%.3f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

set root [$block findInst u_root_gate.gate]
if {$root ne "NULL"} {
  figure root_gate [[$root getMaster] getName] [place_of $root]
}
set levels {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkport_[0-9]+$} $name]} {
    figure port_repeater $name [[$inst getMaster] getName] [place_of $inst]
  } elseif {[regexp {^clktree([0-9]+)_[0-9]+$} $name -> level]} {
    dict incr levels $level
  } elseif {[regexp {^(clkearly|clkbranch_[0-9]+|clkdelay_[0-9]+)$} $name]} {
    figure early_buffer $name [[$inst getMaster] getName]
  }
}
dict for {level count} $levels {
  figure trunk_level $level $count
}

# Flops on the early branch, through its buffers
set early [$block findInst clkearly]
if {$early ne "NULL"} {
  set flops 0
  set pending [list $early]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend pending $load
      } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        incr flops
      }
    }
  }
  figure early_flops $flops
}

figure session complete
