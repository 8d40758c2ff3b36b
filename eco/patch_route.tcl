# Functional patch, routing: touched nets routed again, the new logic repaired, antennas, filler cells

source flow/load.tcl
source eco/patch_common.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# Touched nets
# The incremental global route takes the nets whose pins change while it is open, so each touched
# net has a pin taken off and put back. Its old wires go, and the router lays them afresh.
proc reroute {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $kept
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}
set touched [dict create]
foreach name [read_nets $::env(NETS)] {
    dict set touched $name 1
}
global_route -start_incremental
reroute [dict keys $touched]
global_route -end_incremental

# Signal nets on the pins of some cells, whose wires the next route lays again
proc signal_nets {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# Repair on the global routes
# Placement estimates miss the detours that the router takes through full regions, so the new logic
# is sized and buffered once more, with the same holds as in the placement step.
set cells [lmap name [read_nets $::env(CELLS)] { find_inst $name }]
global_route -start_incremental
estimate_parasitics -global_routing
lassign [patch_repair $cells $touched repair_routed $::env(PATCH_SETUP_MARGIN)] added resized repair_line kept
set cells [concat $kept $added]
legalize [concat $added $resized]
set changed [signal_nets [concat $added $resized]]
foreach name $changed {
    dict set touched $name 1
}
reroute $changed
global_route -end_incremental

# Antennas
# Rerouted nets can break the antenna rules again, so diodes are added and the router runs again
# until the check finds none, within ANTENNA_ROUNDS rounds.
proc route_with_antennas {} {
    detailed_route -output_drc $::env(OUT).drc.rpt -verbose 1
    set rounds 0
    set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
    set first $antennas
    while {$antennas > 0 && $rounds < $::env(ANTENNA_ROUNDS)} {
        incr rounds
        repair_antennas $::env(ANTENNA_CELL)
        detailed_route -output_drc $::env(OUT).drc.rpt -verbose 1
        set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
    }
    return [list $first $rounds $antennas]
}
lassign [route_with_antennas] first_antennas rounds antennas

# Repair on the extracted wires
# The router's detours through full regions can still cost the new logic its slack, so the new logic
# is repaired again on the flow's extraction and routed again, for at most PATCH_ROUTED_ROUNDS rounds.
# The fill, drawn after this step, loads the new logic's long wires in a way that this extraction
# cannot see, so these rounds aim PATCH_FILL_MARGIN higher.
# The router runs after every round, even one that changed nothing: the repair takes the wires off
# the nets that it tries, and leaves them unrouted where it then keeps the cells as they were. A base
# whose own worst path lies under the margin (release 1.2's) runs such a round every time.
set extracted_lines {}
set margin [expr {$::env(PATCH_SETUP_MARGIN) + $::env(PATCH_FILL_MARGIN)}]
for {set round 1} {$round <= $::env(PATCH_ROUTED_ROUNDS)} {incr round} {
    extract_corners $::env(OUT).extracted
    if {[sta::worst_slack -max] >= $margin && [sta::worst_slack -min] >= 0} break
    global_route -start_incremental
    lassign [patch_repair $cells $touched repair_extracted_$round $margin] added resized line kept
    lappend extracted_lines $line
    set cells [concat $kept $added]
    set changed {}
    if {[llength $added] + [llength $resized] > 0} {
        legalize [concat $added $resized]
        set changed [signal_nets [concat $added $resized]]
        foreach name $changed {
            dict set touched $name 1
        }
        reroute $changed
    }
    global_route -end_incremental
    lassign [route_with_antennas] first_antennas rounds antennas
    if {[llength $changed] == 0} break
}
foreach corner [sta::corners] {
    file delete $::env(OUT).extracted_[$corner name].spef
}

# Filler cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set drc 0
set file [open $::env(OUT).drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr drc
    }
}
close $file

set report [open $::env(OUT).rpt w]
puts $report "nets_rerouted [dict size $touched]"
puts $report $repair_line
foreach line $extracted_lines {
    puts $report $line
}
puts $report "antenna_nets_after_route $first_antennas"
puts $report "antenna_rounds $rounds"
puts $report "antenna_nets $antennas"
puts $report "router_violations $drc"
close $report
puts [read [open $::env(OUT).rpt]]
if {$antennas > 0} {
    error "patch: $antennas nets break the antenna rules after $rounds rounds of repair"
}
if {$drc > 0} {
    error "patch: the router left $drc violations"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
