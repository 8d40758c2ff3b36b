# Clock trees, the early SRAM branch of core_clk, and timing repair at both corners

source flow/load.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set advance [expr {$::env(SRAM_CLOCK_ADVANCE) + $::env(SRAM_ADVANCE_ESTIMATE)}]

# SRAM clock pins off the tree
# The tree builder would balance the macros with the registers, so their clock pins wait
# outside it and get a branch of their own from an earlier point of the finished tree.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $iterm
        }
    }
}
set sram_root [[lindex $sram_pins 0] getNet]
foreach iterm $sram_pins {
    if {[$iterm getNet] ne $sram_root} {
        error "SRAM clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$sram_root getName]"
    }
}
unset_clock_latency [get_pins [lmap iterm $sram_pins { concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
foreach iterm $sram_pins {
    $iterm disconnect
}

# Trunk
# A root buffer at the pin drives a trunk down the block's centre line to a hub buffer, and the tree
# builder builds the tree from the hub. Both are held while the tree is built. From a buffer root
# the tree builder also takes inverters, and its inverter pairs behind the clock gates are faster
# than the buffers that it otherwise keeps to (clock record).
set port_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend trunk_loads $iterm
        $iterm disconnect
    }
}
set trunk_cells {}
set trunk_input $port_net
foreach {name y} [list clock_root [expr {[$pin_box yMin] - 10 * $dbu}] \
                      clock_hub [expr {[$pin_box yMin] - round($::env(CLOCK_TRUNK_LENGTH) * $dbu)}]] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $trunk_input
    [$inst findITerm X] connect $net
    $inst setLocation $trunk_x $y
    $inst setPlacementStatus PLACED
    lappend trunk_cells $name
    set trunk_input $net
}
foreach iterm $trunk_loads {
    $iterm connect $trunk_input
}
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# Register trees
# Leaves drive eight pins at most, the library's fanout limit.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
unset_dont_touch [get_cells $trunk_cells]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a rising clock edge at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of core_clk at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {![$master isBlock] && ![string match "*gcp*" [$master getName]]} {
        lappend registers [get_full_name $pin]
    }
}
set register_latency [mean_arrival $registers slow]
puts [format "core_clk registers: %d, mean latency %.3f ns at the slow corner" [llength $registers] $register_latency]

# Early SRAM branch
# Each channel gets a trunk buffer beside its macro column and four leaf buffers, one at the pins of each group
# below: the outbound FIFO, the two macros around each channel and the inbound FIFO.
set groups {{u_fifo_out} {u_queue_a u_queue_b} {u_queue_c u_nexus} {u_fifo_in}}
set leaf_master [[ord::get_db] findMaster $::env(SRAM_LEAF_BUFFER)]
set trunk_master [[ord::get_db] findMaster $::env(SRAM_TRUNK_BUFFER)]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set trunks {}
foreach channel {0 1} {
    set trunk_net [odb::dbNet_create $block "sram_clock_trunk_$channel"]
    $trunk_net setSigType CLOCK
    set leaf_x {}
    set leaf_y {}
    set index 0
    foreach group $groups {
        set pins {}
        set macro_box ""
        foreach wrapper $group {
            foreach iterm $sram_pins {
                if {[string match "u_channel${channel}?${wrapper}?u_macro" [[$iterm getInst] getName]]} {
                    lappend pins $iterm
                    set macro_box [[$iterm getInst] getBBox]
                }
            }
        }
        if {[llength $pins] == 0} {
            error "no SRAM clock pins in group $group of channel $channel"
        }
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [pin_centre $iterm] px py
            incr x $px
            incr y $py
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        # A FIFO's pins lie on its outer edge, so the leaf stands a little beyond it.
        if {[llength $group] == 1} {
            set centre [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
            set y [expr {$y + ($y > $centre ? 8 : -8) * $dbu}]
        }
        set leaf [odb::dbInst_create $block $leaf_master "sram_clock_leaf_${channel}_$index"]
        set leaf_net [odb::dbNet_create $block "sram_clock_${channel}_$index"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $pins {
            $iterm connect $leaf_net
        }
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        lappend leaf_x $x
        lappend leaf_y $y
        incr index
    }

    # The trunk stands on the spine side of the column, halfway up.
    set column_edge [expr {$channel == 0 ? [tcl::mathfunc::max {*}$leaf_x] : [tcl::mathfunc::min {*}$leaf_x]}]
    foreach iterm $sram_pins {
        set box [[$iterm getInst] getBBox]
        if {[string match "u_channel${channel}.*" [[$iterm getInst] getName]]} {
            set column_edge [expr {$channel == 0 ? max($column_edge, [$box xMax]) : min($column_edge, [$box xMin])}]
        }
    }
    set trunk_x [expr {$column_edge + ($channel == 0 ? 30 : -30) * $dbu}]
    set trunk_y [expr {([tcl::mathfunc::min {*}$leaf_y] + [tcl::mathfunc::max {*}$leaf_y]) / 2}]
    set trunk [odb::dbInst_create $block $trunk_master "sram_clock_trunk_buffer_$channel"]
    [$trunk findITerm X] connect $trunk_net
    $trunk setLocation $trunk_x $trunk_y
    $trunk setPlacementStatus PLACED
    lappend trunks $channel $trunk
}

# Tap on the register tree
# The trunk hangs on the tree net whose arrival plus the branch's own delay comes nearest the
# register latency less the advance. The branch delay is first guessed and then measured, and the
# nearest few nets within reach of the trunk are tried. A net at a leaf's full fanout is never taken.
# The tree has buffers and inverters, and only nets that carry the clock upright can be taken.
set taps {}
foreach inst [$block getInsts] {
    if {[string match "sram_clock_*" [$inst getName]]} continue
    foreach name {X Y} {
        set output [$inst findITerm $name]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        if {[catch {clock_arrival [$inst getName]/$name slow} time]} continue
        lappend taps [list $inst $time [$output getNet]]
    }
}
set reach [expr {$::env(SRAM_TAP_REACH) * $dbu}]
set delay_master [[ord::get_db] findMaster $::env(SRAM_DELAY_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(SRAM_TAP_BUFFER)]

# A buffer beside the tap's driver takes the long wire to the trunk, so that the tree
# below the tap sees one small load and its registers keep their latency.
proc hang_trunk {tap_buffer net} {
    set input [$tap_buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $tap_buffer setLocation $x $y
    estimate_parasitics -placement
}

# The register latency is followed on every tenth register while taps are tried.
set sample {}
for {set index 0} {$index < [llength $registers]} {incr index 10} {
    lappend sample [lindex $registers $index]
}

dict for {channel trunk} $trunks {
    lassign [$trunk getLocation] trunk_x trunk_y
    set tap_buffer [odb::dbInst_create $block $tap_master "sram_clock_tap_buffer_$channel"]
    set feed [odb::dbNet_create $block "sram_clock_feed_$channel"]
    $feed setSigType CLOCK
    [$tap_buffer findITerm X] connect $feed
    [$trunk findITerm A] connect $feed
    $tap_buffer setPlacementStatus PLACED
    set channel_pins {}
    foreach iterm $sram_pins {
        if {[string match "u_channel${channel}.*" [[$iterm getInst] getName]]} {
            lappend channel_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set register_latency [mean_arrival $sample slow]
    set target [expr {$register_latency - $advance}]
    set near {}
    foreach tap $taps {
        lassign $tap inst time net
        lassign [$inst getLocation] x y
        if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
        if {abs($x - $trunk_x) + abs($y - $trunk_y) <= $reach} {
            lappend near $tap
        }
    }
    if {[llength $near] == 0} {
        error "no tree net within reach of the SRAM trunk of channel $channel"
    }

    # Taps that come early are preferred, since delay buffers can only add to the branch.
    set branch_delay $::env(SRAM_BRANCH_GUESS)
    set best ""
    set best_score 1e9
    set tried {}
    for {set round 0} {$round < 3} {incr round} {
        set ranked [lsort -real -index 0 [lmap tap $near {
            list [expr {abs([lindex $tap 1] + $branch_delay - $target)}] {*}$tap
        }]]
        foreach entry [lrange $ranked 0 2] {
            lassign $entry predicted inst time net
            if {$net in $tried} continue
            lappend tried $net
            hang_trunk $tap_buffer $net
            set latency [mean_arrival $channel_pins slow]
            set register_latency [mean_arrival $sample slow]
            set target [expr {$register_latency - $advance}]
            set branch_delay [expr {$latency - $time}]
            set miss [expr {$latency - $target}]
            set score [expr {$miss > 0 ? 3.0 * $miss : -$miss}]
            puts [format "channel %d: tap %s at %.3f ns gives SRAM clocks at %.3f ns, advance %.3f ns" \
                $channel [$inst getName] $time $latency [expr {$register_latency - $latency}]]
            if {$score < $best_score} {
                set best $net
                set best_score $score
            }
        }
    }
    hang_trunk $tap_buffer $best
    set latency [mean_arrival $channel_pins slow]
    set register_latency [mean_arrival $sample slow]

    # Delay buffers ahead of the trunk take up what the tap leaves over.
    set count 0
    while {$register_latency - $latency > $advance + $::env(SRAM_ADVANCE_TOLERANCE) && $count < 8} {
        set input_net [[$trunk findITerm A] getNet]
        set delay [odb::dbInst_create $block $delay_master "sram_clock_delay_${channel}_$count"]
        set delayed [odb::dbNet_create $block "sram_clock_delayed_${channel}_$count"]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect $input_net
        [$delay findITerm X] connect $delayed
        $delay setLocation $trunk_x [expr {$trunk_y + ($count + 1) * 4 * $dbu}]
        $delay setPlacementStatus PLACED
        [$trunk findITerm A] disconnect
        [$trunk findITerm A] connect $delayed
        estimate_parasitics -placement
        set previous $latency
        set latency [mean_arrival $channel_pins slow]
        if {$register_latency - $latency < $advance - $::env(SRAM_ADVANCE_TOLERANCE)} {
            # One buffer too many: take it back.
            [$trunk findITerm A] disconnect
            [$trunk findITerm A] connect $input_net
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delayed
            set latency $previous
            break
        }
        incr count
    }
    puts [format "channel %d: tap %s, %d delay buffers, SRAM clocks at %.3f ns, advance %.3f ns" \
        $channel [$best getName] $count $latency [expr {$register_latency - $latency}]]
}

detailed_placement
estimate_parasitics -placement

# Constraints again, on the built tree
# The port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Measured advance
set sram_names [lmap iterm $sram_pins { concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set out [open $::env(OUT).clock.rpt w]
foreach corner {slow fast} {
    set registers_mean [mean_arrival $registers $corner]
    set sram_mean [mean_arrival $sram_names $corner]
    puts $out [format "%s registers_mean_ns %.3f sram_mean_ns %.3f advance_ns %.3f" $corner $registers_mean $sram_mean \
        [expr {$registers_mean - $sram_mean}]]
    foreach pin $sram_names {
        puts $out [format "%s sram %s %.3f" $corner $pin [clock_arrival $pin $corner]]
    }
}
close $out

global_connect
report_design_area
write_db $::env(OUT).odb
write_def $::env(OUT).def
