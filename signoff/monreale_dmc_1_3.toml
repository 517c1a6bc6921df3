# Monreale-DMC sign-off, release 1.3

# The base layers of revision 2, with revision 1's sources and bench, which make
# rev1-sources rebuilds in build/rev1.
include = ["signoff/monreale_dmc.limits.toml", "signoff/monreale_dmc.common.toml"]
name = "monreale_dmc_1_3"
design = "build/rev1/signoff_design.json"

[vars]
variant = "base"

[files]
synth = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/6_final.gds"

# Reset crossings
# In func each pin reaches only its synchronizer. Shift holds both resets
# inactive, and capture, which release 1.3 does not time, takes them through the
# test_mode bypass as tester inputs.
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each retimed on both edges by the two flip-flops of dmc_reset_sync on its own clock"
