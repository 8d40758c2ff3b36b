# Workload power of every instance, and of the registers and memories with only their clocks toggling

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
source $::env(PORT_LOADS)

# Workload activity
# The activity file keeps its table in the namespace so and sets each pin through the timer's
# low-level setters. Where a timer lacks them they are mapped onto set_power_activity, whose
# density counts per nanosecond.
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
source $::env(ACTIVITY)

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# Power and toggle rates as annotated
set scene [sta::cmd_scene]
set instances [sta::network_leaf_instances]
foreach inst $instances {
    set name [plain $inst]
    set power($name) [lrange [sta::instance_power $inst $scene] 0 2]
    set clock_rate($name) 0
    set output_rate($name) 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set rate [lindex [get_property $pin activity] 0]
        if {$direction eq "output"} {
            set output_rate($name) [expr {max($output_rate($name), $rate)}]
        } elseif {[get_property $pin is_clock]} {
            set clock_rate($name) [expr {max($clock_rate($name), $rate)}]
        }
    }
}

# Registers and memories with only the clock toggling
# Every other pin keeps its duty, which selects among the clock pin's state-dependent energies,
# but the memory enables are held low, so that a memory shows its clock alone.
# The duties are all read before the first change, because each change makes the timer
# propagate the activities again at the next reading.
set registers [all_registers -cells -edge_triggered]
set memories {}
foreach inst $instances {
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} { lappend memories $inst }
}
set held {}
foreach inst [concat $registers $memories] {
    set memory [expr {$inst in $memories}]
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output} || [get_property $pin is_clock]} continue
        set duty [lindex [get_property $pin activity] 1]
        if {$memory && [string match $::env(MEMORY_ENABLES) [get_property $pin lib_pin_name]]} { set duty 0 }
        lappend held $pin $duty
    }
}
foreach {pin duty} $held { ::sta::set_power_pin_activity $pin 0 $duty }
foreach inst [concat $registers $memories] {
    set clock_only([plain $inst]) [lindex [sta::instance_power $inst $scene] 0]
}
puts "power_split: [llength $registers] registers, [llength $memories] memories, [expr {[llength $held] / 2}] pins held"

# Clock network, from the mode's clocks
read_sdc $::env(MODE_SDC)
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { set clocked([plain [$pin instance]]) 1 }
}
set sources [open $::env(CLOCKS) w]
puts $sources [join {clock source period_ns} \t]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts $sources [join [list [get_name $clock] [plain $source] [get_property $clock period]] \t]
    }
}
close $sources

# Table of instances
set table [open $::env(OUT) w]
puts $table [join {instance cell kind internal_w switching_w leakage_w clock_only_internal_w clock_toggles_per_s
    output_toggles_per_s} \t]
foreach inst $instances {
    set name [plain $inst]
    if {$inst in $memories} {
        set kind macro
    } elseif {[info exists clock_only($name)]} {
        set kind register
    } elseif {[info exists clocked($name)]} {
        set kind [expr {[get_property $inst is_clock_gate] ? "clock_gate" : "clock_network"}]
    } else {
        set kind logic
    }
    set quiet [expr {[info exists clock_only($name)] ? $clock_only($name) : 0}]
    puts $table [join [list $name [get_property $inst ref_name] $kind {*}$power($name) $quiet \
        $clock_rate($name) $output_rate($name)] \t]
}
close $table

# Connections of the signal nets, one terminal a line
set block [ord::get_db_block]
set connections [open $::env(NETS) w]
puts $connections [join {net instance pin role} \t]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_name [string map {\\ {}} [$net getName]]
    foreach term [$net getITerms] {
        set role [expr {[$term isOutputSignal] ? "driver" : ([$term isInputSignal] ? "load" : "other")}]
        puts $connections [join [list $net_name [string map {\\ {}} [[$term getInst] getName]] [[$term getMTerm] getName] $role] \t]
    }
    foreach term [$net getBTerms] {
        set role [dict get {INPUT driver OUTPUT load} [$term getIoType]]
        puts $connections [join [list $net_name PORT [$term getName] $role] \t]
    }
}
close $connections
puts "power_split: [llength $instances] instances"
