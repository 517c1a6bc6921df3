# Monreale-DMC sign-off, revision 3

include = ["signoff/monreale_dmc.limits.toml", "signoff/monreale_dmc.common.toml",
           "signoff/monreale_dmc.layout.toml"]
design = "design.json"

[vars]
variant = "rev3"
# The hand-off GDS carries the fill, which make fill adds to the routed layout
gds = "build/fill/$variant/monreale_dmc_filled.gds"
