# Detailed routing

source flow/load.tcl
set block [ord::get_db_block]

detailed_route -output_drc $::env(OUT).drc.rpt -verbose 1

# Repair on the routed wires
# The global-route estimate can miss a detour: in release 1.2's first base an xnor2_1 that it left
# alone drove 1,078 um of routed wire at 2.69 ns against the 2.51 ns limit, and the answer path
# into lq_reply_accept read 0.8 ns worse routed than estimated. So the routed wires are extracted,
# and where a pin is over its slew limit or setup is short of ROUTED_SETUP_MARGIN, which covers
# what the fill drawn after this stage costs, repair_design and repair_timing mend the nets, the
# changed cells are legalized with every other cell held, and the router lays the touched nets again.
extract_corners $::env(OUT).extracted
set slew_misses [sta::max_slew_violation_count]
set routed_wns [sta::worst_slack -max -corner slow]
set routed_hold [sta::worst_slack -min]
puts "routed_slew_misses $slew_misses"
puts [format "routed_setup_wns_ns %.3f" $routed_wns]
puts [format "routed_hold_wns_ns %.3f" $routed_hold]
# Hold is repaired here too when it is short of HOLD_MARGIN, not only when it fails: in release 1.3's
# base the global route's repair left +0.085 ns on estimates, the routed wires took it to +0.027 ns
# at the fast corner on writes into a queue table's SRAM (whose library hold time there is 0.37 ns),
# and the sign-off read +0.006 ns.
if {$slew_misses > 0 || $routed_wns < $::env(ROUTED_SETUP_MARGIN) || $routed_hold < $::env(HOLD_MARGIN)} {
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
            odb::dbInst_destroy $inst
        }
    }
    set start {}
    foreach inst [$block getInsts] {
        dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental
    estimate_parasitics -global_routing
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $::env(OUT).extracted_[$corner name].spef
    }
    repair_design
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -sequence {size buffer swap} -skip_last_gasp
    if {[sta::worst_slack -min] < $::env(HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]
            && [lindex [dict get $start [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [dict get $start $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "routed_repair cells_added [expr {[llength [$block getInsts]] - [dict size $start]}] nets [dict size $touched]"
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT).drc.rpt -verbose 1

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    extract_corners $::env(OUT).extracted
    puts "routed_slew_misses_after [sta::max_slew_violation_count]"
    puts [format "routed_setup_wns_ns_after %.3f" [sta::worst_slack -max -corner slow]]
}
file delete {*}[glob -nocomplain $::env(OUT).extracted_*.spef]
check_antennas -report_file $::env(OUT).antenna.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
