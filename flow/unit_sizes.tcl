# Generates the unit size table in the Raycaster specification, section Sizes and margins (yosys -c)

yosys -import

set top raycaster
set work_dir build/unit_sizes
if {[info exists ::env(UNIT_SIZES_DIR)] && $::env(UNIT_SIZES_DIR) ne ""} { set work_dir $::env(UNIT_SIZES_DIR) }
set flat_netlist build/raycaster/1_synth.v
if {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne ""} { set flat_netlist $::env(SYNTH_NETLIST) }
set flat_log [file rootname $flat_netlist].log
file mkdir $work_dir
foreach file [list $flat_netlist $flat_log] {
  if {![file exists $file]} { error "unit sizes: no $file, run make synth first" }
}

# Delay that ABC settled on in the flat run
# The flow's ABC script gives map no delay target, so map takes the longest path of the
# whole flat netlist (several ns in ABC's own estimate) and recovers area on every path
# against it. Each module here is mapped against that same delay, because a module mapped
# against its own longest path comes out far larger than its share of the flat netlist.
set abc_delay ""
set handle [open $flat_log]
foreach line [split [read $handle] "\n"] {
  regexp {^ABC: WireLoad .* Delay =\s+([0-9.]+) ps} $line -> abc_delay
}
close $handle
if {$abc_delay eq ""} { error "unit sizes: no ABC delay line in $flat_log" }
puts "unit sizes: ABC delay of the flat run $abc_delay ps"

# Sources
if {[file exists design.json]} {
  set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
} else {
  set rtl_files [lsort [glob rtl/*.sv]]
}

# Slow-corner libraries, as in flow/synth.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work_dir/lib
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                     SIMPLE_${vt}_SS_nldm_211120] {
    set unpacked $work_dir/lib/asap7sc7p5t_$name.lib
    if {![file exists $unpacked]} {
      exec gzip -dc $lib_dir/asap7sc7p5t_$name.lib.gz > $unpacked.part
      file rename -force $unpacked.part $unpacked
    }
    lappend cell_libs $unpacked
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x256.lib]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# Elaboration
set blackboxes {}
foreach cell {ICGx2_ASAP7_75t_L fakeram_256x64 fakeram7_256x256} {
  lappend blackboxes --blackboxed-module $cell
}
read_slang --ignore-assertions --keep-hierarchy --top $top {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $top
set modules [llength [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]]
if {$modules < 10} { error "unit sizes: $modules modules after elaboration, the hierarchy was not kept" }

# Synthesis with the hierarchy kept
# The steps are those of flow/synth.tcl without -flatten, so every module is optimized and
# mapped on its own and nothing is merged or simplified across a port.
synth -booth -top $top -run :fine
synth -top $top -run fine: -noabc
opt -purge

splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set constraints $work_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_L"
puts $handle "set_load 4"
close $handle
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

abc -D 1000 -constr $constraints {*}$liberty_args {*}$dont_use \
  -script "+strash;dch;map,-D,$abc_delay,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

set stat_args {}
foreach lib $cell_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $work_dir/hierarchy_stat.txt stat -top $top {*}$stat_args

# Units
# A cell belongs to the longest prefix of its instance path in this list. Flattening the
# mapped hierarchy puts the path in front of every cell name.
set units {
  u_march_loop.u_context          "Context file"
  u_march_loop.u_scheduler        "Scheduler"
  u_march_loop.u_position         "Position multiply"
  u_march_loop.u_tags             "Tag array"
  u_march_loop.gen_bank           "Bank wrappers"
  u_march_loop.gen_pyramid        "Pyramid wrappers"
  u_march_loop.u_code_select      "Code select"
  u_march_loop.u_interpolator     "Interpolation"
  u_march_loop.u_step             "Step"
  u_march_loop                    "March loop stages"
  u_hit_unit.u_divider            "Hit divider"
  u_hit_unit.u_gradient           "Hit gradient"
  u_hit_unit                      "Hit unit, other"
  u_fill_unit                     "Fill unit"
  u_cmd_ctrl                      "Command control"
  u_ahb_regs                      "Registers"
  u_core_reset                    "Crossings"
  u_fabric_reset                  "Crossings"
  u_req_sync                      "Crossings"
  u_snap_req_sync                 "Crossings"
  u_ack_sync                      "Crossings"
  u_snap_ack_sync                 "Crossings"
  u_frame_valid_sync              "Crossings"
  u_rays_sync                     "Crossings"
  u_fill_error_sync               "Crossings"
  u_core_reset_sync               "Crossings"
}
set prefixes [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} \
  [dict keys $units]]

proc unit_of {name} {
  global units prefixes
  set name [string map {\\ {}} $name]
  regsub {^\$flatten} $name {} name
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0 || [string first "$prefix\[" $name] == 0} {
      return [dict get $units $prefix]
    }
  }
  return "Top level"
}

proc selected {args} {
  set names [string trim [tee -q -s result.string select -list {*}$args]]
  if {$names eq ""} { return {} }
  return [lmap line [split $names "\n"] {lindex [split $line /] end}]
}

proc tally {counts key names} {
  foreach name $names {
    dict incr counts [list [unit_of $name] $key]
  }
  return $counts
}

flatten -noscopeinfo
set counts [dict create]
set counts [tally $counts cells [selected $top/t:* $top/t:fakeram* %d]]
set counts [tally $counts flops [selected $top/t:DFF*]]
set counts [tally $counts gates [selected $top/t:ICG*]]
set counts [tally $counts macros [selected $top/t:fakeram*]]

# The flow's own flat netlist, for comparison
design -reset
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}
read_verilog $flat_netlist
hierarchy -top $top
set flat_cells [llength [selected $top/t:* $top/t:fakeram* %d]]
set flat_flops [llength [selected $top/t:DFF*]]

# Table
# A unit with neither cells nor macros means that an instance was renamed.
set order {}
foreach unit [concat [dict values $units] [list "Top level"]] {
  if {[lsearch -exact $order $unit] < 0} { lappend order $unit }
  if {![dict exists $counts [list $unit cells]] && ![dict exists $counts [list $unit macros]]} {
    error "unit sizes: nothing in unit '$unit'"
  }
}

set rows {}
set report [open $work_dir/unit_sizes.rpt w]
puts $report [format "%-20s %8s %7s %8s %6s" unit cells share flops gates]
array set total {cells 0 flops 0 gates 0}
foreach unit $order {
  foreach key {cells flops gates} {
    set value($key) 0
    if {[dict exists $counts [list $unit $key]]} { set value($key) [dict get $counts [list $unit $key]] }
    incr total($key) $value($key)
  }
  lappend rows [list $unit $value(cells) $value(flops) $value(gates)]
}
foreach row $rows {
  lassign $row unit cells flops gates
  puts $report [format "%-20s %8d %6.1f%% %8d %6d" $unit $cells [expr {100.0 * $cells / $total(cells)}] \
    $flops $gates]
}
puts $report [format "%-20s %8d %7s %8d %6d" total $total(cells) "" $total(flops) $total(gates)]
puts $report [format "%-20s %8d %7s %8d" "flat netlist" $flat_cells "" $flat_flops]
puts $report [format "%-20s %+7.2f%% %7s %+7.2f%%" "difference" \
  [expr {100.0 * ($total(cells) - $flat_cells) / $flat_cells}] "" \
  [expr {100.0 * ($total(flops) - $flat_flops) / $flat_flops}]]
close $report
set handle [open $work_dir/unit_sizes.rpt]
puts [read $handle]
close $handle
