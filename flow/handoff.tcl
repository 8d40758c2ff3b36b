# Views of a final database for the chip: abstract and netlist, or one corner's timing

read_db $::env(IN)
set top [[ord::get_db_block] getName]

if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$top.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS)] $::env(OUT)/$top.v
    exit
}

# One corner only
# With the slow corner loaded as well, the fast model takes the slow corner's minimum period
# (6.98 ns for 2.83 ns on core_clk), and in other flows the slow clock-to-output. OTHER_CORNER
# loads such a corner ahead of the view's, only for the refusal case of the view check.
set corner $::env(VIEW)
if {[info exists ::env(OTHER_CORNER)]} {
    define_corners $::env(OTHER_CORNER) $corner
    foreach lib $::env(OTHER_LIBS) {
        read_liberty -corner $::env(OTHER_CORNER) $lib
    }
} else {
    define_corners $corner
}
foreach lib $::env(LIBS) {
    read_liberty -corner $corner $lib
}
puts "handoff: corners loaded: [lmap scene [sta::corners] { $scene name }]"
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source flow/sram_clock_advance.tcl
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
source flow/wire_rc.tcl

# Parasitics, with the corner's wire capacitance
extract_corners $::env(OUT)/$top

# Timing model
write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $::env(WORK)/${top}_$corner.lib

# Reset arcs
# The resets are bounded by set_max_delay -ignore_clock_latency, but the model writer subtracts the clock
# tree's latency to their synchronizers from each setup arc. A second model, with those clock pins at zero
# latency, holds the arcs as the bound times them, and scripts/reset_arcs.py moves them into the view.
set synchronizer_clocks {}
foreach path_end [find_timing_paths -from [get_ports $::env(RESET_PORTS)] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    lappend synchronizer_clocks {*}[get_pins -of_objects [[$path_end pin] instance] -filter "is_register_clock == 1"]
}
if {![llength $synchronizer_clocks]} {
    error "handoff: no register behind $::env(RESET_PORTS)"
}
puts "handoff: zero latency at [lsort [lmap pin $synchronizer_clocks { get_full_name $pin }]]"
set_clock_latency 0 $synchronizer_clocks
write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $::env(WORK)/${top}_${corner}_resets.lib
