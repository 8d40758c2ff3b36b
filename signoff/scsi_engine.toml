include = ["signoff/scsi_engine.limits.toml", "signoff/scsi_engine.common.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/scsi_engine/synth/scsi_engine.v"
def = "build/scsi_engine/9_final.def"
gds = "build/scsi_engine/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "7.3" }

[[mode]]
name = "shift"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "7.3" }
