# Utilization of the final layout, on the outline that the floorplan fixed

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Floorplan core from its rows
set left ""
set file [open $::env(FLOORPLAN_DEF)]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} break
    if {![regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site_name x y columns rows step_x step_y]} continue
    set site "NULL"
    foreach lib [[ord::get_db] getLibs] {
        if {$site eq "NULL"} { set site [$lib findSite $site_name] }
    }
    if {$site eq "NULL"} { error "floorplan row on unknown site $site_name" }
    set right_edge [expr {$x + ($columns - 1) * $step_x + [$site getWidth]}]
    set top_edge [expr {$y + ($rows - 1) * $step_y + [$site getHeight]}]
    if {$left eq ""} {
        lassign [list $x $y $right_edge $top_edge] left bottom right top
    } else {
        set left [expr {min($left, $x)}]
        set bottom [expr {min($bottom, $y)}]
        set right [expr {max($right, $right_edge)}]
        set top [expr {max($top, $top_edge)}]
    }
}
close $file
if {$left eq ""} { error "$::env(FLOORPLAN_DEF) has no rows" }

set core [$block getCoreArea]
set floorplan_box [format "(%.2f %.2f) (%.2f %.2f)" [um $left] [um $bottom] [um $right] [um $top]]
set final_box [format "(%.2f %.2f) (%.2f %.2f)" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
if {$floorplan_box eq $final_box} {
    puts "pass  core $final_box as at the floorplan"
} else {
    puts "FAIL  core $final_box, but the floorplan fixed $floorplan_box"
    incr failed
}

# Cells and macros, without fill
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ni $::env(FILL_CELLS)} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "final utilization %.1f%% (%d cells of %.0f um2 and macros of %.0f um2 over the core of %.0f um2)" \
    $utilization $cells $cell_area $macro_area $core_area]

if {$failed} {
    exit 1
}
