include = ["signoff/scsi_engine.limits.toml", "signoff/scsi_engine.common.toml", "signoff/power_sources.toml"]
design = "design.json"

# The layout's DEF. The fill's timing runs name the DEF that carries the fill as ground wires
# (-D layout=9_final_fill_grounded, --only parasitics or slack); every other run reads the final DEF.
[vars]
layout = "9_final"

[files]
synth = "build/scsi_engine/synth/scsi_engine.v"
def = "build/scsi_engine/$layout.def"
gds = "build/scsi_engine/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "7.3" }

[[mode]]
name = "shift"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "7.3" }

# The base keeps the pins and outline of the release before it, whose base make release-base
# rebuilds from that release's commit by its own flow, byte for byte. The 160 MHz grade is held
# to the same base.
[frozen]
start = "build/release_1.7/build/scsi_engine/9_final.def"
keep = ["pins", "outline"]
