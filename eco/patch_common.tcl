# Procedures that the patch steps share

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "patch: no cell $name in the libraries"
    }
    return $master
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name in the layout"
    }
    return $inst
}

# Liberty's view of a cell, kept per master
proc lib_property {master property} {
    set key "[$master getName]/$property"
    if {![info exists ::lib_properties($key)]} {
        set cells [get_lib_cells -quiet */[$master getName]]
        set ::lib_properties($key) [expr {[llength $cells] ? [get_property [lindex $cells 0] $property] : 0}]
    }
    return $::lib_properties($key)
}

proc is_buffer {inst} {
    return [lib_property [$inst getMaster] is_buffer]
}

proc is_inverter {inst} {
    return [lib_property [$inst getMaster] is_inverter]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# A pin on the way to a scan input or a scan output, through buffers and inverters
proc on_scan_path {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match "scan_out_gate_*" [$inst getName]]} {
        return 1
    }
    if {![is_buffer $inst] && ![is_inverter $inst]} {
        return 0
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [on_scan_path $load]} {
            return 1
        }
    }
    return 0
}

proc write_nets {path names} {
    set out [open $path w]
    foreach name [lsort $names] {
        puts $out $name
    }
    close $out
}

proc read_nets {path} {
    set file [open $path]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return $names
}

# Legal places for the given cells, with every other placed cell locked
proc legalize {cells} {
    set moving [dict create]
    foreach inst $cells {
        $inst setPlacementStatus PLACED
        dict set moving $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Sizing and buffering of the new cells alone
# Every other cell, every clock net and every net outside the touched ones are dont_touch while the
# repair runs, and every other cell is locked too, since the repair shifts neighbours to make room
# for a buffer. Slews are held well under the library's limit because the fill, drawn later, adds
# most to the long wires that a patch brings. Cells that the repair adds take the patch's prefix.
# Returns the added cells, the resized ones, a line of slacks and the given cells that are left.
proc patch_repair {cells touched label setup_margin} {
    set block [ord::get_db_block]
    set moving [dict create]
    set names {}
    foreach inst $cells {
        dict set moving $inst 1
        lappend names [$inst getName]
    }
    set masters [dict create]
    set held_cells {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[dict exists $moving $inst]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {([$net getSigType] eq "CLOCK" || ![dict exists $touched [$net getName]]) && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }

    set before [format "setup_wns_ns %.3f hold_wns_ns %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
    repair_design -slew_margin $::env(PATCH_SLEW_MARGIN)
    repair_timing -setup -setup_margin $setup_margin -sequence {size buffer swap clone} -skip_last_gasp
    if {[sta::worst_slack -min] < $::env(PATCH_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(PATCH_HOLD_MARGIN)
    }
    set after [format "setup_wns_ns %.3f hold_wns_ns %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    set added {}
    set resized {}
    set index 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            while {[$block findInst "$::env(PATCH_PREFIX)${label}_[incr index]"] ne "NULL"} {}
            $inst rename "$::env(PATCH_PREFIX)${label}_$index"
            lappend added $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    # The repair may take out buffers among the new cells and lay others.
    set kept {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend kept $inst
        }
    }
    set line [format "%s before %s, after %s, cells added %d, resized %d, removed %d" $label $before $after \
        [llength $added] [llength $resized] [expr {[llength $names] - [llength $kept]}]]
    return [list $added $resized $line $kept]
}
