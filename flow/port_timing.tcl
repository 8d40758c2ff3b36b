# Port slacks of one corner and mode, timed flat with the signed-off or the hand-off constraints

# OpenROAD links the netlist against the LEF views, which sta does without.
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# The signed-off constraints take the period and the built tree from the session.
set ::SIGNOFF_MODE $::env(MODE)
set signed_off [info exists ::env(ARRIVAL)]
if {$signed_off} {
    set ::CORE_PERIOD $::env(CORE_PERIOD)
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$signed_off} {
    set_propagated_clock [all_clocks]
}

# Clock arrival that the port delays count from
# The sign-off's SDC procedures name the register of each clock nearest its mean arrival. The -max delays count
# from that register's late arrival and the -min delays from its early one.
if {$signed_off} {
    set figures [open $::env(ARRIVAL) w]
    puts $figures "clock register_clock_pin early_ns late_ns mean_ns"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set reference [at_mean_arrival $name]
        if {[llength $reference] != 4} {
            error "port_timing: $name has no reference register: $reference"
        }
        set pin [lindex $reference 3]
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            error "port_timing: no rising arrival of $name at [get_full_name $pin]"
        }
        puts $figures "$name [get_full_name $pin] $early $late [format %.6f [mean_clock_arrival $name]]"
    }
    close $figures
}

source flow/port_table.tcl
