# Worst setup endpoints of a layout stage at the slow corner, each split into where its period goes
#
# IN is the stage's database, CORE_PERIOD the period to time it at, PARASITICS the wires' source
# (placement, global_routing or extract), COUNT the number of endpoints (one path each) and OUT the
# report. The report lists the COUNT worst endpoints, and then the CLASS_COUNT worst of each class
# among the SCAN_COUNT worst endpoints, so that a class behind the worst one is seen too. A path's period is the sum of its launch clock arrival, its data path (cells, hold buffers
# and wires), the setup time and the uncertainty, less the capture clock arrival, the pessimism
# removal and the slack. The cost of the uncommon clock path is the part of both clock arrivals that
# the derates add and the pessimism removal does not give back.

source flow/load.tcl
switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extract        { extract_corners [file rootname $::env(OUT)] }
    default        { error "path_classes: PARASITICS is $::env(PARASITICS), not placement, global_routing or extract" }
}

set count $::env(COUNT)

# Port group of a port, by the limits' groups
proc port_group {name} {
    foreach {pattern group} {xcvr* xcvr host* host csr* csr scan* scan} {
        if {[string match $pattern $name]} { return $group }
    }
    return other
}

proc is_port {pin} {
    return [expr {[get_full_name [$pin instance]] eq ""}]
}

# Whether a pin belongs to a macro (an SRAM)
proc is_macro_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    return [expr {$inst ne "NULL" && $inst ne "" && [[$inst getMaster] isBlock]}]
}

set scan_count $::env(SCAN_COUNT)
set class_count $::env(CLASS_COUNT)
set ends [find_timing_paths -path_delay max -group_path_count $scan_count -endpoint_path_count 1 -sort_by_slack -corner slow]
set rows {}
foreach end $ends {
    lappend rows [list [$end slack] $end]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$scan_count - 1}]]
if {[llength $rows] < $count} {
    error "path_classes: $count endpoints asked for, [llength $rows] found"
}

# Latest clock arrival at the clock pin behind a register's or an SRAM's output, in seconds
# A dual-port SRAM's outputs of port A take its A_CLK and those of port B its B_CLK.
proc clock_pin_arrival {pin} {
    set inst [$pin instance]
    set name [get_full_name $pin]
    set clocks {}
    foreach candidate [get_pins -of_objects $inst] {
        if {[get_property $candidate direction] eq "input" && [get_property $candidate is_register_clock]} {
            lappend clocks $candidate
        }
    }
    if {[llength $clocks] > 1} {
        set port [string index [lindex [split $name /] end] 0]
        set clocks [lsearch -all -inline -glob [lmap clock $clocks {get_full_name $clock}] "*/${port}_CLK"]
        set clocks [get_pins $clocks]
    }
    if {[llength $clocks] != 1} {
        error "path_classes: no single clock pin behind $name"
    }
    return [expr {[get_property [lindex $clocks 0] arrival_max_rise] * 1e-9}]
}

# One path's figures: a dict of its class, stage count, names and the parts of its period
proc path_figures {slack end} {
    set late 1.05
    set early 0.95
    set ns 1e-9
    set points [$end points]
    set start_pin [[lindex $points 0] pin]
    set end_pin [[lindex $points end] pin]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]

    # Launch: the clock arrival at a register's or an SRAM's clock pin, or an input port's delay.
    # The clock-to-output arc (an SRAM's access time) is counted apart from the cells behind it.
    set first [[lindex $points 0] arrival]
    set launch $first
    if {![is_port $start_pin]} {
        set launch [clock_pin_arrival $start_pin]
    }
    set clock_to_output [expr {$first - $launch}]
    set cells 0.0
    set hold_cells 0.0
    set wires 0.0
    set stages [expr {$launch != $first ? 1 : 0}]
    set holds 0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        if {$previous ne ""} {
            set delay [expr {[$point arrival] - [$previous arrival]}]
            set previous_pin [$previous pin]
            if {![is_port $pin] && ![is_port $previous_pin] && [$pin instance] eq [$previous_pin instance]} {
                # An arc through a cell, from its input (or clock) pin to its output
                incr stages
                if {[string match "hold*" [get_full_name [$pin instance]]]} {
                    incr holds
                    set hold_cells [expr {$hold_cells + $delay}]
                } else {
                    set cells [expr {$cells + $delay}]
                }
            } else {
                set wires [expr {$wires + $delay}]
            }
        }
        set previous $point
    }

    set capture [$end target_clk_delay]
    set crpr [$end check_crpr]
    # The setup column holds the library's setup or recovery time, or an output port's delay. The
    # uncertainty is what is left of the required time once the rest is counted.
    set setup [$end margin]
    set required [$end data_required_time]
    set uncertainty [expr {[$end target_clk_time] + $capture + $crpr - $setup - $required}]

    # Clock arrivals without the derates, from a register's clock pin alone
    set clock_ocv 0.0
    if {![is_port $start_pin]} {
        set clock_ocv [expr {$launch * (1.0 - 1.0 / $late)}]
    }
    if {![is_port $end_pin]} {
        set clock_ocv [expr {$clock_ocv + $capture * (1.0 / $early - 1.0)}]
    }
    set clock_ocv [expr {$clock_ocv - $crpr}]

    # Class
    if {[is_port $start_pin]} {
        set class "in_[port_group $start_name]"
    } elseif {[is_port $end_pin]} {
        set class "out_[port_group $end_name]"
    } elseif {[$end is_path_delay]} {
        set class "bounded"
    } elseif {[is_macro_pin $start_pin]} {
        set class "sram_read"
    } elseif {[is_macro_pin $end_pin]} {
        set class "sram_write"
    } elseif {[$end check_role] eq "recovery"} {
        set class "reset"
    } else {
        set class "logic"
    }
    if {$holds > 0} {
        append class "+hold"
    }

    return [dict create slack $slack class $class stages $stages holds $holds launch $launch \
        clock_to_output $clock_to_output cells $cells holdbuf $hold_cells wires $wires setup $setup \
        uncertainty $uncertainty capture $capture crpr $crpr clock_ocv $clock_ocv start $start_name end $end_name]
}

set keys {launch clock_to_output cells holdbuf wires setup uncertainty capture crpr clock_ocv}
proc path_line {rank path} {
    set ns 1e-9
    set line [format "%-4d %7.3f %-10s %6d" $rank [expr {[dict get $path slack] / $ns}] [dict get $path class] [dict get $path stages]]
    foreach key {launch clock_to_output cells holdbuf wires} {
        append line [format " %6.3f" [expr {[dict get $path $key] / $ns}]]
    }
    append line [format " %5d" [dict get $path holds]]
    foreach key {setup uncertainty capture crpr clock_ocv} {
        append line [format " %6.3f" [expr {[dict get $path $key] / $ns}]]
    }
    return "$line  [dict get $path start] -> [dict get $path end]"
}
set heading [format "%-4s %7s %-10s %6s %6s %6s %6s %6s %6s %5s %6s %6s %6s %6s %6s  %s" \
    rank slack class stages launch clk2out cells holdbuf wires nhold setup unc capture crpr clk_ocv "startpoint -> endpoint"]

set paths {}
foreach row $rows {
    lappend paths [path_figures {*}$row]
}

set out [open $::env(OUT) w]
puts $out [format "period_ns %.2f" [get_property [get_clocks core_clk] period]]
puts $out "parasitics $::env(PARASITICS)"
puts $out "corner slow"
puts $out "endpoints_scanned [llength $paths]"
puts $out ""
puts $out "Worst $count endpoints, ns"
puts $out $heading
set totals [dict create]
set classes [dict create]
set rank 0
foreach path [lrange $paths 0 [expr {$count - 1}]] {
    incr rank
    puts $out [path_line $rank $path]
    foreach key $keys {
        dict set totals $key [expr {[dict exists $totals $key] ? [dict get $totals $key] + [dict get $path $key] : [dict get $path $key]}]
    }
    dict incr classes [dict get $path class]
}
puts $out ""
puts $out "Classes of the worst $count"
dict for {class number} $classes {
    puts $out [format "  %-12s %d" $class $number]
}
puts $out "Mean of the worst $count, ns"
foreach key $keys {
    puts $out [format "  %-16s %6.3f" $key [expr {[dict get $totals $key] / $count / 1e-9}]]
}

puts $out ""
puts $out "Worst $class_count of each class among the $scan_count worst endpoints, ns"
puts $out $heading
set by_class [dict create]
set rank 0
foreach path $paths {
    incr rank
    set class [dict get $path class]
    if {![dict exists $by_class $class]} { dict set by_class $class {} }
    if {[llength [dict get $by_class $class]] < $class_count} {
        dict lappend by_class $class [path_line $rank $path]
    }
}
foreach class [lsort [dict keys $by_class]] {
    foreach line [dict get $by_class $class] {
        puts $out $line
    }
}
close $out
