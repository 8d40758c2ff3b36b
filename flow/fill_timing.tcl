# Cost of the fill: timing of a final database with its fill and with the fill taken out
#
# Both extractions are the flow's, at each corner's wire capacitance; the fill is removed in memory
# only.

source flow/load.tcl
set out [open $::env(OUT) w]
puts $out "period_ns $::env(CORE_PERIOD)"

proc slack_line {out label} {
    foreach corner {slow fast} {
        puts $out [format "%s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
}

set block [ord::get_db_block]
set fills [$block getFills]
if {![llength $fills]} {
    error "fill_timing: $::env(IN) holds no fill"
}
puts $out "fill_shapes [llength $fills]"
set work [file rootname $::env(OUT)]
extract_corners $work.filled
slack_line $out filled

foreach fill $fills {
    odb::dbFill_destroy $fill
}
extract_corners $work.unfilled
slack_line $out unfilled
close $out
foreach corner {slow fast} {
    file delete $work.unfilled_$corner.spef $work.filled_$corner.spef
}
