# Capture registers, reset delays, tie cells and spare cells ahead of repair

source $::env(MONREALE_FLOW_DIR)/capture_place.tcl
source $::env(MONREALE_FLOW_DIR)/reset_hold.tcl
source $::env(MONREALE_FLOW_DIR)/pre_resize.tcl
