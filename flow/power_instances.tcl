# Power of every instance at the typical corner from one activity file, for the power study

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                 OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                 SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib

read_db $::env(POWER_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
read_sdc $::env(FLOW_SDC)

# Parasitics
# Without a SPEF the wires are estimated from placement, clock wires on M5 as in the flow.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power

# Instances
# An instance is in the clock network when one of its outputs carries a clock, as OpenSTA
# groups it.
set output [open $::env(POWER_INSTANCES) w]
puts $output "instance\tmaster\tnet\tclock\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set clock 0
  set net_name -
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
    # An unconnected output has no net.
    set net [$pin net]
    if {$net ne "NULL" && $net ne "" && $net_name eq "-"} {
      set net_name [get_full_name $net]
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $output [format "%s\t%s\t%s\t%d\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $inst] $master $net_name $clock \
                  [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
                  [expr {1e3 * $total}]]
}
close $output
