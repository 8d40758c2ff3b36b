# Clock tree figures at both corners: SRAM advance, skew of the port registers, hold cells on SRAM inputs

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$::env(PARASITICS) eq "extract"} {
    extract_corners [file rootname $::env(OUT)]
} else {
    estimate_parasitics -$::env(PARASITICS)
}

proc clock_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins of each clock, without macros and clock gates
set sinks {}
foreach clock {core_clk reg_clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        set master [[$block findInst $name] getMaster]
        if {[$master isBlock] || [string match "*gcp*" [$master getName]]} continue
        dict lappend sinks $clock [get_full_name $pin]
    }
}

# Port registers by edge
# A port register is the first register behind an input or the last one ahead of an output.
set edges {south {xcvr0_* xcvr1_*} north {host0_* host1_*} west {csr_*}}
set port_registers {}
dict for {edge patterns} $edges {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set cells {}
    if {[llength $inputs] > 0} {
        foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
            lappend cells [get_full_name $cell]
        }
    }
    if {[llength $outputs] > 0} {
        foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
            lappend cells [get_full_name $cell]
        }
    }
    set pins {}
    foreach cell [lsort -unique $cells] {
        if {$cell eq ""} continue
        set clock_pin [get_pins -quiet $cell/CLK]
        if {$clock_pin ne ""} {
            lappend pins [get_full_name $clock_pin]
        }
    }
    dict set port_registers $edge $pins
}

set out [open $::env(OUT) w]
puts $out [format "%-6s %-8s %-22s %8s %8s %8s %6s" corner clock group mean_ns min_ns max_ns count]
foreach corner {slow fast} {
    foreach clock {core_clk reg_clk} {
        set times [lmap pin [dict get $sinks $clock] { clock_arrival $pin $corner $clock }]
        set register_mean [mean $times]
        puts $out [format "%-6s %-8s %-22s %8.3f %8.3f %8.3f %6d" $corner $clock registers $register_mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
        dict for {edge pins} $port_registers {
            set own {}
            foreach pin $pins {
                if {$pin in [dict get $sinks $clock]} {
                    lappend own [expr {[clock_arrival $pin $corner $clock] - $register_mean}]
                }
            }
            if {[llength $own] == 0} continue
            puts $out [format "%-6s %-8s %-22s %8.3f %8.3f %8.3f %6d" $corner $clock "$edge ports, from mean" [mean $own] \
                [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] [llength $own]]
        }
        if {$clock eq "core_clk"} {
            set sram_times {}
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                foreach name {A_CLK B_CLK} {
                    set iterm [$inst findITerm $name]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                        lappend sram_times [clock_arrival [$inst getName]/$name $corner $clock]
                    }
                }
            }
            set sram_mean [mean $sram_times]
            puts $out [format "%-6s %-8s %-22s %8.3f %8.3f %8.3f %6d" $corner $clock "SRAM clock pins" $sram_mean \
                [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] [llength $sram_times]]
            puts $out [format "%-6s %-8s %-22s %8.3f" $corner $clock "SRAM advance" [expr {$register_mean - $sram_mean}]]
        }
    }
}

# Hold cells on SRAM inputs
# A hold cell drives an SRAM data, address or enable pin directly; its place tells whether it stands in a macro channel.
set hold_cells {}
set inputs_with_hold 0
set sram_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        if {[string match "*CLK" [[$iterm getMTerm] getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        incr sram_inputs
        if {[string match "hold*" [[$driver getInst] getName]]} {
            incr inputs_with_hold
            dict set hold_cells [[$driver getInst] getName] 1
        }
    }
}
set in_channel 0
foreach name [dict keys $hold_cells] {
    set cell [$block findInst $name]
    lassign [$cell getLocation] x y
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        if {$x >= [$box xMin] - 40 * $dbu && $x <= [$box xMax] + 40 * $dbu
            && $y >= [$box yMin] - 130 * $dbu && $y <= [$box yMax] + 130 * $dbu} {
            incr in_channel
            break
        }
    }
}
set total_hold 0
foreach inst [$block getInsts] {
    if {[string match "hold*" [$inst getName]]} {
        incr total_hold
    }
}
puts $out "sram_inputs_driven $sram_inputs"
puts $out "sram_inputs_with_hold_cell $inputs_with_hold"
puts $out "hold_cells_on_sram_inputs [dict size $hold_cells]"
puts $out "hold_cells_beside_macros [expr {$in_channel}]"
puts $out "hold_cells_total $total_hold"
close $out
