# Monreale-DMC sign-off, revision 2

include = ["signoff/monreale_dmc.limits.toml", "signoff/monreale_dmc.common.toml"]
design = "design.json"

[vars]
variant = "rev2"

# Revision 2 is the routed base of release 1.3 with its patch on the spares, and the
# patch is proved against the synthesized revision-2 RTL.
[files]
synth = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/6_final.gds"

[frozen]
start = "build/orfs/results/ihp-sg13g2/monreale_dmc/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 2 is a metal-only change on release 1.3's base layers; Metal5 changes where u_sequencer/beat_count[2], which revision 2 reads, is routed again"

# Committed hand-off views, built again by make views
[[rebuilt]]
committed = "views/monreale_dmc.lef"
built = "build/views/monreale_dmc.lef"

[[rebuilt]]
committed = "views/monreale_dmc_slow.lib"
built = "build/views/monreale_dmc_slow.lib"

[[rebuilt]]
committed = "views/monreale_dmc_fast.lib"
built = "build/views/monreale_dmc_fast.lib"

[[rebuilt]]
committed = "views/monreale_dmc_func.sdc"
built = "build/views/monreale_dmc_func.sdc"

[[rebuilt]]
committed = "views/monreale_dmc_shift.sdc"
built = "build/views/monreale_dmc_shift.sdc"

[[rebuilt]]
committed = "views/monreale_dmc_scan_chains.txt"
built = "build/views/monreale_dmc_scan_chains.txt"
