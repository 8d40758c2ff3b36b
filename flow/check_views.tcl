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

# Worst setup and hold slack through each port bit, or "none" where no path is timed
proc port_slack {direction port delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text {report_checks $option $port -path_delay $delay -format slack_only -digits 4}
    set slacks [regexp -all -inline -- {-?\d+\.\d+} $text]
    if {![llength $slacks]} { return none }
    return [tcl::mathfunc::min {*}$slacks]
}

set report [open $::env(OUT) w]
puts $report "port direction setup_ns hold_ns"
foreach port [get_ports *] {
    set direction [get_property $port direction]
    puts $report "[get_full_name $port] $direction [port_slack $direction $port max] [port_slack $direction $port min]"
}
close $report
