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

# Release 1.2 is built again from synthesis with the fixed RTL, on release 1.1's floorplan, pins,
# outline and clock tree settings. It must keep that release's pins and outline (make release-base).
[frozen]
start = "build/scsi_engine_r11/9_final.def"
keep = ["pins", "outline"]
