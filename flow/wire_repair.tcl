# Long wires after placement

# Split every net longer than 500 um
# Where a lane's blend logic follows its register-file slice, an X1 gate can drive a
# flip-flop 850 um away that stays beside its own loads. The placement estimate reads
# such nets under the slew margin, while coupling on the routed wire takes them to 80%
# of the limit. At 0.27 fF/um, the most that run 7's routed nets showed, an X1 driver
# over 500 um stays at 70% of the limit.
repair_design -max_wire_length 500 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -match_cell_footprint -verbose
