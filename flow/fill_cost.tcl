# Where the fill costs setup slack: endpoints, their nets, and the fill beside them

source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scene [lindex [sta::corners] 0]
set work [file rootname $::env(OUT)]
set out [open $::env(OUT) w]

# Fill shapes by layer, bottom up
# The shapes are kept as numbers, so that a layer's fill can be taken out and put back.
foreach fill [$block getFills] {
    set rect [$fill getRect]
    lappend shapes([[$fill getTechLayer] getName]) \
        [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$fill needsOPC] [$fill maskNumber]]
}
set fill_layers {}
foreach layer [$tech getLayers] {
    if {[info exists shapes([$layer getName])]} {
        lappend fill_layers [$layer getName]
    }
}
if {![llength $fill_layers]} {
    error "fill_cost: $::env(IN) holds no fill"
}

proc remove_fill {layers} {
    foreach fill [[ord::get_db_block] getFills] {
        if {[[$fill getTechLayer] getName] in $layers} {
            odb::dbFill_destroy $fill
        }
    }
}

proc restore_fill {layers} {
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        foreach shape $::shapes($name) {
            lassign $shape x1 y1 x2 y2 opc mask
            odb::dbFill_create [ord::get_db_block] $opc $mask $layer $x1 $y1 $x2 $y2
        }
    }
}

# Extraction of one state of the fill, with every endpoint's slack and every net's capacitance
proc take {state} {
    extract_corners $::work.$state
    file delete {*}[glob $::work.${state}_*.spef]
    set ::wns($state) [sta::worst_slack -max]
    foreach pin [sta::endpoints] {
        set ::slack($state,[get_full_name $pin]) [expr {[$pin slack max] * 1e9}]
    }
    foreach net [get_nets *] {
        set ::cap($state,[get_full_name $net]) [expr {[$net capacitance $::scene max] * 1e15}]
    }
}

proc worst_path {name} {
    return [lindex [find_timing_paths -to $::endpoint($name) -path_delay max] 0]
}

take filled
remove_fill $fill_layers
take bare

# Endpoints that lose most
set drops {}
set over_50 0
set over_100 0
set least(bare) ""
set least(filled) ""
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set endpoint($name) $pin
    # Unconstrained endpoints report a slack of about 1e30 and are left out.
    if {abs($slack(bare,$name)) > 1e6} continue
    set drop [expr {$slack(bare,$name) - $slack(filled,$name)}]
    lappend drops [list $name $drop]
    foreach state {bare filled} {
        if {$least($state) eq "" || $slack($state,$name) < $slack($state,$least($state))} {
            set least($state) $name
        }
    }
    if {$drop > 0.05} { incr over_50 }
    if {$drop > 0.1} { incr over_100 }
}
set worst {}
foreach entry [lrange [lsort -real -decreasing -index 1 $drops] 0 19] {
    lappend worst [lindex $entry 0]
}
foreach name $worst {
    set end [worst_path $name]
    set arrival(bare,$name) [expr {[$end data_arrival_time] * 1e9}]
    set required(bare,$name) [expr {[$end data_required_time] * 1e9}]
}

# Each layer's fill alone taken out
restore_fill $fill_layers
foreach layer $fill_layers {
    remove_fill $layer
    take no_$layer
    restore_fill $layer
}
take filled

puts $out "period_ns $::env(CORE_PERIOD)"
puts $out [format "setup_wns_ns bare %.3f filled %.3f" $wns(bare) $wns(filled)]
foreach state {bare filled} {
    set name $least($state)
    puts $out [format "worst_endpoint_%s %s bare %.3f filled %.3f" $state $name $slack(bare,$name) $slack(filled,$name)]
}
puts $out "endpoints_timed [llength $drops] losing_over_50ps $over_50 losing_over_100ps $over_100"
set added 0.0
foreach net [get_nets *] {
    set added [expr {$added + $cap(filled,[get_full_name $net]) - $cap(bare,[get_full_name $net])}]
}
puts $out [format "added_cap_all_nets_pf %.1f" [expr {$added / 1000}]]

# Layers
puts $out "\nEach layer's fill taken out alone: WNS, slack won back on the 20 endpoints, capacitance taken off all nets"
puts $out [format "%-10s %8s %12s %8s %12s %12s" layer shapes area_um2 wns_ns mean_won_ps cap_off_pf]
foreach layer $fill_layers {
    set area 0.0
    foreach shape $shapes($layer) {
        lassign $shape x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    }
    set won 0.0
    foreach name $worst {
        set won [expr {$won + $slack(no_$layer,$name) - $slack(filled,$name)}]
    }
    set off 0.0
    foreach net [get_nets *] {
        set off [expr {$off + $cap(filled,[get_full_name $net]) - $cap(no_$layer,[get_full_name $net])}]
    }
    puts $out [format "%-10s %8d %12.0f %8.3f %12.1f %12.2f" $layer [llength $shapes($layer)] $area \
        $wns(no_$layer) [expr {1000 * $won / [llength $worst]}] [expr {$off / 1000}]]
}

# Endpoints
puts $out "\nEndpoints whose setup slack drops most (ns), with the change of data arrival and required time"
puts $out [format "%-3s %-64s %7s %7s %6s %7s %7s" "" endpoint bare filled drop arrival require]
set rank 0
foreach name $worst {
    set end [worst_path $name]
    set paths($name) $end
    puts $out [format "%-3d %-64s %7.3f %7.3f %6.3f %+7.3f %+7.3f" [incr rank] $name $slack(bare,$name) \
        $slack(filled,$name) [expr {$slack(bare,$name) - $slack(filled,$name)}] \
        [expr {[$end data_arrival_time] * 1e9 - $arrival(bare,$name)}] \
        [expr {[$end data_required_time] * 1e9 - $required(bare,$name)}]]
}

# Wire length by layer of a net, in um, longest first
proc net_layers {net} {
    set lengths {}
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
    set result {}
    foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
        lappend result $layer [expr {round(double($length) / $::dbu)}]
    }
    return $result
}

# Nets of a path's data part that gained most capacitance
proc worst_nets {end count} {
    set start [get_full_name [$end startpoint]]
    set gains {}
    foreach pin [[$end path] pins] {
        if {[$pin is_driver]} {
            # A port's pin has no net of its own here, so the port's net is found by its name.
            set net [$pin net]
            if {$net eq "NULL"} {
                set net [get_nets -quiet [get_full_name $pin]]
            }
            if {$net eq ""} continue
            set name [get_full_name $net]
            lappend gains [list $net [expr {$::cap(filled,$name) - $::cap(bare,$name)}]]
        }
        if {[get_full_name $pin] eq $start} break
    }
    set nets {}
    foreach gain [lrange [lsort -real -decreasing -index 1 $gains] 0 [expr {$count - 1}]] {
        lappend nets [lindex $gain 0]
    }
    return $nets
}

puts $out "\nNets of each path that gained most: capacitance bare, filled and added (fF), wire by layer (um),"
puts $out "and what each layer's fill alone adds (fF)"
set rank 0
foreach name $worst {
    puts $out "[incr rank] $name"
    foreach net [worst_nets $paths($name) 3] {
        set net_name [get_full_name $net]
        set share {}
        foreach layer $fill_layers {
            set gain [expr {$cap(filled,$net_name) - $cap(no_$layer,$net_name)}]
            if {$gain >= 0.05} {
                lappend share [format "%s %.1f" $layer $gain]
            }
        }
        puts $out [format "    %-44s %6.1f %6.1f %+6.1f  wire %s  fill %s" $net_name $cap(bare,$net_name) \
            $cap(filled,$net_name) [expr {$cap(filled,$net_name) - $cap(bare,$net_name)}] \
            [join [net_layers $net] " "] [join $share ", "]]
    }
}

# Fill beside the worst nets
# Shapes are binned by their lower left corner on a 10 um grid, and a search reaches one bin
# further down and left, since no fill shape is larger than that.
set bin [expr {10 * $dbu}]
foreach layer $fill_layers {
    foreach shape $shapes($layer) {
        lassign $shape x1 y1 x2 y2
        lappend bins($layer,[expr {$x1 / $bin}],[expr {$y1 / $bin}]) [list $x1 $y1 $x2 $y2]
    }
}
set near [expr {round(1.0 * $dbu)}]
set band [expr {round(2.0 * $dbu)}]

# Length of the union of intervals
proc covered {intervals} {
    set total 0
    set reach ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$reach eq "" || $low > $reach} {
            set total [expr {$total + $high - $low}]
            set reach $high
        } elseif {$high > $reach} {
            set total [expr {$total + $high - $reach}]
            set reach $high
        }
    }
    return $total
}

# For each layer of a net's wire and the fill layer below, beside and above it: wire length, nearest
# fill edge, share of the length with fill within 1 um, and fill density within 2 um of the wire
proc fill_beside {net} {
    global bin bins near band dbu fill_layers
    set wire [[sta::sta_to_db_net $net] getWire]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set figures {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] sx1 sy1 sx2 sy2
        set along_x [expr {$sx2 - $sx1 >= $sy2 - $sy1}]
        set length [expr {$along_x ? $sx2 - $sx1 : $sy2 - $sy1}]
        set level [$layer getRoutingLevel]
        foreach other [[ord::get_db_tech] getLayers] {
            set name [$other getName]
            if {$name ni $fill_layers || abs([$other getRoutingLevel] - $level) > 1} continue
            set key "[$layer getName] $name"
            set nearest 1e9
            set area 0.0
            set intervals {}
            lassign [list [expr {$sx1 - $band}] [expr {$sy1 - $band}] [expr {$sx2 + $band}] [expr {$sy2 + $band}]] qx1 qy1 qx2 qy2
            for {set i [expr {$qx1 / $bin - 1}]} {$i <= $qx2 / $bin} {incr i} {
                for {set j [expr {$qy1 / $bin - 1}]} {$j <= $qy2 / $bin} {incr j} {
                    if {![info exists bins($name,$i,$j)]} continue
                    foreach fill $bins($name,$i,$j) {
                        lassign $fill fx1 fy1 fx2 fy2
                        set dx [expr {max($fx1 - $sx2, $sx1 - $fx2, 0)}]
                        set dy [expr {max($fy1 - $sy2, $sy1 - $fy2, 0)}]
                        set distance [expr {hypot($dx, $dy)}]
                        set nearest [expr {min($nearest, $distance)}]
                        set area [expr {$area + max(0, min($fx2, $qx2) - max($fx1, $qx1)) * double(max(0, min($fy2, $qy2) - max($fy1, $qy1)))}]
                        if {$distance <= $near} {
                            if {$along_x} {
                                lappend intervals [list [expr {max($sx1, $fx1 - $near)}] [expr {min($sx2, $fx2 + $near)}]]
                            } else {
                                lappend intervals [list [expr {max($sy1, $fy1 - $near)}] [expr {min($sy2, $fy2 + $near)}]]
                            }
                        }
                    }
                }
            }
            if {![dict exists $figures $key]} {
                dict set figures $key {0 1e9 0 0.0 0.0}
            }
            lassign [dict get $figures $key] total low within filled window
            dict set figures $key [list [expr {$total + $length}] [expr {min($low, $nearest)}] \
                [expr {$within + [covered $intervals]}] [expr {$filled + $area}] \
                [expr {$window + double($qx2 - $qx1) * ($qy2 - $qy1)}]]
        }
    }
    set lines {}
    foreach key [lsort [dict keys $figures]] {
        lassign [dict get $figures $key] total low within filled window
        if {$total < 20 * $dbu} continue
        set nearest none
        if {$low < 1e8} {
            set nearest [format "%.2f" [expr {$low / $dbu}]]
        }
        lappend lines [format "      wire %-9s %5.0f um  fill %-9s nearest %6s  within_1um %3.0f%%  density_2um %3.0f%%" \
            [lindex $key 0] [expr {double($total) / $dbu}] [lindex $key 1] $nearest \
            [expr {100.0 * $within / $total}] [expr {100.0 * $filled / $window}]]
    }
    return $lines
}

puts $out "\nFill beside the worst nets of the three worst endpoints, for wire of 20 um or more on a layer"
foreach name [lrange $worst 0 2] {
    puts $out $name
    foreach net [worst_nets $paths($name) 3] {
        puts $out "    [get_full_name $net]"
        foreach line [fill_beside $net] {
            puts $out $line
        }
    }
}
close $out
puts [read [open $::env(OUT)]]
