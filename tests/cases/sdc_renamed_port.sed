# Rename s_axis_tuser, which the netlist does not know by the new name
s/get_ports {s_axis_tuser}/get_ports {s_axis_frame_start}/g
