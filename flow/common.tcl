# Libraries, layers and parasitics shared by every OpenROAD stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set build_dir $::env(BUILD_DIR)

set_thread_count $::env(NUM_THREADS)

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_256x256.lef

# Timing views
# Placement closes the core clock at the slow corner alone. From the clock tree on, a stage
# sets flow_corners to slow and fast before sourcing this file, so that hold is repaired
# at the fast corner. The SRAM macros have one view, which serves both corners.
source $platform/liberty_suppressions.tcl
if {![info exists flow_corners]} {
  set flow_corners slow
}
set corner_suffix {slow SS typical TT fast FF}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set suffix [dict get $corner_suffix $corner]
  set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                   OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                   SEQ_${vt}_${suffix}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_$group
    }
  }
}
foreach corner $flow_corners {
  set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $lib_dir/fakeram_256x64.lib
  read_liberty {*}$corner_option $lib_dir/fakeram7_256x256.lib
}

# Cells the flow must never pick
# DFFHQx4 has no scan twin, and the platform bars the x1p and xp sizes to ease congestion.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Layers
set signal_layers M2-M7
set clock_layers M4-M7

# Macros of one master, in the order of their instance names
proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# A constraint that matches nothing only warns in OpenSTA, so every warning raised
# while the SDC is read stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
    error "sdc: $message"
  }
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC
# picks when it is read. Sign-off reads the SDC after the parasitics, so a stage reads it
# again once its parasitics are in place. Read before them, as the stages read it up to
# release 1.3, it gave 2.8 ps of hold at FF on run r24's tree stage where sign-off's view
# gave 4.8 ps, and 5.0 ps against 9.9 ps on a scan input.
proc read_stage {odb} {
  read_db $odb
  read_constraints
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # Clock wires are estimated on M5, where the tree is planned.
  set_wire_rc -clock -layer M5
}

# Global routing resources
# With 25% off every layer, the global route of the second pass put 32% and 38% of the
# M2 and M3 tracks to use and 4 to 14% of those above, and the detailed router's first
# iteration left 24,642 markers, two thirds of them on M2 and M3 beside cell pins.
# Larger reductions on M2 and M3 move long wires up and leave the lower tracks to pin
# access.
proc route_resources {} {
  foreach {layer adjustment} {M2 0.6 M3 0.5 M4 0.3 M5 0.2 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
