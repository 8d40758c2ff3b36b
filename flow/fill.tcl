# Metal fill: the last layout stage of a routed database
#
# Metal1 to Metal5 and TopMetal1 are filled by density_fill, with the rules of FILL_RULES
# (flow/fill_rules.json); TopMetal2 belongs to the chip and gets none. The shapes float: they
# join no net, so they need no via and leave the supply nets as the grid drew them. Floating fill
# keeps each wire's capacitance to ground lower than tied fill would, and the chip's fill can be
# floating too, with no supply of the block to reach.
#
# Spacing that the fill keeps, edge to edge:
#   FILL_SPACE           on Metal1 to Metal5, to every other shape of its layer: signal and supply
#                        wires, pins, and the obstructions of cells and SRAMs (the rules' space to
#                        non-fill); on TopMetal1 the rules give a wider one, above the kit's minimum
#   FILL_CLOCK_SPACE     to the wires of clock nets and to the SRAMs' signal pins
#   FILL_CRITICAL_SPACE  to the wires of critical nets, on their own layer and the layers above and
#                        below them
#   the rules' space to outline, inside the die
# The wider distances come from keep-outs around those shapes that live only while the fill is
# drawn. The rules hold FILL_SPACE again as space_to_non_fill; the stage stops if the two differ.
# Activ fill is drawn in the GDS alone (flow/stream_gds.py): the technology LEF has no Activ.
#
# A critical net is one whose driver lies on a setup path with less than FILL_CRITICAL_SLACK at
# FILL_TIMING_PERIOD, timed on the routed wires without fill.
#
# Fill already in the database is taken out first, so every run draws the whole fill afresh from
# the wires as they are. (The ECO round takes it out itself, before its edits.)

# The rules' own spacing to non-fill on Metal1 to Metal5 must be the one that this stage grows
# its keep-outs from.
set rules_text [read [open $::env(FILL_RULES)]]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set space [lindex [regexp -inline "\"$name\"\[^\}\]*\"space_to_non_fill\"\\s*:\\s*(\[0-9.\]+)" $rules_text] 1]
    if {$space eq "" || $space != $::env(FILL_SPACE)} {
        error "fill: space_to_non_fill of $name in $::env(FILL_RULES) is '$space', FILL_SPACE is $::env(FILL_SPACE)"
    }
}

# Layers that the rules fill, with their spacing to non-fill
set filled_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {[regexp "\"$name\"\\s*:\\s*\\\{" $rules_text]} {
        lappend filled_layers $name
        set non_fill_space($name) [lindex [regexp -inline "\"$name\"\[^\}\]*\"space_to_non_fill\"\\s*:\\s*(\[0-9.\]+)" $rules_text] 1]
    }
}
if {"TopMetal2" in $filled_layers} {
    error "fill: the rules fill TopMetal2, which is the chip's layer"
}
foreach name {FILL_CLOCK_SPACE FILL_CRITICAL_SPACE} {
    if {$::env($name) < $::env(FILL_SPACE)} {
        error "fill: $name is below FILL_SPACE"
    }
}
foreach name {FILL_TIMING_PERIOD FILL_CRITICAL_SLACK} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "fill: $name is not a number"
    }
}

# Routed layout at the ECO period, slow corner
set ::env(CORNERS) slow
set ::env(CLOCK_TREE_BUILT) 1
set ::env(CORE_PERIOD) $::env(FILL_TIMING_PERIOD)
source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set old 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr old
}

extract_corners $::env(OUT).routed
file delete {*}[glob $::env(OUT).routed_*.spef]
set routed_wns [sta::worst_slack -max]
if {![string is double -strict $routed_wns] || abs($routed_wns) > 1e6} {
    error "fill: the routed layout has no timed setup path (worst slack '$routed_wns')"
}

# Critical nets
# Drivers are cell and SRAM outputs and input ports. Clock nets have keep-outs of their own.
set critical {}
proc take_net {net slack} {
    global critical
    if {$net eq "NULL" || ![string is double -strict $slack] || $slack >= $::env(FILL_CRITICAL_SLACK)} return
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net getWire] eq "NULL"} return
    dict set critical [$net getName] $net
}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set net [$pin net]
    if {$net ne "NULL"} {
        take_net [sta::sta_to_db_net $net] [get_property $pin slack_max]
    }
}
foreach port [get_ports -filter "direction == input" *] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL"} {
        take_net [$bterm getNet] [get_property $port slack_max]
    }
}

# Keep-outs
# density_fill passes over obstructions but keeps clear of special wires, so the keep-outs are
# special wires of a net that is destroyed again after the fill. Each keep-out stands beyond its
# shape by the wider distance less the layer's own spacing to non-fill, which makes up the rest.
set keepout_net [odb::dbNet_create $block FILL_KEEPOUT]
$keepout_net setSpecial
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
proc keep_out {layer x1 y1 x2 y2 distance} {
    global keepout_wire filled_layers non_fill_space dbu
    set name [$layer getName]
    if {$name ni $filled_layers} {
        return 0
    }
    set grow [expr {max(0, round(($distance - $non_fill_space($name)) * $dbu))}]
    odb::dbSBox_create $keepout_wire $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
        [expr {$x2 + $grow}] [expr {$y2 + $grow}] STRIPE
    return 1
}

# Clock wires and SRAM pins
set keepouts 0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr clock_nets
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        incr keepouts [keep_out [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            $::env(FILL_CLOCK_SPACE)]
    }
}
set clock_keepouts $keepouts
set sram_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr sram_pins
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                incr keepouts [keep_out [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
                    $::env(FILL_CLOCK_SPACE)]
            }
        }
    }
}
set sram_keepouts [expr {$keepouts - $clock_keepouts}]

# Critical wires, on their own layer and the routing layers next to it
set critical_length 0
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set length($name) 0
}
dict for {name net} $critical {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set run [expr {max([$shape getDX], [$shape getDY])}]
        incr critical_length $run
        incr length([$layer getName]) $run
        set level [$layer getRoutingLevel]
        foreach next [list [expr {$level - 1}] $level [expr {$level + 1}]] {
            set next_layer [$tech findRoutingLayer $next]
            if {$next_layer eq "NULL"} continue
            incr keepouts [keep_out $next_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                $::env(FILL_CRITICAL_SPACE)]
        }
    }
}
set critical_keepouts [expr {$keepouts - $clock_keepouts - $sram_keepouts}]
set critical_um [expr {double($critical_length) / $dbu}]
puts [format "fill: %d critical nets under %.2f ns of setup slack at %.1f ns (worst %.3f ns), %.0f um of wire, %d keep-outs" \
    [dict size $critical] $::env(FILL_CRITICAL_SLACK) $::env(FILL_TIMING_PERIOD) $routed_wns $critical_um $critical_keepouts]
puts "fill: $clock_keepouts keep-outs on $clock_nets clock nets, $sram_keepouts on $sram_pins SRAM pins"

# Fill, then the keep-outs go
density_fill -rules $::env(FILL_RULES)
odb::dbNet_destroy $keepout_net
if {[$block findNet FILL_KEEPOUT] ne "NULL"} {
    error "fill: the keep-out net is still there"
}

# Shapes and area per layer
set report [open $::env(OUT).fill.rpt w]
puts $report "fill_shapes_removed_first $old"
puts $report "fill_space_um $::env(FILL_SPACE)"
puts $report "fill_clock_space_um $::env(FILL_CLOCK_SPACE)"
puts $report "clock_nets $clock_nets"
puts $report "sram_signal_pins $sram_pins"
puts $report "fill_timing_period_ns $::env(FILL_TIMING_PERIOD)"
puts $report [format "routed_setup_wns_ns %.3f" $routed_wns]
puts $report "fill_critical_slack_ns $::env(FILL_CRITICAL_SLACK)"
puts $report "fill_critical_space_um $::env(FILL_CRITICAL_SPACE)"
puts $report [format "critical_nets %d critical_wire_um %.0f" [dict size $critical] $critical_um]
puts $report "critical_wire_um_by_layer [join [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    format "%s %.0f" $name [expr {double($length($name)) / $dbu}]
}] " "]"
foreach name $filled_layers {
    set count($name) 0
    set area($name) 0.0
}
foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    incr count($name)
    set area($name) [expr {$area($name) + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}
set die [[$block getDieArea] area]
foreach name $filled_layers {
    if {$count($name) == 0} {
        error "fill: no fill on $name"
    }
    puts $report [format "%-9s fill_shapes %7d fill_area_um2 %11.1f fill_pct_of_die %5.2f" $name $count($name) \
        $area($name) [expr {100.0 * $area($name) * $dbu * $dbu / $die}]]
}
close $report
puts [read [open $::env(OUT).fill.rpt]]

write_db $::env(OUT).odb
write_def $::env(OUT).def
