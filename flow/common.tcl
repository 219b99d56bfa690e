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

# Slow corner, where the core clock is closed
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib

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
proc read_stage {odb} {
  read_db $odb
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
    error "sdc: $message"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # Clock wires are estimated on M5, where the tree is planned.
  set_wire_rc -clock -layer M5
}
