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

# The base keeps the pins and outline of the releases before it. Release 1.5's base is release
# 1.4's layout byte for byte, and the sign-off refuses a start that is the final layout itself, so
# the check starts from release 1.3's base, which release 1.4 was held to. That base is rebuilt
# from commit 444e878 by that release's own flow (make signoff, or make release-base RELEASE=1.3),
# byte for byte the release's layout. The 160 MHz grade is held to release 1.4's.
[frozen]
start = "build/release_1.3/build/scsi_engine/9_final.def"
keep = ["pins", "outline"]
