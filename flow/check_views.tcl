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

# Shortest period of each clock
# The flat figure is the period less the worst setup slack between the clock's own registers and
# SRAMs. The model writer gives the clock pin that figure as its minimum period.
set periods [open $::env(PERIODS) w]
puts $periods "clock min_period_ns"
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$::env(VIEW) eq "flat"} {
        set worst [find_timing_paths -from [all_registers -clock $name -clock_pins] -to [all_registers -clock $name -data_pins] \
            -path_group $name -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $worst]} {
            error "check_views: no path between registers of $name"
        }
        set figure [format %.4f [expr {[get_property $clock period] - [get_property [lindex $worst 0] slack]}]]
    } else {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        with_output_to_variable text [list report_check_types -min_period -verbose -digits 4 -net $port]
        if {![regexp {(-?\d+\.\d+)\s+min period} $text -> limit]} {
            set figure none
        } else {
            set figure [format %.4f [expr {-$limit}]]
        }
    }
    puts $periods "$name $figure"
}
close $periods
