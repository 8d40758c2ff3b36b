# Hold buffers of a final database, and how many of them sit on paths near the setup limit
#
# IN is the database and OUT the report. The hold repair names its buffers hold*. Each buffer's
# setup slack is the worst of the paths through its output, at the slow corner of the flow's own
# extraction, at the period of the constraints (CORE_PERIOD where the environment gives one). NEAR_NS is
# the setup slack below which a buffer counts as near.

source flow/load.tcl
extract_corners [file rootname $::env(OUT)]

set near $::env(NEAR_NS)
set total 0
set near_count 0
set worst 1e9
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "hold*" $name]} { continue }
    incr total
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
    if {[llength $outputs] != 1} {
        error "hold_buffers: $name has [llength $outputs] outputs"
    }
    set slack [get_property [lindex $outputs 0] slack_max]
    if {$slack eq "" || ![string is double $slack]} {
        error "hold_buffers: no setup slack through $name"
    }
    if {$slack < $worst} { set worst $slack }
    if {$slack < $near} {
        incr near_count
    }
}
if {$total == 0} {
    error "hold_buffers: no hold buffer in $::env(IN)"
}

set out [open $::env(OUT) w]
puts $out [format "period_ns %.2f" [get_property [get_clocks core_clk] period]]
puts $out "hold_buffers $total"
puts $out [format "hold_buffers_within_%.2f_ns_of_setup %d" $near $near_count]
puts $out [format "worst_setup_slack_through_a_hold_buffer_ns %.3f" $worst]
puts $out [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
close $out
