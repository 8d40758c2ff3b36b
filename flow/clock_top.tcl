# Top of the core_clk register tree, from the pin to tap points
#
# The tree builder, left to itself, gives the top of the tree one to three loads a level over the
# long ways from the pin at the north edge: in release 1.3 a register sat ten or eleven cells below
# the pin, and the seven levels above the clock gates took 1.19 ns of the 1.94 ns at the slow corner
# (clock split record). Its lower levels are compact and balanced: the subtrees below its ninth
# level deliver the clock to their registers within a few tens of ps of one another.
#
# So the tree builder first builds the whole tree, and this script then keeps each subtree whose own
# delay to its registers is at most CLOCK_CUT_DELAY (the cut), removes the tree builder's buffers
# above the cut, and builds the top of its own. Below a root buffer at the pin, the subtrees form
# three classes: those behind each channel's control gate (an RTL clock gate that the tree builder
# leaves above the cut) and the rest. Each class gets a head at the hub point, the registers'
# weighted centre: the channel gate, or a match buffer in its place, and a buffer beside it. Below
# the head, CLOCK_LEVELS gives the fanout of each level: branches at the weighted centres of groups
# of the class's subtrees, and taps at the centres of each group's parts, each of which drives at
# most CTS_CLUSTER_SIZE subtrees. Groups and parts are found from the subtrees' places, each weighted
# by its registers, so that they follow the floorplan's register groups: each channel's port logic
# at the south edge, its queue manager, framer and deframer between its macros, and the shared logic
# at the spine and in the north band. Every register thus has the same cells of the top above its
# subtree: root, gate or match buffer, head, branch and tap. Only the tree builder's own buffers
# (clkbuf_*) above the cut are removed: gates from synthesis and the inverters ahead of the gates of
# falling-edge registers stay with their subtrees and join the cut as subtrees themselves.

namespace eval clock_top {}

proc clock_top::output {inst} {
    foreach name {X Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return "NULL"
}

proc clock_top::is_gate {inst} { return [string match "*lgcp*" [[$inst getMaster] getName]] }
proc clock_top::is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match "sg13g2_buf_*" $name] || [string match "sg13g2_inv_*" $name]}]
}

# Arrival of the rising clock edge at the slow corner, midway between early and late; behind an
# inverting gate (the gates of falling-edge registers) the edge falls there.
proc clock_top::arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    set number {(-?[0-9]+\.[0-9]+)}
    if {[regexp "\\(core_clk \\^\\) r $number:$number" $text -> early late]
        || [regexp "\\(core_clk \\^\\) r \[-:\]+ f $number:$number" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    if {[info exists ::env(CLOCK_TOP_DEBUG)]} { puts "no arrival at $pin: $text" }
    return ""
}

# Walks the tree below a net; returns {arrivals} of its registers, and records for each cell its
# input pin, its registers' mean arrival less its input arrival (its subtree delay) and their count.
proc clock_top::survey {net} {
    variable delay
    variable count
    variable input
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {([clock_top::is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK") || [clock_top::is_buffer $inst]} {
            set below [clock_top::survey [[clock_top::output $inst] getNet]]
            set t [clock_top::arrival $pin]
            if {[llength $below] > 0 && $t ne ""} {
                set mean [expr {[tcl::mathop::+ {*}$below] / [llength $below]}]
                dict set delay $inst [expr {$mean - $t}]
                dict set count $inst [llength $below]
                dict set input $inst $iterm
            }
            set arrivals [concat $arrivals $below]
        } else {
            set t [clock_top::arrival $pin]
            if {$t ne ""} { lappend arrivals $t }
        }
    }
    return $arrivals
}

# The cut below a net: {iterm weight delay gate} for each kept subtree's input, and the buffers above
# it. gate is the channel gate above the subtree, or "".
proc clock_top::cut {net gate} {
    variable delay
    variable count
    variable input
    variable above
    variable channel
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {![dict exists $delay $inst]} {
            # A register right on a net above the cut
            lappend result [list $iterm 1 0.0 $gate]
            continue
        }
        set d [dict get $delay $inst]
        if {[$inst getName] in $channel} {
            set result [concat $result [clock_top::cut [[clock_top::output $inst] getNet] $inst]]
        } elseif {$d <= $::env(CLOCK_CUT_DELAY) || ![string match "clkbuf_*" [$inst getName]]} {
            lappend result [list $iterm [dict get $count $inst] $d $gate]
        } else {
            lappend above $inst
            set result [concat $result [clock_top::cut [[clock_top::output $inst] getNet] $gate]]
        }
    }
    return $result
}

proc clock_top::centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Weighted k-means on {x y w item}, started from points far apart; returns {cx cy members} lists.
# With a capacity, the last assignment gives no group more points than that: points go, nearest
# first, to the nearest centre that has room.
proc clock_top::clusters {points k {capacity 0}} {
    set k [expr {min($k, [llength $points])}]
    set sorted [lsort -integer -decreasing -index 2 $points]
    set centres [list [lrange [lindex $sorted 0] 0 1]]
    while {[llength $centres] < $k} {
        set best ""
        set best_d -1
        foreach p $points {
            lassign $p x y
            set d 1e18
            foreach c $centres {
                lassign $c cx cy
                set d [expr {min($d, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$d > $best_d} {
                set best_d $d
                set best [list $x $y]
            }
        }
        lappend centres $best
    }
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $k {}]
        foreach p $points {
            lassign $p x y
            set nearest 0
            set nearest_d 1e18
            set i 0
            foreach c $centres {
                lassign $c cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$d < $nearest_d} {
                    set nearest_d $d
                    set nearest $i
                }
                incr i
            }
            lset members $nearest [concat [lindex $members $nearest] [list $p]]
        }
        set moved 0
        set new {}
        for {set i 0} {$i < $k} {incr i} {
            set sx 0.0
            set sy 0.0
            set sw 0
            foreach p [lindex $members $i] {
                lassign $p x y w
                set sx [expr {$sx + $x * $w}]
                set sy [expr {$sy + $y * $w}]
                incr sw $w
            }
            if {$sw == 0} {
                lappend new [lindex $centres $i]
                continue
            }
            set c [list [expr {round($sx / $sw)}] [expr {round($sy / $sw)}]]
            if {$c ne [lindex $centres $i]} { set moved 1 }
            lappend new $c
        }
        set centres $new
        if {!$moved} break
    }
    if {$capacity > 0} {
        set ranked {}
        foreach p $points {
            lassign $p x y
            set distances {}
            set i 0
            foreach c $centres {
                lassign $c cx cy
                lappend distances [list [expr {abs($x - $cx) + abs($y - $cy)}] $i]
                incr i
            }
            set distances [lsort -real -index 0 $distances]
            lappend ranked [list [lindex $distances 0 0] $distances $p]
        }
        set members [lrepeat $k {}]
        foreach entry [lsort -real -index 0 $ranked] {
            lassign $entry -> distances p
            set placed 0
            foreach d $distances {
                set i [lindex $d 1]
                if {[llength [lindex $members $i]] < $capacity} {
                    lset members $i [concat [lindex $members $i] [list $p]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                error "clock top: $k groups of $capacity can't take [llength $points] subtrees"
            }
        }
    }
    set result {}
    for {set i 0} {$i < $k} {incr i} {
        if {[llength [lindex $members $i]] == 0} continue
        lappend result [list {*}[lindex $centres $i] [lindex $members $i]]
    }
    return $result
}

proc clock_top::weight_of {points} {
    set w 0
    foreach p $points { incr w [lindex $p 2] }
    return $w
}

# A place for a cell of the top: inside the core and clear of the macros and their halos.
proc clock_top::legal {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin] + 5 * $dbu, min([$core xMax] - 10 * $dbu, $x))}]
    set y [expr {max([$core yMin] + 5 * $dbu, min([$core yMax] - 10 * $dbu, $y))}]
    set margin [expr {$::env(SPINE_HALO) * $dbu + 5 * $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
        }
    }
    return [list $x $y]
}

proc clock_top::place {inst x y} {
    lassign [clock_top::legal $x $y] lx ly
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
}

proc clock_top::buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [clock_top::output $inst] connect $net
    clock_top::place $inst $x $y
    return $inst
}

# Builds the top on the finished tree and returns a summary line.
proc clock_top::build {} {
    variable delay [dict create]
    variable count [dict create]
    variable input [dict create]
    variable above {}
    variable channel {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm core_clk] getNet]
    foreach name $::env(CLOCK_CHANNEL_GATES) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "clock top: no channel gate $name" }
        lappend channel $name
    }

    clock_top::survey $port_net
    set cut [clock_top::cut $port_net ""]
    set points {}
    set sum_w 0
    set sum_d 0.0
    foreach entry $cut {
        lassign $entry iterm w d gate
        lappend points [list {*}[clock_top::centre $iterm] $w $entry]
        incr sum_w $w
        set sum_d [expr {$sum_d + $w * $d}]
    }
    variable mean_delay [expr {$sum_d / $sum_w}]
    puts [format "clock top: cut of %d subtrees, %d registers, weighted subtree delay %.3f ns; %d buffers above it" \
        [llength $cut] $sum_w $mean_delay [llength $above]]
    set slow_subtrees [lsort -real -decreasing -index 2 $cut]
    foreach entry [lrange $slow_subtrees 0 9] {
        lassign $entry iterm w d
        puts [format "clock top: subtree %s, %d registers, %.3f ns" [[$iterm getInst] getName] $w $d]
    }

    # The tree builder's cells above the cut go, and the channel gates come off their nets.
    foreach entry $cut {
        [lindex $entry 0] disconnect
    }
    foreach name $channel {
        set gate [$block findInst $name]
        [$gate findITerm CLK] disconnect
    }
    foreach inst $above {
        set net [[clock_top::output $inst] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    foreach name $channel {
        set gnet [[[$block findInst $name] findITerm GCLK] getNet]
        foreach iterm [$gnet getITerms] {
            if {[$iterm isInputSignal]} { $iterm disconnect }
        }
    }

    # Root at the pin, hub at the weighted centre
    set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {[$pin_box yMin] - 10 * $dbu}]
    set sx 0.0
    set sy 0.0
    foreach p $points {
        lassign $p x y w
        set sx [expr {$sx + $x * $w}]
        set sy [expr {$sy + $y * $w}]
    }
    set hx [expr {round($sx / $sum_w)}]
    set hy [expr {round($sy / $sum_w)}]
    set root [clock_top::buffer $::env(CLOCK_ROOT_BUFFER) clock_root $px $py $port_net]
    set root_net [[clock_top::output $root] getNet]
    set inversions 0
    foreach master [list $::env(CLOCK_HEAD_BUFFER) {*}[lrepeat [expr {[llength $::env(CLOCK_LEVELS)] - 1}] $::env(CLOCK_BRANCH_BUFFER)] \
        $::env(CLOCK_TAP_BUFFER)] {
        if {[string match "*_inv_*" $master]} { incr inversions }
    }
    if {$inversions % 2 != 0 || [string match "*_inv_*" $::env(CLOCK_ROOT_BUFFER)] || [string match "*_inv_*" $::env(CLOCK_MATCH_BUFFER)]} {
        error "clock top: the cells below the channel gates invert the clock $inversions times, or the cells above them invert it"
    }

    # One tree for each class of subtrees: those behind each channel gate, and the rest. A class's
    # head stands at the hub point: the channel gate with a buffer beside it, or a buffer in the
    # gate's place and one beside it for the rest.
    variable taps 0
    set classes [dict create]
    foreach p $points {
        dict lappend classes [lindex $p 3 3] $p
    }
    set c 0
    dict for {gate members} $classes {
        if {$gate ne ""} {
            [$gate findITerm CLK] connect $root_net
            clock_top::place $gate $hx $hy
            set head_input [[$gate findITerm GCLK] getNet]
            set label [$gate getName]
        } else {
            if {$::env(CLOCK_MATCH_BUFFER) ne ""} {
                set match [clock_top::buffer $::env(CLOCK_MATCH_BUFFER) clock_match $hx $hy $root_net]
                set head_input [[clock_top::output $match] getNet]
            } else {
                set head_input $root_net
            }
            set label "ungated"
        }
        set head [clock_top::buffer $::env(CLOCK_HEAD_BUFFER) clock_head_$c $hx [expr {$hy + 8 * $dbu}] $head_input]
        clock_top::split $members [[clock_top::output $head] getNet] $::env(CLOCK_LEVELS) clock_level_$c
        puts [format "clock top: %s, %d subtrees, %d registers" $label [llength $members] [clock_top::weight_of $members]]
        incr c
    }
    return [format "root at (%.0f, %.0f) um, hub at (%.0f, %.0f) um, %d classes, %d taps" \
        [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {$hx / double($dbu)}] [expr {$hy / double($dbu)}] \
        [dict size $classes] $taps]
}

# One level of the top: the points are split into as many groups as the level's fanout, each
# with a buffer at its weighted centre on the net above; the last level's buffers are the taps.
proc clock_top::split {points net fanouts prefix} {
    variable taps
    set block [ord::get_db_block]
    set fanout $::env(CTS_CLUSTER_SIZE)
    if {[llength $fanouts] == 0} {
        error "clock top: no level left for [llength $points] subtrees"
    }
    # Subtrees slow enough for this level join its net straight, so that their registers come out
    # with the others': a subtree that takes a level's delay more than the cut's mean skips that level.
    set rest [lrange $fanouts 1 end]
    set direct {}
    if {[info exists ::env(CLOCK_LEVEL_DELAY)] && $::env(CLOCK_LEVEL_DELAY) > 0} {
        set kept {}
        foreach p $points {
            set d [lindex $p 3 2]
            set skip [expr {round(($d - $::clock_top::mean_delay) / $::env(CLOCK_LEVEL_DELAY))}]
            if {$skip >= [llength $rest] + 1} {
                lappend direct $p
            } else {
                lappend kept $p
            }
        }
        set points $kept
        foreach p $direct {
            [lindex $p 3 0] connect $net
        }
    }
    if {[llength $points] == 0} return
    set capacity [expr {$fanout ** ([llength $rest] + 1)}]
    set k [expr {int(ceil(double([llength $points]) / $capacity))}]
    if {$k + [llength $direct] > $fanout} {
        error "clock top: [llength $points] subtrees need more levels than CLOCK_LEVELS gives"
    }
    set i 0
    foreach group [clock_top::clusters $points $k $capacity] {
        lassign $group x y members
        set name ${prefix}_$i
        set master [expr {[llength $rest] == 0 ? $::env(CLOCK_TAP_BUFFER) : $::env(CLOCK_BRANCH_BUFFER)}]
        set inst [clock_top::buffer $master $name $x $y $net]
        set out [[clock_top::output $inst] getNet]
        if {[llength $rest] == 0} {
            clock_top::tap $members $out $x $y
            incr taps
        } else {
            clock_top::split $members $out $rest $name
        }
        incr i
    }
}

# A tap's loads: its subtrees, all of one class
proc clock_top::tap {loads tnet tx ty} {
    if {[llength $loads] > $::env(CTS_CLUSTER_SIZE)} {
        error "clock top: a tap would drive [llength $loads] subtrees; the cut needs a higher CLOCK_CUT_DELAY"
    }
    foreach load $loads {
        [lindex $load 3 0] connect $tnet
    }
}
