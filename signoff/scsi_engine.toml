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

# The next release must keep release 1.4's pins and outline. Its base is rebuilt from commit
# 4126cdd by that release's own flow (make release-base), byte for byte the release's layout.
[frozen]
start = "build/release_1.4/build/scsi_engine/9_final.def"
keep = ["pins", "outline"]
