# Late scan enable for path-classes-fault

# Let scan_en change 39 ns after the clock, one ns before the capture edge
set_input_delay {*}[at_mean_arrival clk] -max 39.0 [get_ports scan_en]
