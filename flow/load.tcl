# Database, libraries, constraints and wire values of a layout stage
# Stages after the clock tree set CORNERS to "slow fast" and get both corners' Liberty.

read_db $::env(IN)
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow fast"} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source flow/sram_clock_advance.tcl
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(RC_SETTINGS)
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
