# Classes that match no path

# Name a lane register that synthesis never made
lappend classes {"lane R9 rounding" func {} {} {{pins {^u_lane[01]/r9_rounded\[} {^D$}}}}

# Ask for a path through pixel registers that always break it
lappend classes {"pixel in to pixel out" func {{ports {s_axis_tdata*}}} {} {{ports {m_axis_tdata*}}}}
