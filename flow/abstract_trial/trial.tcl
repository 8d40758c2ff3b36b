# Chip-level trial of the block's abstract: one instance, its pins to the die edge, TopMetal2 supply straps

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst $::env(INSTANCE)]
set master [$inst getMaster]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set margin $::env(TRIAL_MARGIN)

# Signal pins of the block, with their layer and box in the block's own coordinates
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes [[lindex [$mterm getMPins] 0] getGeometry]
    if {[llength [$mterm getMPins]] != 1 || [llength $shapes] != 1} {
        error "pin [$mterm getName] of [$master getName] is not one shape"
    }
    set shape [lindex $shapes 0]
    lappend pins [list [$mterm getName] [[$shape getTechLayer] getName] \
        [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
        [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
}

# Edge of the block's outline nearest to a box
proc nearest_side {width height x0 y0 x1 y1} {
    set distances [list south $y0 north [expr {$height - $y1}] west $x0 east [expr {$width - $x1}]]
    set best {}
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}

# Location
# The block's tracks start at its die corner, which need not be its origin, so the instance is moved
# by less than a pitch until its edge pins sit on the top's tracks.
set pitch_x 0.48
set pitch_y 0.42
set pin_x {}
set pin_y {}
foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    set side [nearest_side $block_width $block_height $x0 $y0 $x1 $y1]
    if {$side in {south north} && $pin_x eq ""} {
        set pin_x [expr {($x0 + $x1) / 2.0}]
    }
    if {$side in {west east} && $pin_y eq ""} {
        set pin_y [expr {($y0 + $y1) / 2.0}]
    }
}
if {$pin_x eq ""} { set pin_x 0.0 }
if {$pin_y eq ""} { set pin_y 0.0 }
set block_x [expr {$pitch_x * round(($margin + $pin_x) / $pitch_x) - $pin_x}]
set block_y [expr {$pitch_y * round(($margin + $pin_y) / $pitch_y) - $pin_y}]
set block_x [expr {0.001 * round(1000.0 * $block_x)}]
set block_y [expr {0.001 * round(1000.0 * $block_y)}]
set die_right [expr {0.001 * round(1000.0 * ($block_x + $block_width + $margin))}]
set die_top [expr {0.001 * round(1000.0 * ($block_y + $block_height + $margin))}]

# Floorplan
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_right $die_top] \
    -core_area [list 10 10 [expr {$die_right - 10}] [expr {$die_top - 10}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

place_macro -macro_name [$inst getName] -location [list $block_x $block_y] -orientation R0 -exact
$inst setPlacementStatus FIRM
cut_rows
puts [format "trial: die %.2f x %.2f um, %s at (%.3f, %.3f), outline %.2f x %.2f um" \
    $die_right $die_top [$inst getName] $block_x $block_y $block_width $block_height]

# Top pins
# Each port goes to the die edge facing its block pin, on the same layer and in line with it.
foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    set side [nearest_side $block_width $block_height $x0 $y0 $x1 $y1]
    set x [expr {$block_x + ($x0 + $x1) / 2.0}]
    set y [expr {$block_y + ($y0 + $y1) / 2.0}]
    switch $side {
        south { set location [list $x 0] }
        north { set location [list $x $die_top] }
        west  { set location [list 0 $y] }
        east  { set location [list $die_right $y] }
    }
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        error "pin $name of [$inst getName] has no top port"
    }
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer $layer -location $location -force_to_die_boundary
}

# Supply
# The chip's TopMetal2 straps run east to west over the block at the pitch of the IR feed points,
# VDD centred on each feed line and VSS beside it to the north, and join the block's TopMetal1 pins
# where they cross.
set feed_lines {}
set sources [open $::env(POWER_SOURCES)]
foreach line [split [read $sources] "\n"] {
    if {[regexp {^\s*\[\s*"TopMetal1"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> x y]} {
        lappend feed_lines $y
    }
}
close $sources
set feed_lines [lsort -real -unique $feed_lines]
if {[llength $feed_lines] < 2} {
    error "no feed lines in $::env(POWER_SOURCES)"
}
set feed_start [lindex $feed_lines 0]
set feed_pitch [expr {([lindex $feed_lines end] - $feed_start) / ([llength $feed_lines] - 1)}]
puts [format "trial: %d feed lines from %.2f um every %.2f um" [llength $feed_lines] $feed_start $feed_pitch]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -macro -name block -instances [$inst getName] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid block -layer TopMetal2 -width $::env(TRIAL_STRAP_WIDTH) -spacing $::env(TRIAL_STRAP_SPACING) \
    -pitch $feed_pitch -offset $feed_start -starts_with POWER
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

# A grid that cannot be built is reported and the trial goes on, so that the summary judges the rest.
if {[catch {pdngen} message]} {
    puts "trial: no supply straps: $message"
}

# Routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $::env(OUT)/route_drc.rpt
set antenna_violations [check_antennas -report_file $::env(OUT)/antenna.rpt]

# The router checks only where it routed, so the whole die, supply vias included, is checked once more.
drt::check_drc -output_file $::env(OUT)/die_drc.rpt

# Figures for the summary
set added {}
foreach other [$block getInsts] {
    if {$other ne $inst} {
        lappend added "[$other getName] ([[$other getMaster] getName])"
    }
}
set report [open $::env(OUT)/trial.rpt w]
puts $report "route_violations [drt::detailed_route_num_drvs]"
puts $report "antenna_violations $antenna_violations"
puts $report "added_cells [llength $added]"
puts $report "added_cell_names [expr {[llength $added] ? [join $added {, }] : {none}}]"
close $report

write_def $::env(OUT)/trial.def
write_db $::env(OUT)/trial.odb
