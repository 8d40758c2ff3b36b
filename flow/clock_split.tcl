# Where the clock delay of core_clk goes, at one corner
#
# Reads a routed database with one corner's Liberty and that corner's SPEF (the sign-off's), as the
# sign-off times each corner in a session of its own, and splits each register's clock path from
# the core_clk pin into stages:
#   trunk   the pin's wire and the repeaters ahead of the first net that branches
#   upper   the levels below the trunk and above the clock gate (above the leaf where no gate)
#   gate    the clock gate's own delay, clock pin to gated clock
#   behind  the buffers behind the gate, ahead of the leaf
#   leaf    the buffer that drives the register, with its wire to the clock pin
# Each stage counts its cells' delays and the wires into its cells. A register that a gate drives
# straight has no leaf; the gate's wire to the register then counts as the gate's.
# Environment: IN (database), CORNER (slow, typ or fast), LIBS (that corner's Liberty), SPEF, OUT.

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_gate {master} { return [string match "*lgcp*" [$master getName]] }
proc is_repeater {master} {
    set name [$master getName]
    return [expr {[string match "sg13g2_buf_*" $name] || [string match "sg13g2_inv_*" $name]
                  || [string match "sg13g2_dlygate*" $name]}]
}

# Arrival of core_clk's rising edge at a pin, midway between early and late, in ns; behind the
# inverter ahead of a falling-edge register's gate the edge falls there.
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    set number {(-?[0-9]+\.[0-9]+)}
    if {[regexp "\\(core_clk \\^\\) r $number:$number" $text -> early late]
        || [regexp "\\(core_clk \\^\\) r \[-:\]+ f $number:$number" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "no arrival of core_clk at $pin"
}

proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [expr {[$wire getLength] / double($::dbu)}]
}

# The tree, from the pin down: each cell of the tree with its driving cell (or "" at the pin),
# its depth and the input and output pins through which the clock passes.
set port_net [[$block findBTerm core_clk] getNet]
set parent [dict create]
set depth [dict create]
set in_pin [dict create]
set out_pin [dict create]
set sinks {}
set queue [list [list $port_net "" 0]]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net driver level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set mterm [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            continue
        }
        if {[is_gate $master] && $mterm eq "CLK"} {
            set output [$inst findITerm GCLK]
        } elseif {[is_repeater $master]} {
            set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        } elseif {$mterm eq "CLK"} {
            lappend sinks [list $inst $driver]
            continue
        } else {
            continue
        }
        set name [$inst getName]
        dict set parent $name $driver
        dict set depth $name [expr {$level + 1}]
        dict set in_pin $name "$name/$mterm"
        dict set out_pin $name "$name/[[$output getMTerm] getName]"
        if {[$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $name [expr {$level + 1}]]
        }
    }
}
puts [format "core_clk: %d cells in the tree, %d register clock pins" [dict size $parent] [llength $sinks]]

# Arrivals at each cell's pins, once
set t_in [dict create]
set t_out [dict create]
dict for {name pin} $in_pin {
    dict set t_in $name [arrival $pin]
    dict set t_out $name [arrival [dict get $out_pin $name]]
}

# Trunk: cells whose input net has a single load in the tree, from the pin down
set trunk {}
set net $port_net
while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $parent [[$iterm getInst] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} break
    set inst [lindex $loads 0]
    if {[is_gate [$inst getMaster]]} break
    lappend trunk [$inst getName]
    set net [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
}

# Per register: the stages' delays
set stages {trunk upper gate behind leaf}
foreach stage $stages {
    set sum($stage) 0.0
}
set total 0.0
set levels_hist [dict create]
set count 0
set gated 0
foreach sink $sinks {
    lassign $sink inst driver
    set ck "[$inst getName]/CLK"
    set t_ck [arrival $ck]
    # Path of cells, root first
    set path {}
    set cell $driver
    while {$cell ne ""} {
        set path [linsert $path 0 $cell]
        set cell [dict get $parent $cell]
    }
    set gate_index -1
    for {set i 0} {$i < [llength $path]} {incr i} {
        if {[is_gate [[$block findInst [lindex $path $i]] getMaster]]} {
            set gate_index $i
        }
    }
    set t_previous 0.0
    foreach stage $stages { set part($stage) 0.0 }
    for {set i 0} {$i < [llength $path]} {incr i} {
        set cell [lindex $path $i]
        set delay [expr {[dict get $t_out $cell] - $t_previous}]
        if {$cell in $trunk} {
            set stage trunk
        } elseif {$i == $gate_index} {
            set stage gate
        } elseif {$i == [llength $path] - 1} {
            set stage leaf
        } elseif {$gate_index >= 0 && $i > $gate_index} {
            set stage behind
        } else {
            set stage upper
        }
        set part($stage) [expr {$part($stage) + $delay}]
        set t_previous [dict get $t_out $cell]
    }
    # The last wire, into the register, belongs to the last cell's stage.
    set part($stage) [expr {$part($stage) + $t_ck - $t_previous}]
    foreach stage $stages {
        set sum($stage) [expr {$sum($stage) + $part($stage)}]
    }
    set total [expr {$total + $t_ck}]
    dict incr levels_hist [llength $path]
    incr count
    if {$gate_index >= 0} { incr gated }
}

set out [open $::env(OUT) w]
puts $out "# core_clk delay split at the $::env(CORNER) corner: [dict size $parent] tree cells, $count registers, $gated behind a clock gate"
puts $out [format "%s mean_insertion_ns %.4f" $::env(CORNER) [expr {$total / $count}]]
foreach stage $stages {
    puts $out [format "%s stage %s mean_ns %.4f" $::env(CORNER) $stage [expr {$sum($stage) / $count}]]
}
puts $out [format "%s trunk_cells %d" $::env(CORNER) [llength $trunk]]
foreach levels [lsort -integer [dict keys $levels_hist]] {
    puts $out [format "%s registers_with_levels %d %d" $::env(CORNER) $levels [dict get $levels_hist $levels]]
}

# Per depth: cells, their mean delay, the mean wire delay into them and their output nets' wire
set by_depth [dict create]
dict for {name level} $depth {
    set cell_delay [expr {[dict get $t_out $name] - [dict get $t_in $name]}]
    set driver [dict get $parent $name]
    set t_from [expr {$driver eq "" ? 0.0 : [dict get $t_out $driver]}]
    set wire_delay [expr {[dict get $t_in $name] - $t_from}]
    set inst [$block findInst $name]
    set net [[$inst findITerm [lindex [split [dict get $out_pin $name] /] end]] getNet]
    set length [expr {$net eq "NULL" ? 0.0 : [wire_um $net]}]
    set kind [expr {[is_gate [$inst getMaster]] ? "gate" : "buffer"}]
    dict lappend by_depth $level [list $kind $cell_delay $wire_delay $length [[$inst getMaster] getName]]
}
puts $out "# depth kind cells mean_cell_ns mean_wire_in_ns output_wire_um masters"
foreach level [lsort -integer [dict keys $by_depth]] {
    foreach kind {buffer gate} {
        set n 0
        set cd 0.0
        set wd 0.0
        set len 0.0
        set masters [dict create]
        foreach entry [dict get $by_depth $level] {
            lassign $entry k c w l m
            if {$k ne $kind} continue
            incr n
            set cd [expr {$cd + $c}]
            set wd [expr {$wd + $w}]
            set len [expr {$len + $l}]
            dict incr masters $m
        }
        if {$n == 0} continue
        set list {}
        dict for {m c} $masters { lappend list "$m:$c" }
        puts $out [format "%s depth %d %s %d %.4f %.4f %.0f %s" $::env(CORNER) $level $kind $n \
            [expr {$cd / $n}] [expr {$wd / $n}] $len [join [lsort $list] ,]]
    }
}
puts $out [format "%s port_wire_um %.0f" $::env(CORNER) [wire_um $port_net]]
close $out
puts "clock split written to $::env(OUT)"
