# Pilchard-DPL timing constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow reads this file with no mode and gets the
# functional clocks with scan_en left free, so that shift paths are repaired too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "pilchard_dpl.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 5000.0
  set aclk_period 5000.0
} else {
  set clk_period 946.9
  set aclk_period 1893.8
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Scan enable
# Scan enable is low in functional mode, so the scan muxes and the test
# enables of the clock gates are out of every functional path. In shift mode
# it is left free with the shift budget of the other inputs, so that its own
# paths and both the shift and the capture paths are timed at the shift clock.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set reset_ports [get_ports {rst_n aresetn}]
set pixel_inputs [get_ports pix_in_*]
set pixel_outputs [get_ports pix_out_*]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid frame_irq}]
set scan_clk_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_aclk_inputs [get_ports {scan_in[0]}]
set scan_aclk_outputs [get_ports {scan_out[0]}]

set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Budgets in shift mode
if {$mode eq "shift"} {
  set_input_delay {*}$clk_outside -max 2000 [concat $pixel_inputs $scan_clk_inputs]
  set_input_delay {*}$clk_outside -min 0 [concat $pixel_inputs $scan_clk_inputs]
  set_output_delay {*}$clk_outside -max 2000 [concat $pixel_outputs $scan_clk_outputs]
  set_output_delay {*}$clk_outside -min 0 [concat $pixel_outputs $scan_clk_outputs]
  set_input_delay {*}$aclk_outside -max 2000 [concat $axi_inputs $scan_aclk_inputs]
  set_input_delay {*}$aclk_outside -min 0 [concat $axi_inputs $scan_aclk_inputs]
  set_output_delay {*}$aclk_outside -max 2000 [concat $axi_outputs $scan_aclk_outputs]
  set_output_delay {*}$aclk_outside -min 0 [concat $axi_outputs $scan_aclk_outputs]
}

# Pixel in, west edge
if {$mode ne "shift"} {
  set_input_delay {*}$clk_outside -max 430 $pixel_inputs
  set_input_delay {*}$clk_outside -min 0 $pixel_inputs
}

# Pixel out, east edge
if {$mode ne "shift"} {
  set_output_delay {*}$clk_outside -max 380 $pixel_outputs
  set_output_delay {*}$clk_outside -min 0 $pixel_outputs
}

# AXI4-Lite and frame interrupt, south edge
if {$mode ne "shift"} {
  set_input_delay {*}$aclk_outside -max 1000 $axi_inputs
  set_input_delay {*}$aclk_outside -min 0 $axi_inputs
  set_output_delay {*}$aclk_outside -max 1000 $axi_outputs
  set_output_delay {*}$aclk_outside -min 0 $axi_outputs
}

# Scan ports at the functional clocks
if {$mode ne "shift"} {
  set_input_delay {*}$clk_outside -max 200 $scan_clk_inputs
  set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
  set_output_delay {*}$clk_outside -max 200 $scan_clk_outputs
  set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
  set_input_delay {*}$aclk_outside -max 200 $scan_aclk_inputs
  set_input_delay {*}$aclk_outside -min 0 $scan_aclk_inputs
  set_output_delay {*}$aclk_outside -max 200 $scan_aclk_outputs
  set_output_delay {*}$aclk_outside -min 0 $scan_aclk_outputs
}

# Scan enable in the flow
# scan_en changes only between shift and capture, under the 5 ns shift clock.
# The flow gives its paths five clk or three aclk cycles, so that its tree is
# built for the shift period and not for the functional one. The hold checks
# return to the launch edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup 3 -from [get_ports scan_en] -to [get_clocks aclk]
  set_multicycle_path -hold -end 2 -from [get_ports scan_en] -to [get_clocks aclk]
}

# Resets
# rst_n and aresetn are asserted asynchronously and reach only the set pins
# of their synchronizers' flops: rst_n in both domains, aresetn in aclk's.
# Their delay to those pins is bounded to one clk period and has no hold
# requirement.
set_max_delay 946.9 -ignore_clock_latency -from $reset_ports
# The assertion of an asynchronous reset has no hold relation to any clock.
set_false_path -hold -from $reset_ports
