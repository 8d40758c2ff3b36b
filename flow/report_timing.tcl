# Setup and hold at the slow corner after placement, at the period in CORE_PERIOD

source flow/load.tcl
estimate_parasitics -placement

set out [open $::env(OUT) w]
puts $out "period_ns [format %.2f $::env(CORE_PERIOD)]"
puts $out "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $out "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $out "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $out "setup_violations [sta::endpoint_violation_count max]"
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $::env(OUT)
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(OUT)
