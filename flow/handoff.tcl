# Views of a final database for the chip: abstract and netlist, or one corner's timing

read_db $::env(IN)
set top [[ord::get_db_block] getName]

if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$top.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS)] $::env(OUT)/$top.v
    exit
}

# One corner only
# With several corners in the session the fast view would take the slow clock-to-output.
set corner $::env(VIEW)
define_corners $corner
foreach lib $::env(LIBS) {
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source flow/sram_clock_advance.tcl
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
source flow/wire_rc.tcl

# Parasitics, with the corner's wire capacitance
extract_corners $::env(OUT)/$top

# Timing model
write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $::env(OUT)/${top}_$corner.lib
