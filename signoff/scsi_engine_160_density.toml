# Density of the 160 MHz grade's GDS by the kit's density rules, with its fill
#
# As signoff/scsi_engine_density.toml for the base: TopMetal2's minimum (TM2.c) is the chip's,
# and stands alone in this configuration's row of signoff/pending.
include = ["signoff/scsi_engine_160.toml"]
name = "scsi_engine_160_density"

[decks]
density = true
extra_rules = false
