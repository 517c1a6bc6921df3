# Monreale-DMC sign-off, revision 3 at 120 MHz

# The grade's own limits come first, so that its clock periods bind.
include = ["signoff/monreale_dmc_120.limits.toml", "signoff/monreale_dmc.limits.toml",
           "signoff/monreale_dmc_120.common.toml",
           "signoff/monreale_dmc_120.layout.toml"]
name = "monreale_dmc_120"
design = "build/grade_120/design.json"

[vars]
variant = "grade_120_rev3"
# The hand-off GDS carries the fill, which make grade-fill adds to the routed layout
gds = "build/fill/$variant/monreale_dmc_filled.gds"
