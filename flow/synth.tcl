# Raycaster synthesis at the slow corner (yosys -c)

yosys -import

set top raycaster
if {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne ""} { set top $::env(DESIGN_TOP) }
set netlist build/raycaster/1_synth.v
if {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne ""} { set netlist $::env(SYNTH_NETLIST) }
set report build/raycaster/1_synth.rpt
if {[info exists ::env(SYNTH_REPORT)] && $::env(SYNTH_REPORT) ne ""} { set report $::env(SYNTH_REPORT) }
set work_dir [file dirname $netlist]
file mkdir $work_dir

# Sources
# The list in design.json is kept by the integrator, so the glob serves only until it exists.
if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
  set rtl_files [string trim $::env(RTL_FILES)]
} elseif {[file exists design.json]} {
  set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
} else {
  set rtl_files [lsort [glob rtl/*.sv]]
}
if {![llength $rtl_files]} { error "no RTL files to read" }

# Slow-corner libraries
# LVT comes first so that flops, clock gates and ties are LVT. ABC reads plain text, so the
# compressed views are unpacked into the build folder.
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

# Cells the flow must never pick
# DFFHQx4 has no scan twin, the x1p and xp sizes crowd the routing, and scan flops and clock
# gates come only from the RTL and the scan swap.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# Elaboration
set blackboxes {}
foreach cell {ICGx2_ASAP7_75t_L fakeram_256x64 fakeram7_256x256} {
  lappend blackboxes --blackboxed-module $cell
}
read_slang --ignore-assertions --top $top {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# No adder map and no early ABC pass: the final ABC run sees whole adders and multipliers.
synth -flatten -booth -top $top -run :fine
synth -top $top -run fine: -noabc
opt -purge

# Flops
# Flops are renamed after the register they hold, so equivalence can match them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# Logic mapping
# ABC maps against all three Vt flavours with the dch and map script. On the unplaced
# netlist it met the clock where the platform's speed script and the Yosys default did not.
# The script has no step that reads a delay target, so -D 1000 sets nothing here.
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
  -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $netlist

# Reports
# The macros are left out of the area, which then counts standard cells only.
set stat_args {}
foreach lib $cell_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $work_dir/1_synth_stat.txt stat {*}$stat_args

proc count_cells {pattern} {
  set names [string trim [tee -q -s result.string select -list $pattern]]
  if {$names eq ""} { return 0 }
  return [llength [split $names "\n"]]
}
set macros [count_cells t:fakeram*]
set cells [expr {[count_cells t:*] - $macros}]
set flops [count_cells t:DFF*]
set gates [count_cells t:ICG*]
set slvt [count_cells t:*_ASAP7_75t_SL]

set area ""
set handle [open $work_dir/1_synth_stat.txt]
foreach line [split [read $handle] "\n"] {
  regexp {Chip area for (?:top )?module '\\?[^']*':\s+([0-9.]+)} $line -> area
}
close $handle
if {$area eq ""} { error "no chip area in $work_dir/1_synth_stat.txt" }

set handle [open $report w]
puts $handle "Synthesis of $top at the slow corner"
puts $handle [format "%-26s %d" "standard cells" $cells]
puts $handle [format "%-26s %.1f" "standard-cell area (um2)" $area]
puts $handle [format "%-26s %d" "flops" $flops]
puts $handle [format "%-26s %d" "clock gates" $gates]
puts $handle [format "%-26s %d (%.1f%%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $handle [format "%-26s %d" "macros" $macros]
close $handle
