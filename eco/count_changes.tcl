# Cells added, removed, resized and moved since the routed base, against the ECO allowance
# Fillers are left out on both sides, since every round takes them out and lays them again.

proc read_components {path} {
    set cells [dict create]
    set file [open $path]
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[string match "COMPONENTS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                $line -> name master x y orient]} {
            close $file
            error "unread component line in $path: $line"
        }
        if {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} continue
        dict set cells $name [list $master $x $y $orient]
    }
    close $file
    if {!$inside} {
        error "no COMPONENTS section in $path"
    }
    return $cells
}

set base [read_components $::env(BASE_DEF)]
set eco [read_components $::env(ECO_DEF)]

set added 0
set removed 0
set resized 0
set moved 0
set listing [open [file rootname $::env(OUT)].cells w]
dict for {name place} $eco {
    if {![dict exists $base $name]} {
        incr added
        puts $listing "added $name [lindex $place 0]"
        continue
    }
    lassign [dict get $base $name] master x y orient
    if {$master ne [lindex $place 0]} {
        incr resized
        puts $listing "resized $name $master [lindex $place 0]"
    } elseif {$place ne [list $master $x $y $orient]} {
        incr moved
        puts $listing "moved $name $master"
    }
}
dict for {name place} $base {
    if {![dict exists $eco $name]} {
        incr removed
        puts $listing "removed $name [lindex $place 0]"
    }
}
close $listing

# The allowance is a share of the base's cells without fill.
set allowance_pct $::env(ECO_ALLOWANCE_PCT)
set base_cells [dict size $base]
set total [expr {$added + $removed + $resized + $moved}]
set allowed [expr {int(floor($base_cells * $allowance_pct / 100.0))}]
set out [open $::env(OUT) w]
puts $out "base_cells $base_cells"
puts $out "cells_added $added"
puts $out "cells_removed $removed"
puts $out "cells_resized $resized"
puts $out "cells_moved $moved"
puts $out "cells_changed $total"
puts $out [format "cells_changed_pct %.3f" [expr {100.0 * $total / $base_cells}]]
puts $out "cells_allowed $allowed"
close $out
puts [format "changed %d of %d cells (%.2f %%), allowed %d" $total $base_cells [expr {100.0 * $total / $base_cells}] $allowed]
if {$total > $allowed} {
    error "the ECO changed $total cells, over the allowance of $allowed ($allowance_pct % of $base_cells)"
}
