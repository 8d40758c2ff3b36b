include = ["signoff/scsi_engine.limits.toml", "signoff/scsi_engine.common.toml", "signoff/power_sources.toml"]
design = "designs/scsi_engine_eco.json"

# A round other than the last is judged with -D round=round_N. The fill's timing runs name the DEF
# that carries the fill as ground wires (-D form=_fill_grounded, --only parasitics or slack).
[vars]
round = "final"
form = ""

[files]
synth = "build/scsi_engine/synth/scsi_engine.v"
def = "build/scsi_engine_eco/$round$form.def"
gds = "build/scsi_engine_eco/$round.gds"

[[mode]]
name = "func"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "7.0" }

[[mode]]
name = "shift"
sdc = ["constraints/scsi_engine.sdc"]
vars = { CORE_PERIOD = "7.0" }

# The ECO's period. For each key the first matching [[timing.clock]] entry binds, and the
# limits' core_clk entry (7.3 ns) comes first, so the ECO's 7.0 ns is held by this goal on
# the sign-off's period figure, beside the design description's target_ns.
[[goal]]
figure = "period_ns"
max = 7.0

[frozen]
start = "build/scsi_engine/9_final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
