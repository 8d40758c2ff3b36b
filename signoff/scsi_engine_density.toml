# Density of the base's GDS by the kit's density rules, with its fill
#
# The configurations of record leave the density rules out: TopMetal2 is the chip's layer, which
# the block must not draw, so its minimum density (TM2.c) can't be met inside the block. This
# configuration runs the kit's DRC with the density rules on the same GDS (make density), and its
# row in signoff/pending holds TM2.c alone. The configuration of record runs the extra rules on
# this GDS, so this one leaves them out.
include = ["signoff/scsi_engine.toml"]
name = "scsi_engine_density"

[decks]
density = true
extra_rules = false
