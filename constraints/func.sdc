# Monreale-DMC functional mode

# Core and register clocks
create_clock -name clk -period 9.43 [get_ports clk]
create_clock -name s_axil_aclk -period 18.86 [get_ports s_axil_aclk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver the two clock pins up to pin_skew apart, so every path
# between the domains carries that allowance on top of the clock uncertainty.
set pin_skew 0.10
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
    set_clock_uncertainty -setup [expr {0.28 + $pin_skew}] -from $launch -to $capture
    set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from $launch -to $capture
}

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan and test pins low in function. The flow sets SCAN_ENABLE_FREE
# to 1 to leave scan_en free, so that it also repairs hold on the shift
# paths. test_mode stays low there, because it only selects the reset bypass.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {!$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# OCV derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival s_axil_aclk]

# Pixel input
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_outside -max 3.8 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

# Pixel output
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_outside -max 4.7 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# AXI4-Lite port
set register_inputs [get_ports {
    s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
}]
set register_outputs [get_ports {
    s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
    s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]
set_input_delay {*}$register_outside -max 9.4 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 9.4 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Resets
# Both resets are asynchronous. Each reaches the first stage of its own
# synchronizer and clears the valid flip-flops of its port at once. Bound
# the route from the pin to 4 ns, under half a core cycle, and drop the hold
# and removal checks. A synchronizer does not need them, and the valid
# flip-flops load 0 at the first two edges after the pin rises, while the
# synchronized reset still holds them. The input delays count from the clock
# edge itself, since no budget applies.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock s_axil_aclk 0.0 [get_ports s_axil_aresetn]
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]

# Scan ports
# Chains 0 to 6 hold the clk flip-flops and chain 7 the s_axil_aclk ones.
# The scan ports carry no data in function, and their small budgets only
# keep every path through them constrained.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$register_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan enable when the flow leaves it free
if {$scan_enable_free} {
    set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}
