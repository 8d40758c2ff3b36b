# Timing of a final database with and without the metal fill that the chip may add over it
#
# The block is delivered without metal fill. This session extracts the layout as it is, then adds
# fill by the platform's fill rules (FILL_RULES) over the core, in memory only, extracts again and
# reports both, so that the chip team knows what fill costs the block's paths.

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

set work [file rootname $::env(OUT)]
extract_corners $work.unfilled
slack_line $out unfilled

density_fill -rules $::env(FILL_RULES)
set count 0
foreach fill [[ord::get_db_block] getFills] {
    incr count
}
if {$count == 0} {
    error "fill_timing: the fill rules added no shape"
}
puts $out "fill_shapes $count"
extract_corners $work.filled
slack_line $out filled
close $out
foreach corner {slow fast} {
    file delete $work.unfilled_$corner.spef $work.filled_$corner.spef
}
