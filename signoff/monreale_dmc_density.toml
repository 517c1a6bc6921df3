# Monreale-DMC density sign-off, revision 3 at 106 MHz with its fill

include = ["signoff/monreale_dmc.limits.toml", "signoff/monreale_dmc.common.toml",
           "signoff/monreale_dmc.layout.toml"]
name = "monreale_dmc_density"
design = "design.json"

[vars]
variant = "rev3"
gds = "build/fill/$variant/monreale_dmc_filled.gds"

# The kit's density rules on the filled GDS
# TopMetal2 belongs to the chip, so its global minimum stays open in signoff/pending.
[decks]
density = true
