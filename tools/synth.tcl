# Synthesis of scsi_engine with gatesyn, run from the project's root
# Settings come from tools/tools.mk through the environment.

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Cells left to later steps
# Every register maps to sg13g2_dfrbpq_1 so that the layout can swap it for sg13g2_sdfrbpq_1 pin for pin.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# Registers as written
# Constant and equal registers stay, so that the sign-off's RTL check pairs every register with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept apart for the per-unit cell report only
# Logic is still optimised across the borders, and the netlist of record is built without this.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
    set_keep_hierarchy -all -across
}

# Sources
set sources {}
foreach line [split [read [open $::env(SYNTH_FILE_LIST)]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
read_rtl -top $::env(SYNTH_TOP) {*}$sources
set ::SYNTHESIS 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_clock_gating -cells sg13g2_slgcp_1
synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/$::env(SYNTH_TOP).v
