# Floorplan of scsi_engine: outline, tracks, macro columns, keep-outs and pins

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design scsi_engine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core holds the synthesized cells and the twelve macros at the starting utilization,
#   core area = (cell area + macro area) / utilization,
# and the die adds a margin m on each side at a width of 1.4 times the height h,
#   (1.4 h - 2 m) (h - 2 m) = core area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set ratio $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set a $ratio
set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width [expr {$ratio * $die_height}]

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set sites [expr {round(($die_width - 2.0 * $margin) / $site_width)}]
puts [format "Outline by area: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%, %d rows of %d sites" \
    $cell_area $macro_area $core_area [expr {100.0 * $::env(UTILIZATION)}] $rows $sites]

# The outline fixed at RTL freeze, where it is set
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
    set rows $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
    set fixed_core [expr {$rows * $row_height * $sites * $site_width}]
    puts [format "Outline as fixed: %d rows of %d sites, core %.0f um2, starting utilization %.1f%%" \
        $rows $sites $fixed_core [expr {100.0 * ($cell_area + $macro_area) / $fixed_core}]]
}

# The die starts at the origin, so that the abstract's outline is the die. The core starts at the
# margin rounded up to whole sites and rows, and the die ends a margin beyond it.
set core_left [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set core_right [expr {$core_left + $sites * $site_width}]
set core_top [expr {$core_bottom + $rows * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right - $core_left + 2.0 * $margin}] [expr {$core_top - $core_bottom + 2.0 * $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Routing tracks
# The cells' pins sit on a 0.48 um grid across and 0.42 um along the rows, so every signal layer gets those pitches.
# The offsets keep the tracks 0.08 um off the rows' origin in both directions, where the routed layouts have had them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.08 -x_pitch 0.48 -y_offset 0.08 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.54 -x_pitch 2.28 -y_offset 2.80 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.08 -x_pitch 4.0 -y_offset 3.34 -y_pitch 4.0

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macro columns
# From south to north: the instance, its master, its orientation and the space above it.
# R0 faces the pins south and MX north.
set column {
    u_fifo_out RM_IHPSG13_2P_256x32_c2_bm_bist R0 BACK_TO_BACK
    u_queue_a  RM_IHPSG13_1P_256x64_c2_bm_bist MX CHANNEL_1
    u_queue_b  RM_IHPSG13_1P_256x64_c2_bm_bist R0 BACK_TO_BACK
    u_queue_c  RM_IHPSG13_1P_256x64_c2_bm_bist MX CHANNEL_2
    u_nexus    RM_IHPSG13_1P_256x32_c2_bm_bist R0 BACK_TO_BACK
    u_fifo_in  RM_IHPSG13_2P_256x32_c2_bm_bist MX {}
}

set column_height 0.0
foreach {wrapper master orientation space} $column {
    set column_height [expr {$column_height + double([[[ord::get_db] findMaster $master] getHeight]) / $dbu}]
    if {$space ne ""} {
        set column_height [expr {$column_height + $::env($space)}]
    }
}
set column_top [expr {$core_top - $::env(NORTH_BAND)}]
set column_bottom [expr {$column_top - $column_height}]
puts [format "Columns from %.2f to %.2f um, south band %.2f um" $column_bottom $column_top [expr {$column_bottom - $core_bottom}]]
if {$column_bottom < $core_bottom + 50.0} {
    error "the macro columns leave no south band"
}

# Each macro gets a halo that reaches the die side of the core, the spine side by the spine halo and,
# across a back-to-back gap, the whole gap, so that cut_rows leaves no rows in strips too narrow for logic.
# On the pin side a narrow halo keeps the nearest rail far enough from the macro for its via stacks.
set inset $::env(COLUMN_INSET)
set spine_halo $::env(SPINE_HALO)
foreach channel {0 1} {
    set y $column_bottom
    set below_gap $::env(PIN_SIDE_HALO)
    foreach {wrapper master orientation space} $column {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match "u_channel${channel}?${wrapper}?u_macro" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "expected one $master at u_channel${channel}.${wrapper}.u_macro, found [llength $found]"
        }
        set inst [lindex $found 0]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        if {$channel == 0} {
            set x [expr {$core_left + $inset}]
        } else {
            set x [expr {$core_right - $inset - $width}]
        }
        set x [expr {$core_left + $site_width * round(($x - $core_left) / $site_width)}]
        set y [expr {0.01 * round(100.0 * $y)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        set above_gap [expr {$space eq "BACK_TO_BACK" ? $::env(BACK_TO_BACK) : $::env(PIN_SIDE_HALO)}]
        if {$channel == 0} {
            set left [expr {$x - $core_left}]
            set right $spine_halo
        } else {
            set left $spine_halo
            set right [expr {$core_right - $x - $width}]
        }
        odb::dbBox_create $inst [expr {round($left * $dbu)}] [expr {round($below_gap * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($above_gap * $dbu)}]

        set below_gap [expr {$space eq "BACK_TO_BACK" ? $::env(BACK_TO_BACK) : $::env(PIN_SIDE_HALO)}]
        set y [expr {$y + $height}]
        if {$space ne ""} {
            set y [expr {$y + $::env($space)}]
        }
    }
}
cut_rows

# Pins
proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [format "%s %05d" $base $bit]
    }
    return "$name 00000"
}

proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -command {apply {{a b} {string compare [port_key $a] [port_key $b]}}} $names]
}

# Spreads the ports evenly from one point of an edge to another, in the order given.
proc spread_pins {names layer x0 y0 x1 y1} {
    set count [llength $names]
    set index 0
    foreach name $names {
        set share [expr {($index + 0.5) / $count}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set middle [expr {($die_left + $die_right) / 2.0}]
set end_space 30.0
set centre_space 40.0

# Channel 0 runs from the west corner to the centre, channel 1 in the same order from the east corner.
spread_pins [ports_like xcvr0_*] Metal2 [expr {$die_left + $end_space}] $die_bottom [expr {$middle - $centre_space}] $die_bottom
spread_pins [ports_like xcvr1_*] Metal2 [expr {$die_right - $end_space}] $die_bottom [expr {$middle + $centre_space}] $die_bottom
spread_pins [ports_like host0_*] Metal2 [expr {$die_left + $end_space}] $die_top [expr {$middle - $centre_space}] $die_top
spread_pins [ports_like host1_*] Metal2 [expr {$die_right - $end_space}] $die_top [expr {$middle + $centre_space}] $die_top
place_pin -pin_name core_clk -layer Metal2 -location [list $middle $die_top] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer Metal2 -location [list [expr {$middle + 10.0}] $die_top] -force_to_die_boundary

# The register port and its clock face the register block at the west end of the north band, the scan ports the south band.
set register_pins [concat [ports_like reg_clk] [ports_like reg_rst_n] [ports_like csr_*]]
spread_pins $register_pins Metal3 $die_left [expr {$die_top - 10.0}] $die_left [expr {$column_top + 10.0}]
set scan_pins [concat [ports_like scan_en] [ports_like test_mode] [ports_like scan_in*] [ports_like scan_out*]]
spread_pins $scan_pins Metal3 $die_left [expr {$column_bottom - 10.0}] $die_left [expr {$die_bottom + $end_space}]

foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] eq "NONE"} {
            error "port [$bterm getName] has no place on the edge"
        }
    }
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
