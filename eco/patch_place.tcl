# Functional patch, placement: spares, then the new cells near their cones, every base cell kept in place

source flow/load.tcl
source eco/patch_common.tcl
# The test inputs stay free, as in the flow's repairs, so that new scan paths are timed too.
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set touched [dict create]
foreach name [read_nets $::env(NETS)] {
    dict set touched $name 1
}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc sink_centre {net} {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
    }
    if {$n == 0} {
        set driver [$net getFirstDriverInst]
        return [expr {$driver eq "NULL" ? {0 0} : [centre $driver]}]
    }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc nearest_with_room {nets inst {reach Inf}} {
    lassign [centre $inst] x y
    set best "NULL"
    set best_distance $reach
    foreach net $nets {
        if {[loads $net] >= $::env(PATCH_MAX_FANOUT)} continue
        lassign [sink_centre $net] nx ny
        set distance [expr {hypot($x - $nx, $y - $ny)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set rehooked 0
proc move_pin {iterm net} {
    if {[$iterm getNet] eq $net} return
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    incr ::rehooked
}

# The nets that carry one signal through the base's buffers, from its driver on
# Delay cells of hold repair are left out, since a new load behind one would take its delay.
proc buffer_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![is_buffer $driver] || [delay_cell $driver]} break
        set net [[input_iterm $driver] getNet]
    }
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && ![delay_cell $inst] && [output_net $inst] ne "NULL"} {
                lappend tree [output_net $inst]
            }
        }
    }
    return $tree
}

proc delay_cell {inst} {
    foreach pattern $::env(PATCH_DELAY_CELLS) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Each input of a new cell that the base drives takes the nearest net of its signal's buffer tree
# with room under the fanout limit.
proc take_nearest_copies {cells} {
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstDriverInst]
            if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} continue
            if {$driver ne "NULL" && [dict exists $::new_set $driver]} continue
            set better [nearest_with_room [buffer_tree $net] $inst]
            if {$better ne "NULL"} {
                move_pin $iterm $better
            }
        }
    }
}

# Targets of the new cells
# Each new cell aims at the mean place of the cells on its nets, in rounds, so that a chain of new
# cells settles between the base cells at its ends. Nets with many pins (resets, enables) pull no one.
set new {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend new $inst
    }
}
set new_set [dict create]
foreach inst $new {
    dict set new_set $inst 1
}
set core [$block getCoreArea]

proc aim {cells} {
    global new_set core
    set target [dict create]
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $cells {
            set sx 0.0
            set sy 0.0
            set n 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::env(PATCH_LOCAL_PINS)} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {![dict exists $new_set $cell]} {
                        lassign [centre $cell] x y
                    } elseif {[dict exists $target $cell]} {
                        lassign [dict get $target $cell] x y
                    } else {
                        continue
                    }
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    incr n
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set sx [expr {$sx + 0.5 * ([$box xMin] + [$box xMax])}]
                    set sy [expr {$sy + 0.5 * ([$box yMin] + [$box yMax])}]
                    incr n
                }
            }
            if {$n > 0} {
                dict set target $inst [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
    }
    foreach inst $cells {
        if {![dict exists $target $inst]} {
            error "patch: new cell [$inst getName] has no placed neighbour"
        }
        lassign [dict get $target $inst] x y
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }
    return $target
}

# A first aim places the cells roughly, so that their inputs can take the nearest copies of their
# signals, and a second aims again with those.
aim $new
take_nearest_copies $new
set target [aim $new]

# Spares, where the base has none
# Release 1.1's base was built without spares, and a later base has its own. They are placed while
# the new cells hold their targets, so that no spare takes a new cell's place.
set spares {}
set base_spares 0
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        incr base_spares
    }
}
if {$base_spares == 0} {
    source eco/spares.tcl
}

# Legal places for the new cells alone
legalize $new
set displacement 0.0
foreach inst $new {
    lassign [centre $inst] x y
    lassign [dict get $target $inst] tx ty
    set displacement [expr {max($displacement, hypot($x - $tx, $y - $ty) / $dbu)}]
}
take_nearest_copies $new

# Clock pins
# A new register joins the nearest leaf of its clock's tree that has room under the fanout limit,
# among the leaves that drive the base registers of the same clock. Where no leaf within
# PATCH_LEAF_REACH has room, the nearest leaf whose driver's own input net has room gets a twin: a
# buffer of the same cell on that input net, beside the register, which later new registers may
# share. A far leaf would give the register a long clock wire and its own skew.
set lines {}
set file [open $::env(PATCH)]
while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend lines $line
    }
}
close $file

proc twin_leaf {leaf inst} {
    set driver [$leaf getFirstDriverInst]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
        return "NULL"
    }
    set parent [[input_iterm $driver] getNet]
    if {[loads $parent] >= $::env(PATCH_MAX_FANOUT)} {
        return "NULL"
    }
    incr ::twins
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [$driver getMaster] "$::env(PATCH_PREFIX)clock_$::twins"]
    set net [odb::dbNet_create $block "$::env(PATCH_PREFIX)clock_net_$::twins"]
    $net setSigType CLOCK
    [input_iterm $buffer] connect $parent
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    lassign [centre $inst] x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend ::new_leaf_buffers $buffer
    touch $parent
    return $net
}

set twins 0
set new_leaf_buffers {}
set twin_of [dict create]
set full_leaves 0
foreach line $lines {
    set siblings [lassign $line kind name pin source]
    if {$kind ni {input connect} || $source ne "clock"} continue
    set leaves [dict create]
    foreach sibling $siblings {
        set net [[[find_inst $sibling] findITerm CLK] getNet]
        dict set leaves $net 1
        if {[dict exists $twin_of $net]} {
            foreach twin [dict get $twin_of $net] {
                dict set leaves $twin 1
            }
        }
    }
    set iterm [[find_inst $name] findITerm $pin]
    set inst [$iterm getInst]
    set leaf [nearest_with_room [dict keys $leaves] $inst [expr {$::env(PATCH_LEAF_REACH) * $dbu}]]
    if {$leaf eq "NULL"} {
        lassign [centre $inst] x y
        set ranked [lsort -real -index 1 [lmap net [dict keys $leaves] {
            lassign [sink_centre $net] nx ny
            list $net [expr {hypot($x - $nx, $y - $ny)}]
        }]]
        foreach entry $ranked {
            set original [lindex $entry 0]
            set leaf [twin_leaf $original $inst]
            if {$leaf ne "NULL"} {
                dict lappend twin_of $original $leaf
                break
            }
        }
    }
    if {$leaf eq "NULL"} {
        set leaf [nearest_with_room [dict keys $leaves] $inst]
    }
    if {$leaf eq "NULL"} {
        incr full_leaves
        continue
    }
    move_pin $iterm $leaf
}
if {[llength $new_leaf_buffers]} {
    legalize $new_leaf_buffers
    set new [concat $new $new_leaf_buffers]
}

# Scan inputs of new registers
# Each new scan flop is stitched into a chain after the nearest base register of the same clock, so
# that every register stays on a chain. A register whose chain successor is also its data load
# (a synchronizer's first stage) is passed over.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} break
        if {[[$driver getMaster] isSequential]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver] || [is_inverter $driver]} {
            set net [[input_iterm $driver] getNet]
        } else {
            break
        }
    }
    return ""
}

set stitched 0
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $new_set $inst]} {
        lappend scan_flops $inst
    }
}
foreach inst $new {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} continue
    set root [clock_root $inst]
    lassign [centre $inst] x y
    set best ""
    set best_distance Inf
    foreach flop $scan_flops {
        lassign [centre $flop] fx fy
        set distance [expr {hypot($x - $fx, $y - $fy)}]
        if {$distance >= $best_distance || [clock_root $flop] ne $root} continue
        set output [[$flop findITerm Q] getNet]
        set next ""
        set follower 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [on_scan_path $load]} {
                set next $load
            }
        }
        if {$next eq ""} continue
        foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [$load getInst] eq [$next getInst]} {
                set follower 1
            }
        }
        if {$follower} continue
        set best [list $flop $next]
        set best_distance $distance
    }
    if {$best eq ""} {
        error "patch: no scan register on the clock of [$inst getName] to stitch it after"
    }
    lassign $best flop next
    set output [[$flop findITerm Q] getNet]
    move_pin $next [[$inst findITerm Q] getNet]
    $scan_in connect $output
    touch $output
    incr stitched
    puts "scan: [$inst getName] after [$flop getName]"
}

# Repair of the new logic
# The new cones come from synthesis with its smallest cells and no wires, so they are sized and
# buffered against the placed wires. Every base cell and every net that no new cell touches is
# dont_touch meanwhile, so that only the patch changes. The routing step repairs again on the
# global routes.
foreach inst $new {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
estimate_parasitics -placement
lassign [patch_repair $new $touched repair_placed $::env(PATCH_SETUP_MARGIN)] added resized repair_line kept
set new [concat $kept $added]
legalize [concat $added $resized]

# Nets of every new cell are routed afresh.
foreach inst [concat $new $spares] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}

global_connect
check_placement -verbose

set report [open $::env(OUT).rpt w]
puts $report "cells_placed [llength $new]"
puts $report [format "largest_move_from_target_um %.1f" $displacement]
puts $report "pins_moved_to_nearer_nets $rehooked"
puts $report "clock_leaf_twins $twins"
puts $report "clock_pins_without_room $full_leaves"
puts $report "registers_stitched $stitched"
puts $report $repair_line
puts $report "spare_cells [llength $spares]"
puts $report "base_spare_cells $base_spares"
puts $report "nets_touched [dict size $touched]"
close $report
puts [read [open $::env(OUT).rpt]]
if {$full_leaves > 0} {
    error "patch: $full_leaves clock pins found no leaf with room under the fanout limit"
}

write_nets $::env(OUT).nets [dict keys $touched]
write_nets $::env(OUT).cells [lmap inst $new { $inst getName }]
write_db $::env(OUT).odb
write_def $::env(OUT).def
