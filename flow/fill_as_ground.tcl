# A DEF of a final database with its fill as wires of a ground net, for the sign-off's extraction
#
# The sign-off's extraction passes over a DEF's fill section, but it counts the wires of a ground
# net. This DEF carries each fill shape as a special wire of an unconnected net FILL of ground use,
# so that the sign-off's parasitics and timing of it count the fill, as grounded metal. The block
# keeps its fill floating, as fill: this DEF is for parasitics and timing only, never for the
# GDS or the other checks (its Metal1 shapes over the cells break the placement check, and its
# wires are not in the GDS, which draws fill on the fill datatype).

read_db $::env(IN)
set block [ord::get_db_block]
if {[$block findNet FILL] ne "NULL"} {
    error "fill_as_ground: $::env(IN) already has a net FILL"
}
set fills [$block getFills]
if {![llength $fills]} {
    error "fill_as_ground: $::env(IN) holds no fill"
}
set net [odb::dbNet_create $block FILL]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    odb::dbFill_destroy $fill
}
puts "fill_as_ground: [llength $fills] fill shapes as wires of net FILL"
write_def $::env(OUT)
