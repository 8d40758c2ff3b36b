# Timing of the routed base at another period, and the cells that a setup repair would add or change

source flow/load.tcl

# The sign-off's own parasitics, one file a corner, where a run has left them
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
} else {
    extract_corners [file rootname $::env(OUT)]
}
set block [ord::get_db_block]

proc cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0} {
            incr count
        }
    }
    return $count
}

set out [open $::env(OUT) w]
puts $out "period_ns $::env(CORE_PERIOD)"
foreach corner {slow fast} {
    puts $out [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
puts $out "setup_failing_endpoints [sta::endpoint_violation_count max]"
puts $out "hold_failing_endpoints [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > [file rootname $::env(OUT)].paths.rpt

# Trial repair
# The routed wires stay as extracted, so the count is a first estimate of an ECO round's reach.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set base_cells [cell_count]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.0
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
foreach corner {slow fast} {
    puts $out [format "after_trial %s setup_wns_ns %.3f setup_tns_ns %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
}
puts $out "base_cells_without_fill $base_cells"
puts $out "trial_added $added"
puts $out "trial_resized $changed"
puts $out "trial_removed $removed"
puts $out [format "trial_touched_pct %.2f" [expr {100.0 * ($added + $changed + $removed) / $base_cells}]]
close $out
