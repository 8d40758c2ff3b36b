# Final database: extracted timing at both corners, netlist and DEF of the routed layout

source flow/load.tcl
extract_corners [file rootname $::env(OUT)]

set out [open $::env(OUT).timing.rpt w]
foreach corner {slow fast} {
    puts $out [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $out "setup_violations [sta::endpoint_violation_count max]"
puts $out "hold_violations [sta::endpoint_violation_count min]"
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(OUT).timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(OUT).timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(OUT).timing.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells [concat $::env(FILL_CELLS)] $::env(OUT).v
