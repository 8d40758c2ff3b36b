# Spare cells in clusters near the logic that late fixes are most likely to touch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster centres
# Each entry of SPARE_GROUPS names registers and a number of clusters. The registers are split by
# their top-level instance (one set per channel), and each set is cut into that many clusters by
# k-means on the registers' places.
proc kmeans {points count} {
    set points [lsort -real -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $sums $index] sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [lindex $centres $index]}]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst isPlaced]} {
        lappend registers $inst
    }
}
set clusters {}
foreach entry $::env(SPARE_GROUPS) {
    lassign [split $entry :] pattern count
    set sets [dict create]
    foreach inst $registers {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend sets [lindex [split [$inst getName] .] 0] \
            [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
    }
    if {[dict size $sets] == 0} {
        error "spares: no placed register matches $pattern"
    }
    foreach top [lsort [dict keys $sets]] {
        foreach centre [kmeans [dict get $sets $top] $count] {
            lappend clusters [list $top $pattern {*}$centre]
        }
    }
}

# Free room around each centre
# The placer spreads a cluster wherever it finds free sites, so a centre in a full region moves to the
# nearest point whose window (SPARE_WINDOW um square) has free room of at least twice the cluster's
# area. Room is counted on a grid of 10 um bins from the cells in place and the macros with their halos.
set bin [expr {10 * $dbu}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
array set used {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lassign [list [expr {$left - [$halo xMin]}] [expr {$bottom - [$halo yMin]}] \
            [expr {$right + [$halo xMax]}] [expr {$top + [$halo yMax]}]] left bottom right top
    }
    for {set column [expr {max(0, ($left - [$core xMin]) / $bin)}]} \
        {$column <= min($columns - 1, ($right - [$core xMin]) / $bin)} {incr column} {
        for {set row [expr {max(0, ($bottom - [$core yMin]) / $bin)}]} \
            {$row <= min($rows - 1, ($top - [$core yMin]) / $bin)} {incr row} {
            set x1 [expr {max($left, [$core xMin] + $column * $bin)}]
            set x2 [expr {min($right, [$core xMin] + ($column + 1) * $bin)}]
            set y1 [expr {max($bottom, [$core yMin] + $row * $bin)}]
            set y2 [expr {min($top, [$core yMin] + ($row + 1) * $bin)}]
            if {$x2 > $x1 && $y2 > $y1} {
                set key $column,$row
                set used($key) [expr {[info exists used($key)] ? $used($key) : 0.0}]
                set used($key) [expr {$used($key) + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
            }
        }
    }
}
proc free_room {x y} {
    global used columns rows
    set half [expr {int($::env(SPARE_WINDOW) / 20)}]
    set column [expr {int(($x * $::dbu - [$::core xMin]) / $::bin)}]
    set row [expr {int(($y * $::dbu - [$::core yMin]) / $::bin)}]
    set free 0.0
    for {set c [expr {$column - $half}]} {$c <= $column + $half} {incr c} {
        for {set r [expr {$row - $half}]} {$r <= $row + $half} {incr r} {
            if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows} continue
            set free [expr {$free + 100.0 - ([info exists used($c,$r)] ? min(100.0, $used($c,$r)) : 0.0)}]
        }
    }
    return $free
}
set cluster_area 0.0
foreach item $::env(SPARE_MIX) {
    lassign [split $item :] master count
    set cell [find_master $master]
    set cluster_area [expr {$cluster_area + $count * double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
set moved_clusters {}
foreach cluster $clusters {
    lassign $cluster top pattern x y
    set best [list $x $y]
    for {set radius 0} {$radius <= 200} {incr radius 10} {
        set found 0
        for {set step 0} {$step < max(1, $radius)} {incr step} {
            set angle [expr {2 * 3.14159265 * $step / max(1, $radius)}]
            set cx [expr {$x + $radius * cos($angle)}]
            set cy [expr {$y + $radius * sin($angle)}]
            if {[free_room $cx $cy] >= 2 * $cluster_area} {
                set best [list $cx $cy]
                set found 1
                break
            }
        }
        if {$found} break
    }
    lappend moved_clusters [list $top $pattern {*}$best]
}
set clusters $moved_clusters

# Cells of each cluster
# Every input is tied low, at most SPARE_TIE_FANOUT pins to a tie. That holds the flops in reset, so
# they stay at 0 from power-up, and keeps their clocks off the tree. The gates and ties are
# dont_touch; the flops are left free, since the tree builder stops at a dont_touch flop.
lassign $::env(SPARE_TIE_LOW) tie_master tie_pin
set spares {}
set spare_area 0.0
set cluster_members {}
set index 0
foreach cluster $clusters {
    lassign $cluster top pattern x y
    incr index
    set prefix "$::env(SPARE_PREFIX)${index}_"
    set members {}
    foreach item $::env(SPARE_MIX) {
        lassign [split $item :] master count
        for {set copy 1} {$copy <= $count} {incr copy} {
            lappend members [odb::dbInst_create $block [find_master $master] "$prefix[regsub {^sg13g2_} $master {}]_$copy"]
        }
    }
    set pins {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
    }
    set ties 0
    for {set first 0} {$first < [llength $pins]} {incr first $::env(SPARE_TIE_FANOUT)} {
        incr ties
        set tie [odb::dbInst_create $block [find_master $tie_master] "${prefix}tie_$ties"]
        set net [odb::dbNet_create $block "${prefix}tie_net_$ties"]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
            $iterm connect $net
        }
        lappend members $tie
        dict set touched [$net getName] 1
    }
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lappend spares $inst
    }
    set spare_area [expr {$spare_area + $area}]
    lappend cluster_members [list $index $top $pattern $x $y $area $members]
}

# Legal places for the spares alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $spares $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Where each cluster ended up
set report [open $::env(OUT).spares.rpt w]
foreach cluster $cluster_members {
    lassign $cluster index top pattern x y area members
    set spread 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set distance [expr {hypot(0.5 * ([$box xMin] + [$box xMax]) / $dbu - $x, 0.5 * ([$box yMin] + [$box yMax]) / $dbu - $y)}]
        set spread [expr {max($spread, $distance)}]
    }
    puts $report [format "cluster %2d  %-11s %-44s x %7.1f y %7.1f  cells %2d  area_um2 %6.1f  spread_um %5.1f" \
        $index $top $pattern $x $y [llength $members] $area $spread]
}
# Reach: how far the registers of each group lie from the nearest cluster of their own channel
foreach entry $::env(SPARE_GROUPS) {
    lassign [split $entry :] pattern count
    set farthest 0.0
    set total 0.0
    set n 0
    foreach inst $registers {
        if {![string match $pattern [$inst getName]]} continue
        set top [lindex [split [$inst getName] .] 0]
        lassign [centre $inst] x y
        set nearest Inf
        foreach cluster $cluster_members {
            lassign $cluster index cluster_top cluster_pattern cx cy
            if {$cluster_top ne $top} continue
            set nearest [expr {min($nearest, hypot($x / $dbu - $cx, $y / $dbu - $cy))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
        set total [expr {$total + $nearest}]
        incr n
    }
    puts $report [format "reach %-44s registers %5d  mean_um %6.1f  farthest_um %6.1f" $pattern $n [expr {$total / $n}] $farthest]
}
set counts [dict create]
foreach inst $spares {
    dict incr counts [[$inst getMaster] getName]
}
puts $report "spare_clusters [llength $clusters]"
puts $report "spare_cells [llength $spares]"
dict for {master count} $counts {
    puts $report "spare $master $count"
}
puts $report [format "spare_area_um2 %.1f" $spare_area]
close $report
puts [read [open $::env(OUT).spares.rpt]]
