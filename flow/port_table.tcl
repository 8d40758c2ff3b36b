# Worst setup and hold slack through each port bit, or "none" where no path is timed

proc port_slack {direction port delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text [list report_checks $option $port -path_delay $delay -format slack_only -digits 4]
    if {![string match "*Group*Slack*" $text]} {
        error "port_table: no slack report for [get_full_name $port]: $text"
    }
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
