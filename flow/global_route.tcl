# Global routing, repair on routed wires, antenna diodes and fill

source flow/load.tcl
unset_case_analysis [get_ports {scan_en test_mode}]

# Metal2 and Metal3 carry most pin access, so the router keeps more of them in hand.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(OUT).congestion.rpt

proc slack_line {label} {
    puts [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f, setup misses %d" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count max]]
}

estimate_parasitics -global_routing
slack_line "global route"

# Repair on routed wires
# The sign-off times the slow corner's wires at 1.12 times the capacitance estimated here, so
# slews are repaired with 10% in hand.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
slack_line "after repair"

# Antennas and fill
repair_antennas $::env(ANTENNA_CELL)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT).odb
write_def $::env(OUT).def
