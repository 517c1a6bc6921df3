# Monreale-DMC layout settings of the 120 MHz grade

# Design
# The grade takes release 1.5's settings with its own constraints and placement hook.
export SDC_FILE = $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/constraints/grade_120/func.sdc
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement
# The SRAM capture registers go to their macro pins before repair (flow/capture_place.tcl).
export PRE_RESIZE_TCL = $(MONREALE_FLOW_DIR)/grade_pre_resize.tcl
