# Constraints, macros and supplies of the globally placed layout, in the mode of SIGNOFF_MODE

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(OUT).new w]

proc fail {message} {
    lappend ::failures $message
    puts $::report "FAIL  $message"
    puts "FAIL  $message"
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Object queries of the constraints
# Each pattern of a query is looked up again on its own, so that one pattern that finds nothing
# is seen even where the others of its list do.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::sta::$command ::sta::all_$command
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        set of_objects 0
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend flags $word [lindex $args [incr index]]
                if {$word eq "-of_objects"} { set of_objects 1 }
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {!$of_objects} {
            foreach pattern $patterns {
                if {[llength [::sta::all_COMMAND -quiet {*}$flags $pattern]] == 0} {
                    lappend ::unmatched "COMMAND [concat $flags [list $pattern]]"
                }
            }
        }
        return [::sta::all_COMMAND {*}$args]
    }]
    if {[info commands ::$command] ne ""} {
        rename ::$command {}
    }
    interp alias {} ::$command {} ::sta::$command
}

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
puts $report "mode $mode"
read_sdc $::env(SDC_FILE)
foreach query [lsort -unique $unmatched] {
    fail "constraint matches nothing: $query"
}

# Timing endpoints
set listing [file rootname $::env(OUT)].$mode.check_setup
check_setup -verbose -unconstrained_endpoints -no_clock > $listing
set file [open $listing]
set section ""
while {[gets $file line] >= 0} {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    # check_setup lists the data pins of the reset synchronizers, which set_max_delay alone bounds,
    # so an endpoint with a constrained path to it is reported and passed.
    set objects [::sta::all_get_pins -quiet $name]
    if {[llength $objects] == 0} {
        set objects [::sta::all_get_ports -quiet $name]
    }
    if {[llength $objects] > 0 && [llength [find_timing_paths -to $objects -path_delay max]] > 0} {
        puts $report "bounded only by an exception: $name"
    } else {
        fail "$section: $name"
    }
}
close $file

# Macros
# A macro must be fixed inside the core on the manufacturing grid, and clear of every other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core at ([um [$box xMin]], [um [$box yMin]])"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "macro $name is off the manufacturing grid at ([um [$box xMin]], [um [$box yMin]])"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}
puts $report "macros [llength $macros]"

# Supplies
# Every supply pin of every instance must sit on VDD or VSS by its kind, and both grids must be whole.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_pins
            if {$open_pins <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$open_pins > 20} {
    fail "[expr {$open_pins - 20}] more supply pins not on their net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid of $net is not whole: $message"
    }
}

puts $report "failures [llength $failures]"
close $report
if {[llength $failures] > 0} {
    error "[llength $failures] flow checks failed in mode $mode"
}
file rename -force $::env(OUT).new $::env(OUT)
