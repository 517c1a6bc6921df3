# Monreale-DMC density sign-off, revision 3 at 120 MHz with its fill

include = ["signoff/monreale_dmc_120.limits.toml", "signoff/monreale_dmc.limits.toml",
           "signoff/monreale_dmc_120.common.toml",
           "signoff/monreale_dmc_120.layout.toml"]
name = "monreale_dmc_120_density"
design = "build/grade_120/design.json"

[vars]
variant = "grade_120_rev3"
gds = "build/fill/$variant/monreale_dmc_filled.gds"

# The kit's density rules on the filled GDS
# TopMetal2 belongs to the chip, so its global minimum stays open in signoff/pending.
[decks]
density = true
