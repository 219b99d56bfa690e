# Raycaster constraints for the functional and scan shift modes (ps, fF)

# Mode
# Sign-off names the mode and holds the test pins in it. The flow reads this file with no
# mode, which times the functional clocks with scan_en and scan_mode free, so that shift
# paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set test_pins_held 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set test_pins_held 1
} else {
  set mode func
  set test_pins_held 0
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not '$mode'"
}

# clk_core
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
if {$mode eq "shift"} {
  set fabric_period 10000
} else {
  set fabric_period 2000
}
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
if {$test_pins_held && $mode eq "shift"} {
  # Shift mode selects the scan inputs of every flop and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode also holds both reset synchronizers released.
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$test_pins_held} {
  # The system ties scan_en low outside test.
  set_case_analysis 0 [get_ports scan_en]
  # The system ties scan_mode low outside test, so the reset pins reach their synchronizers.
  set_case_analysis 0 [get_ports scan_mode]
}

# Port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they carry twice the usual derate.
foreach macro {fakeram_256x64 fakeram7_256x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fabric]

# Ray intake and hit output
set neighbour_inputs [get_ports {ray_valid ray_data[*] hit_ready}]
set neighbour_outputs [get_ports {ray_ready hit_valid hit_data[*]}]
set_input_delay {*}$core_arrival -max 400 $neighbour_inputs
set_input_delay {*}$core_arrival -min 0 $neighbour_inputs
set_output_delay {*}$core_arrival -max 400 $neighbour_outputs
set_output_delay {*}$core_arrival -min 0 $neighbour_outputs

# AXI4 read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_rready}]
set_input_delay {*}$core_arrival -max 550 $axi_inputs
set_input_delay {*}$core_arrival -min 0 $axi_inputs
set_output_delay {*}$core_arrival -max 550 $axi_outputs
set_output_delay {*}$core_arrival -min 0 $axi_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# Scan ports
# The tester gets a fifth of each clock period outside the block, 2 ns at the 100 MHz shift
# clock. Chains 0 to 15 run on clk_core and chain 16 on clk_fabric, and scan_en reaches both.
set core_scan_budget [expr {0.2 * $core_period}]
set fabric_scan_budget [expr {0.2 * $fabric_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$fabric_arrival -max $fabric_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_arrival -max $fabric_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[16]}]
set_input_delay {*}$core_arrival -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_arrival -max $fabric_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_arrival -min 0 -add_delay [get_ports scan_en]
if {!$test_pins_held} {
  # Only the flow sees scan_en switch, since both sign-off modes hold it. Its arrival on one
  # clock times only that clock's flops, because each chain shifts on its own clock.
  set_false_path -from [get_clocks clk_fabric] -through [get_ports scan_en] -to [get_clocks clk_core]
  # The same holds for the core arrival against the fabric chain.
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fabric]
  # scan_en is tied low in function and moves only between shift and capture, which run at
  # the 100 MHz test clock, so its setup check gets one test period (10 core or 5 fabric
  # cycles). The hold checks stay at the launch edge, where the shift paths need them.
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk_core]
  set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk_core]
  set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk_fabric]
  set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk_fabric]
}

# Resets
# rst_core_n and rst_fabric_n assert asynchronously and are released through their own
# synchronizers, so they keep only a bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# Neither reset pin has a hold check, because the synchronizers take the release.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Crossings from clk_core to clk_fabric
# Every crossing is a two-flop synchronizer or a word held still under a synchronized
# handshake. One core period bounds the skew between the bits of such a word.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# A crossing has no hold check, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Crossings from clk_fabric to clk_core
# The same holds the other way, where the shadow copy waits two core cycles in the request
# synchronizer before the core captures it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# No hold check here either, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
