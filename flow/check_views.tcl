# Port slacks of one corner, from the flat layout or from the block's timing view in a one-instance top

set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
    read_liberty -corner $corner $lib
}

if {$::env(VIEW) eq "flat"} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    read_spef -corner $corner $::env(SPEF)
} else {
    read_liberty -corner $corner $::env(MODEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design $::env(TOP)_view
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

source flow/port_table.tcl
