include = "signoff/scsi_engine.limits.toml"
design = "design.json"

[files]
synth = "build/scsi_engine/synth/scsi_engine.v"
def = "build/scsi_engine/final/scsi_engine.def"
gds = "build/scsi_engine/final/scsi_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "7.3" }

[[mode]]
name = "shift"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "7.3" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow after global placement"

# Port budgets in the other mode
# The SDC gives every port a delay in both modes; these keep each one to the
# budget of its own mode, so no port goes unconstrained in either.
[[timing.port]]
name = ["xcvr0_*", "xcvr1_*"]
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["host0_*", "host1_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
