# Holds the placed layout and the flow's settings to the floorplan and scan targets

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {ok what} {
    if {$ok} {
        incr ::passed
        puts "pass  $what"
    } else {
        incr ::failed
        puts "FAIL  $what"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Outline and starting utilization
# The floorplan's DEF holds the netlist as synthesized, before scan flops and buffers.
set ratio [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($ratio - $::env(ASPECT_RATIO)) < 0.01}] [format "die is %.3f times as wide as high" $ratio]

set db [ord::get_db]
set start_area 0.0
set reading 0
set file [open $::env(FLOORPLAN_DEF)]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set reading 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$reading && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "floorplan DEF names an unknown master $name"
        }
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $file
# The outline was fixed at UTILIZATION for the netlist of the RTL freeze. A later netlist may start
# below it (the clock gates from synthesis took out the enable multiplexers), never above.
set utilization [expr {$start_area / $core_area}]
check [expr {$utilization < $::env(UTILIZATION) + 0.005}] \
    [format "starting utilization %.1f%% at most %.1f%% (cells and macros %.0f um2 over the core %.0f um2)" \
        [expr {100.0 * $utilization}] [expr {100.0 * $::env(UTILIZATION)}] $start_area $core_area]

# Macro columns
set column {
    u_fifo_out RM_IHPSG13_2P_256x32_c2_bm_bist R0 BACK_TO_BACK
    u_queue_a  RM_IHPSG13_1P_256x64_c2_bm_bist MX CHANNEL_1
    u_queue_b  RM_IHPSG13_1P_256x64_c2_bm_bist R0 BACK_TO_BACK
    u_queue_c  RM_IHPSG13_1P_256x64_c2_bm_bist MX CHANNEL_2
    u_nexus    RM_IHPSG13_1P_256x32_c2_bm_bist R0 BACK_TO_BACK
    u_fifo_in  RM_IHPSG13_2P_256x32_c2_bm_bist MX {}
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
check [expr {$macro_count == 12}] "$macro_count macros in the layout"

set keepouts {}
foreach channel {0 1} {
    set previous_top ""
    set previous_space ""
    foreach {wrapper master orientation space} $column {
        set name "u_channel${channel}.${wrapper}.u_macro"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            check 0 "$name is in the layout"
            continue
        }
        set box [$inst getBBox]
        check [expr {[[$inst getMaster] getName] eq $master}] "$name is a $master"
        check [expr {[$inst getOrient] eq $orientation}] "$name is turned [$inst getOrient], expected $orientation"
        check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
        if {$channel == 0} {
            set inset [expr {[um [$box xMin]] - $core_left}]
        } else {
            set inset [expr {$core_right - [um [$box xMax]]}]
        }
        check [expr {abs($inset - $::env(COLUMN_INSET)) < 0.5}] [format "%s stands %.2f um inside the core edge" $name $inset]
        if {$previous_top ne ""} {
            set gap [expr {[um [$box yMin]] - $previous_top}]
            check [expr {abs($gap - $::env($previous_space)) < 0.05}] \
                [format "%s stands %.2f um above the macro below it (%s)" $name $gap $previous_space]
        }

        # Keep-outs: the spine-side halo, the back-to-back gap above and the strip by the die edge
        if {$channel == 0} {
            lappend keepouts [list "spine halo of $name" [um [$box xMax]] [um [$box yMin]] \
                [expr {[um [$box xMax]] + $::env(SPINE_HALO)}] [um [$box yMax]]]
            lappend keepouts [list "die-side strip of $name" $core_left [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]]
        } else {
            lappend keepouts [list "spine halo of $name" [expr {[um [$box xMin]] - $::env(SPINE_HALO)}] [um [$box yMin]] \
                [um [$box xMin]] [um [$box yMax]]]
            lappend keepouts [list "die-side strip of $name" [um [$box xMax]] [um [$box yMin]] $core_right [um [$box yMax]]]
        }
        if {$space eq "BACK_TO_BACK"} {
            lappend keepouts [list "gap above $name" [um [$box xMin]] [um [$box yMax]] [um [$box xMax]] \
                [expr {[um [$box yMax]] + $::env(BACK_TO_BACK)}]]
        }
        lappend keepouts [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        set previous_top [um [$box yMax]]
        set previous_space $space
    }
}

set intruders [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach area $keepouts {
        lassign $area label left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            dict incr intruders $label
        }
    }
}
check [expr {[dict size $intruders] == 0}] "no cell in a keep-out ([dict size $intruders] areas hold cells: [dict keys $intruders])"

# Pin sides
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
set middle [expr {($die_left + $die_right) / 2.0}]
set misplaced {}
set places [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set places $name [list $x $y]
    set side [expr {$y < $die_bottom + 1.0 ? "south" : $y > $die_top - 1.0 ? "north" : $x < $die_left + 1.0 ? "west" : "east"}]
    switch -glob $name {
        xcvr0_* { set expected south; set half west }
        xcvr1_* { set expected south; set half east }
        host0_* { set expected north; set half west }
        host1_* { set expected north; set half east }
        core_clk - core_rst_n { set expected north; set half centre }
        default { set expected west; set half any }
    }
    set in_half [expr {$half eq "any" || ($half eq "west" && $x < $middle) || ($half eq "east" && $x > $middle)
        || ($half eq "centre" && abs($x - $middle) < 50.0)}]
    if {$side ne $expected || !$in_half} {
        lappend misplaced "$name ($side)"
    }
}
check [expr {[llength $misplaced] == 0}] "every port on its edge and half ([llength $misplaced] not: [lrange $misplaced 0 5])"

set unmirrored {}
dict for {name place} $places {
    if {![regexp {^(xcvr|host)0_(.*)$} $name -> prefix rest]} continue
    set twin "${prefix}1_$rest"
    if {![dict exists $places $twin]} {
        lappend unmirrored $name
        continue
    }
    set distance [expr {abs(([lindex $place 0] - $die_left) - ($die_right - [lindex [dict get $places $twin] 0]))}]
    if {$distance > 5.0} {
        lappend unmirrored $name
    }
}
check [expr {[llength $unmirrored] == 0}] "channel 1 ports mirror channel 0 ([llength $unmirrored] do not: [lrange $unmirrored 0 5])"

# Scan chains
# Each chain is followed from its scan_in port through scan data pins to its scan_out port, across the
# buffers and inverter pairs that repair puts on the way.
proc loads_of {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match "sg13g2_inv_*" $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found [list [[$iterm getMTerm] getName] $inst]
            }
        }
    }
    return $found
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match "*gcp*" $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Loads of a register's output other than scan data pins and the scan output gates
proc functional_loads {inst} {
    set found {}
    foreach load [loads_of [[$inst findITerm Q] getNet]] {
        lassign $load pin target
        if {$pin eq "SCD"} continue
        if {$pin ne "port" && [string match "scan_out_gate_*" [$target getName]]} continue
        lappend found $load
    }
    return $found
}

# Repair may size a scan flop up, so any mux-D scan flop of the library counts.
proc is_scan_flop {inst} {
    return [string match "sg13g2_sdf*" [[$inst getMaster] getName]]
}

# The register that this one alone feeds on its own clock, as a synchronizer's first stage feeds its second
proc fed_register {inst} {
    set functional [functional_loads $inst]
    if {[llength $functional] != 1} { return "" }
    lassign [lindex $functional 0] pin target
    if {$pin ne "D" || ![is_scan_flop $target]} { return "" }
    if {[clock_port [$target findITerm CLK]] ne [clock_port [$inst findITerm CLK]]} { return "" }
    return $target
}

# Spare flops are held in reset with their clocks tied and join no chain until a fix uses them.
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    } elseif {[string match "sg13g2_df*" [[$inst getMaster] getName]]} {
        if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
            incr spare_flops
        } else {
            incr plain_flops
        }
    }
}
check [expr {$plain_flops == 0}] "every register has scan ($plain_flops without, $spare_flops spare flops apart)"

set chained 0
set core_chains 0
set reg_chains 0
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        check 0 "scan chain $index starts at scan_in\[$index\]"
        continue
    }
    set clocks {}
    set length 0
    set ending ""
    set last ""
    set problem ""
    set net [$port getNet]
    while {$length <= $scan_flops} {
        set next ""
        foreach load [loads_of $net] {
            lassign $load pin target
            if {$pin eq "SCD"} {
                set next $target
            } elseif {$pin eq "port" && [string match "scan_out*" $target]} {
                set ending $target
            } elseif {$pin eq "A" && [string match "scan_out_gate_*" [$target getName]]} {
                foreach gate_load [loads_of [[$target findITerm X] getNet]] {
                    if {[lindex $gate_load 0] eq "port"} { set ending [lindex $gate_load 1] }
                }
            }
        }
        if {$next eq "" || $ending ne ""} break
        if {$last ne ""} {
            # A register whose output goes only to the data pin of one other register on its clock must hand its chain to that one.
            set fed [fed_register $last]
            if {$fed ne "" && $fed ne $next} {
                set problem "[$last getName] leaves its chain away from the register it feeds"
            }
        }
        lappend clocks [clock_port [$next findITerm CLK]]
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set clocks [lsort -unique $clocks]
    incr chained $length
    check [expr {$ending eq "scan_out\[$index\]"}] "scan chain $index runs from scan_in\[$index\] to [expr {$ending eq "" ? "nowhere" : $ending}] through $length registers"
    check [expr {[llength $clocks] == 1 && [lindex $clocks 0] in {core_clk reg_clk}}] "scan chain $index is clocked by [join $clocks { and }] alone"
    if {[lindex $clocks 0] eq "core_clk"} { incr core_chains }
    if {[lindex $clocks 0] eq "reg_clk"} { incr reg_chains }
    if {$last ne ""} {
        set fed [fed_register $last]
        if {$fed ne ""} {
            set problem "chain ends on [$last getName], the first stage of [$fed getName]"
        }
    }
    check [expr {$problem eq ""}] "scan chain $index keeps synchronizer stages together[expr {$problem eq "" ? "" : ": $problem"}]"
}
check [expr {$core_chains == $::env(SCAN_CORE_CHAINS) && $reg_chains == 1}] "$core_chains chains on core_clk and $reg_chains on reg_clk"
check [expr {$chained == $scan_flops}] "the chains hold $chained of $scan_flops scan registers"

# Routing layers
set tech [$db getTech]
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set metal5 [$tech findLayer Metal5]
check [expr {[$top_signal getRoutingLevel] <= [$metal5 getRoutingLevel]}] "signals route no higher than $::env(MAX_ROUTING_LAYER)"

set high_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [$metal5 getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
            if {[$layer getName] eq "TopMetal2"} { lappend high_pins [$bterm getName] }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "no signal pin above Metal5 and no pin on TopMetal2 ([lrange $high_pins 0 5])"

set topmetal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} { incr topmetal2 }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr topmetal2
            }
        }
    }
}
check [expr {$topmetal2 == 0}] "nothing on TopMetal2 ($topmetal2 supply shapes)"

# Signal wiring, where there is some, is read from the DEF's NETS section.
set high_wires 0
set reading 0
set file [open $::env(PLACED_DEF)]
while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} { set reading 1; continue }
    if {[string match "END NETS*" $line]} break
    if {$reading && [regexp {(ROUTED|NEW|FIXED|COVER) (TopMetal1|TopMetal2)} $line]} { incr high_wires }
}
close $file
check [expr {$high_wires == 0}] "no signal wire above Metal5 ($high_wires segments)"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
