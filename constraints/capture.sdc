# Monreale-DMC scan capture mode

# Tester clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name s_axil_aclk -period 40.0 [get_ports s_axil_aclk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester pulses both clock pins in the capture cycle, up to pin_skew
# apart, so the paths between the domains are timed with that allowance.
set pin_skew 0.10
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
    set_clock_uncertainty -setup [expr {0.28 + $pin_skew}] -from $launch -to $capture
    set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from $launch -to $capture
}

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Capture with the synchronizers bypassed
# make path-classes sets CAPTURE_SCAN_ENABLE_FREE to 1 to time the scan
# enable network from the input window in a session of its own.
set capture_scan_enable_free [expr {[info exists ::env(CAPTURE_SCAN_ENABLE_FREE)] && $::env(CAPTURE_SCAN_ENABLE_FREE)}]
if {!$capture_scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 1 [get_ports test_mode]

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

# Tester budgets
# The tester drives every input within tester_input after the mean clock
# arrival and strobes every output tester_output before the next one.
set tester_input 10.0
set tester_output 10.0

# Resets
# The bypass takes each pin to the synchronous reset of its logic, and
# s_axil_aresetn also reaches a few clk flip-flops. Every reset flip-flop
# samples it at its data pin, so the tester's reset is timed as data there,
# and by recovery and removal at the valid flip-flops that each pin clears.
set_input_delay {*}$core_outside -max $tester_input [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_outside -max $tester_input [get_ports s_axil_aresetn]
set_input_delay {*}$register_outside -min 0.0 [get_ports s_axil_aresetn]

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on s_axil_aclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $tester_input $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $tester_output $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$register_outside -max $tester_input [get_ports {scan_in[7]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_outside -max $tester_output [get_ports {scan_out[7]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan enable when path-classes leaves it free
if {$capture_scan_enable_free} {
    set_input_delay {*}$core_outside -max $tester_input [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}

# Pixel ports
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_input_delay {*}$core_outside -max $tester_input $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max $tester_output $pixel_outputs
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
set_input_delay {*}$register_outside -max $tester_input $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max $tester_output $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs
