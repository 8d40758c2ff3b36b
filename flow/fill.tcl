# Metal fill: the last layout stage of a routed database
#
# Metal1 to Metal5 and TopMetal1 are filled by density_fill, with the rules of FILL_RULES
# (flow/fill_rules.json); TopMetal2 belongs to the chip and gets none. The shapes float: they
# join no net, so they need no via and leave the supply nets as the grid drew them. Floating fill
# keeps each wire's capacitance to ground lower than tied fill would, and the chip's fill can be
# floating too, with no supply of the block to reach.
#
# Spacing that the fill keeps, edge to edge:
#   FILL_SPACE         on Metal1 to Metal5, to every other shape of its layer: signal and supply
#                      wires, pins, and the obstructions of cells and SRAMs (the rules' space to
#                      non-fill); on TopMetal1 the rules give a wider one, above the kit's minimum
#   FILL_CLOCK_SPACE   to the wires of clock nets and to the SRAMs' signal pins, by keep-outs
#                      around those shapes that live only while the fill is drawn
#   the rules' space to outline, inside the die
# The rules hold FILL_SPACE again as space_to_non_fill; the stage stops if the two differ.
# Activ fill is drawn in the GDS alone (flow/stream_gds.py): the technology LEF has no Activ.
#
# Fill already in the database is taken out first, so every run draws the whole fill afresh from
# the wires as they are. (The ECO round takes it out itself, before its edits.)

read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set old 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr old
}

# The rules' own spacing to non-fill on Metal1 to Metal5 must be the one that this stage grows
# its keep-outs from.
set rules_text [read [open $::env(FILL_RULES)]]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set space [lindex [regexp -inline "\"$name\"\[^\}\]*\"space_to_non_fill\"\\s*:\\s*(\[0-9.\]+)" $rules_text] 1]
    if {$space eq "" || $space != $::env(FILL_SPACE)} {
        error "fill: space_to_non_fill of $name in $::env(FILL_RULES) is '$space', FILL_SPACE is $::env(FILL_SPACE)"
    }
}

# Layers that the rules fill
set filled_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {[regexp "\"$name\"\\s*:\\s*\\\{" $rules_text]} {
        lappend filled_layers $name
    }
}
if {"TopMetal2" in $filled_layers} {
    error "fill: the rules fill TopMetal2, which is the chip's layer"
}

# Keep-outs around clock wires and SRAM pins
# Each keep-out stands FILL_CLOCK_SPACE - FILL_SPACE beyond the shape, so that the fill's own
# spacing to it makes up the wider distance.
set grow [expr {round(($::env(FILL_CLOCK_SPACE) - $::env(FILL_SPACE)) * $dbu)}]
if {$grow < 0} {
    error "fill: FILL_CLOCK_SPACE is below FILL_SPACE"
}
# density_fill passes over obstructions but keeps clear of special wires, so the keep-outs are
# special wires of a net that is destroyed again after the fill.
set keepout_net [odb::dbNet_create $block FILL_KEEPOUT]
$keepout_net setSpecial
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
set keepouts 0
proc keep_out {layer x1 y1 x2 y2} {
    global grow keepouts keepout_wire filled_layers
    if {[$layer getName] ni $filled_layers} return
    odb::dbSBox_create $keepout_wire $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
        [expr {$x2 + $grow}] [expr {$y2 + $grow}] STRIPE
    incr keepouts
}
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
        keep_out [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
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
                keep_out [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }
}
puts "fill: $keepouts keep-outs, $clock_keepouts on $clock_nets clock nets, the rest on $sram_pins SRAM pins"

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
