# LEF abstract of the block

set source_dir [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) ne "" ? $::env(VIEWS_FROM) : $::env(BUILD_DIR)}]
set views_dir $::env(BUILD_DIR)/views
file mkdir $views_dir/check
read_db $source_dir/6_final.odb

# Two abstracts
# With -bloat_occupied_layers every layer in use is obstructed over the whole outline,
# M8, M9 and the threshold implants included, which would keep the top's power mesh off
# the block. Without it every shape is written as it is drawn. The hand-off abstract
# takes the pins and the M1 to M7 obstructions from the first and the M8 and M9 mesh
# shapes from the second, and leaves out the implant layers.
write_abstract_lef -bloat_occupied_layers $views_dir/check/raycaster_occupied.lef
write_abstract_lef $views_dir/check/raycaster_drawn.lef

proc obstructions {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND raycaster\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "views_lef: no obstruction section in $file_name"
  }
  set head [string range $text 0 $start]
  set body [string range $text [expr {$start + 7}] [expr {$end - 1}]]
  set layers {}
  foreach line [split $body "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    dict lappend layers $layer $line
  }
  return [list $head $layers]
}

lassign [obstructions $views_dir/check/raycaster_occupied.lef] head occupied
lassign [obstructions $views_dir/check/raycaster_drawn.lef] -> drawn
set lef [open $views_dir/raycaster.lef w]
puts -nonewline $lef $head
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $occupied $layer]} {
    error "views_lef: no $layer obstruction"
  }
  puts $lef "    LAYER $layer ;\n[join [dict get $occupied $layer] "\n"]"
}
foreach layer {M8 M9} {
  puts $lef "    LAYER $layer ;\n[join [dict get $drawn $layer] "\n"]"
}
puts $lef "  END\nEND raycaster\n\nEND LIBRARY"
close $lef
puts "views_lef: wrote $views_dir/raycaster.lef"
