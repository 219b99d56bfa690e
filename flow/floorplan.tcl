# Die and core, macros, pins, taps and power grid
source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(NETLIST)
link_design raycaster

# One tie cell for every load
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Core outline
# The core sits 2.16 um inside the die on every side. That margin is a whole number of
# rows (0.27 um) and of M4 tracks (0.048 um), so a macro at a core y that is a multiple of
# 0.048 um also lands on the die's M4 track grid.
set site_width 0.054
set row_height 0.27
set margin 2.16
set core_rows 756
set core_width [expr {ceil($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

# Macros and pins
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

# Taps
# Every row segment starts and ends with a tap, and the 2 um halo keeps rows off the
# macro edges, so the 14 um channel beside the pyramids still gets taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

write_db $build_dir/2_floorplan.odb
