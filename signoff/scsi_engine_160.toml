include = ["signoff/scsi_engine.limits.toml", "signoff/scsi_engine.common.toml", "signoff/power_sources.toml"]
design = "designs/scsi_engine_160.json"

# The 160 MHz grade: the same RTL, constraints and flow with core_clk at 6.25 ns, built from
# synthesis on in a folder of its own (make route-160). The fill's timing run names the DEF that
# carries the fill as ground wires (-D layout=9_final_fill_grounded, --only parasitics or slack).
[vars]
layout = "9_final"

[files]
synth = "build/scsi_engine_160/synth/scsi_engine.v"
def = "build/scsi_engine_160/$layout.def"
gds = "build/scsi_engine_160/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "6.25" }

# The grade's period. For each key the first matching [[timing.clock]] entry binds, and the
# limits' core_clk entry (7.3 ns, with its 0.219 ns of setup uncertainty) comes first, so the
# grade's 6.25 ns is held by this goal on the sign-off's period figure, beside the design
# description's target_ns.
[[goal]]
figure = "period_ns"
max = 6.25

# The grade drops into the base's slot of the chip: its pins and outline are those of the latest
# release's base, release 1.7's. That base is rebuilt from commit e84a832 by that release's own
# flow (make release-base), byte for byte the release's layout.
[frozen]
start = "build/release_1.7/build/scsi_engine/9_final.def"
keep = ["pins", "outline"]
