# Global-route estimate of congestion, with the demand at the mouths of the macro channels

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file [file rootname $::env(OUT)].markers.rpt

# Channel mouths
# A mouth is the spine side of a channel. Every horizontal guide that crosses it takes one track of Metal3 or Metal5.
proc macro_box {channel wrapper} {
    set inst [[ord::get_db_block] findInst "u_channel${channel}.${wrapper}.u_macro"]
    if {$inst eq "NULL"} {
        foreach candidate [[ord::get_db_block] getInsts] {
            if {[string match "u_channel${channel}?${wrapper}?u_macro" [$candidate getName]]} { set inst $candidate }
        }
    }
    return [$inst getBBox]
}

set adjustment {Metal3 0.5 Metal5 0.15}
set out [open $::env(OUT) w]
puts $out [format "%-22s %7s %7s %7s %7s" mouth height nets tracks usage]
foreach {label below above} {channel_1 u_queue_a u_queue_b channel_2 u_queue_c u_nexus} {
    foreach channel {0 1} {
        set low [[macro_box $channel $below] yMax]
        set high [[macro_box $channel $above] yMin]
        if {$channel == 0} {
            set x [expr {max([[macro_box $channel $below] xMax], [[macro_box $channel $above] xMax])}]
        } else {
            set x [expr {min([[macro_box $channel $below] xMin], [[macro_box $channel $above] xMin])}]
        }
        set crossing 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} continue
            foreach guide [$net getGuides] {
                set layer [[$guide getLayer] getName]
                if {![dict exists $adjustment $layer]} continue
                set box [$guide getBox]
                if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $low && [$box yMin] < $high} {
                    incr crossing
                }
            }
        }
        set height [expr {double($high - $low) / $dbu}]
        set tracks 0
        dict for {layer share} $adjustment {
            set tracks [expr {$tracks + int($height / 0.42 * (1.0 - $share))}]
        }
        puts $out [format "%-22s %7.1f %7d %7d %6.0f%%" "$label [lindex {west east} $channel]" $height $crossing $tracks \
            [expr {100.0 * $crossing / $tracks}]]
    }
}
close $out
