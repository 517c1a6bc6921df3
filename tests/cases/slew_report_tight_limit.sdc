# Functional constraints with a slew limit that no routed block meets

source constraints/func.sdc

set_max_transition 0.1 [current_design]
