# Timing ECO round 1: setup and hold repair of the routed base at the ECO period

source flow/load.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

proc slack_line {out label} {
    foreach corner {slow fast} {
        puts $out [format "%s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
}
set report [open $::env(OUT).timing.rpt w]
puts $report "period_ns $::env(CORE_PERIOD)"

# Fillers out, routes open for edits
# Only the fill cells go: remove_fillers would also take the decap that antenna repair placed.
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
    }
}

# Fill out
# The fill stage draws it again once the round has routed, so new wires meet no old fill.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
global_route -start_incremental

# Parasitics
# Every net gets the global-route estimate first, so that nets which the repair adds or changes
# have one. The sign-off's own extraction then overrides every net that it holds.
estimate_parasitics -global_routing
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
slack_line $report start

# Start state of every cell
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Clock tree kept
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_cells [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts $report "clock_nets_kept [llength $clock_nets]"
puts $report "clock_cells_kept [llength $clock_cells]"

# Setup margin
# The round aims at +0.3 ns in its own timing: the +0.1 ns asked for at the slow corner and
# 0.2 ns for the SRAM reads, whose timing rests on the macros' own models (5.5 ns of the period
# is their clock-to-output at the slow corner).
set setup_margin 0.3

# SRAM read paths
# The repair leaves the one cell behind a macro output as it is, even where that cell drives
# a long wire on the worst path. Where that cell lies on a path under the margin, each drive
# of its family is tried from the smallest up. The first that lifts the path over the margin
# stays, or else the one with the best slack.
proc drive_family {master} {
    regexp {^(.*)_[0-9]+$} $master -> family
    set sizes {}
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {[regexp {^(.*)_([0-9]+)$} [$candidate getName] -> name drive] && $name eq $family} {
                lappend sizes [list $drive [$candidate getName]]
            }
        }
    }
    return [lmap size [lsort -integer -index 0 $sizes] { lindex $size 1 }]
}

set sram_resized 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1} continue
        set cell [[lindex $loads 0] getInst]
        set output ""
        foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal]} { set output [get_pins "[$cell getName]/[[$pin getMTerm] getName]"] }
        }
        if {$output eq "" || [get_property $output slack_max] >= $setup_margin} continue
        set original [[$cell getMaster] getName]
        set best $original
        set best_slack [get_property $output slack_max]
        foreach size [drive_family $original] {
            replace_cell [$cell getName] $size
            set slack [get_property $output slack_max]
            if {$slack > $best_slack + 0.005} {
                set best $size
                set best_slack $slack
            }
            if {$best_slack >= $setup_margin} break
        }
        replace_cell [$cell getName] $best
        if {$best ne $original} {
            incr sram_resized
            puts $report [format "sram_read %s %s %s -> %s slack %.3f" [$macro getName]/[[$iterm getMTerm] getName] \
                [$cell getName] $original $best $best_slack]
        }
    }
}
puts $report "sram_cells_resized $sram_resized"
slack_line $report sram_reads

# Setup repair
# Sizes, buffers, pin swaps and gate copies only, so the logic stays provable cell by cell.
# The repair's last step would change the clock tree, and is left out.
repair_timing -setup -setup_margin $setup_margin -sequence {size buffer swap clone} -skip_last_gasp
slack_line $report setup_repair

# Hold repair
# The base meets hold with its own margin, and the repair pads every end that meets it narrowly
# once it runs. It runs only if the setup repair pushed an end under a small margin, so that
# the base's hold cells are not added to for nothing.
set hold_margin 0.03
if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
slack_line $report hold_repair

# Changed cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts $report "cells_changed_by_repair [llength $changed]"

# Legalization of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of touched nets
# A net is routed again where one of its cells is new, resized or moved.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        lassign [dict get $start $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "nets_rerouted [dict size $touched]"

# Routing
global_route -end_incremental
detailed_route -output_drc $::env(OUT).drc.rpt -verbose 1
check_antennas -report_file $::env(OUT).antenna.rpt

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing by the flow's extraction, each corner at the sign-off's wire capacitance
# On the frozen base it read setup 27 ps better than the sign-off at the slow corner (run
# extraction_01), so it tells that the round kept its gain. The sign-off's run on the
# round's DEF gives the figure.
extract_corners $::env(OUT)
slack_line $report routed
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 -corner slow >> $::env(OUT).timing.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 -corner fast >> $::env(OUT).timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(OUT).timing.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT).v
