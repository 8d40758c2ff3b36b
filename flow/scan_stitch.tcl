# Scan chains stitched by location after global placement
# Chains 0 to 6 share the core_clk registers, chain 7 takes the reg_clk ones.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

# Clock domains
# The clock pin is traced back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match "*gcp*" $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domain [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk reg_clk}} {
        error "scan flop [$inst getName] is clocked from '$port', not from core_clk or reg_clk"
    }
    dict set domain [$inst getName] $port
}

# Fixed pairs
# A register whose output feeds only the data pin of the next register on its clock (a synchronizer's
# first stage, say) is followed by that register in its chain, so no chain ends on it or leaves it elsewhere.
set next [dict create]
set has_previous [dict create]
dict for {name port} $domain {
    set net [[[$block findInst $name] findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads [$net getITerms]
    if {[llength $loads] != 2} continue
    foreach iterm $loads {
        set other [$iterm getInst]
        if {[$other getName] eq $name} continue
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain [$other getName]]
            && [dict get $domain [$other getName]] eq $port} {
            dict set next $name [$other getName]
            dict set has_previous [$other getName] 1
        }
    }
}

# Units of one register or one fixed run, each at the place of its first register
# A ring of such registers has no first one, so what no run takes becomes a unit of its own.
set units {core_clk {} reg_clk {}}
set taken [dict create]
proc add_unit {port members} {
    global units taken block dbu
    lassign [[$block findInst [lindex $members 0]] getLocation] x y
    dict lappend units $port [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
    foreach member $members { dict set taken $member 1 }
}
dict for {name port} $domain {
    if {[dict exists $has_previous $name]} continue
    set unit [list $name]
    set member $name
    while {[dict exists $next $member] && ![dict exists $taken [dict get $next $member]]
           && [dict get $next $member] ni $unit} {
        set member [dict get $next $member]
        lappend unit $member
    }
    add_unit $port $unit
}
dict for {name port} $domain {
    if {![dict exists $taken $name]} { add_unit $port [list $name] }
}

# Order along the die
# Bands 50 um high are walked west to east and east to west in turn, from the south edge up.
proc walk_order {units} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y members
        set band [expr {int($y / 50.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $members]
    }
    return [lmap entry [lsort -command walk_compare $keyed] { lindex $entry 2 }]
}
proc walk_compare {a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}] }
    if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}] }
    return 0
}

# Cuts the ordered units into chains of nearly equal length.
proc cut_chains {ordered count} {
    set total 0
    foreach unit $ordered { incr total [llength $unit] }
    set chains {}
    set chain {}
    set done 0
    foreach unit $ordered {
        lappend chain {*}$unit
        incr done [llength $unit]
        if {$done >= $total * ([llength $chains] + 1) / double($count) && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

set core_count $::env(SCAN_CORE_CHAINS)
set chains [cut_chains [walk_order [dict get $units core_clk]] $core_count]
lappend chains [concat {*}[walk_order [dict get $units reg_clk]]]

# Stitching
# Each register's output feeds the scan input of the next one. The last output reaches scan_out through
# an AND with scan_en, so that the port stays at 0 in functional operation as the RTL has it.
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set index 0
foreach chain $chains {
    if {[llength $chain] == 0} {
        error "scan chain $index is empty"
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties the port low, and only a tie cell may be taken off it.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    foreach iterm [$tied getITerms] {
        if {![string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [[$iterm getInst] getName], not by a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
    }
    if {[llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
    set output [odb::dbNet_create $block "scan_out_$index"]
    $port connect $output
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $output
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    $gate setLocation [expr {[$box xMax] + 5 * $dbu}] [$box yMin]
    $gate setPlacementStatus PLACED

    puts [format "Scan chain %d: %d registers on %s" $index [llength $chain] [dict get $domain [lindex $chain 0]]]
    incr index
}
global_connect
