# Netlists of the block, with and without the physical-only cells

set source_dir [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) ne "" ? $::env(VIEWS_FROM) : $::env(BUILD_DIR)}]
set views_dir $::env(BUILD_DIR)/views
file mkdir $views_dir
read_db $source_dir/6_final.odb

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/raycaster.v
write_verilog -include_pwr_gnd $views_dir/raycaster_physical.v
puts "views_netlist: wrote $views_dir/raycaster.v and raycaster_physical.v"
