# Functional patch, netlist: the new cones built into the routed base and the old ones swept

source flow/load.tcl
source eco/patch_common.tcl
set block [ord::get_db_block]

# Fill out
# Filler cells and metal fill are laid again once the patch is routed, so new cells and wires meet neither.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Constants
# Every tied pin gets a tie cell of its own, as the base has them.
set ties 0
proc tie_net {value} {
    lassign [expr {$value ? $::env(PATCH_TIE_HIGH) : $::env(PATCH_TIE_LOW)}] name pin
    incr ::ties
    set cell [odb::dbInst_create $::block [find_master $name] "$::env(PATCH_PREFIX)tie_$::ties"]
    set net [odb::dbNet_create $::block "$::env(PATCH_PREFIX)tie_net_$::ties"]
    [$cell findITerm $pin] connect $net
    return $net
}

# Nets that a patch source names
proc source_net {source} {
    set words [lassign $source kind]
    switch $kind {
        pin {
            lassign $words name pin
            set inst [find_inst $name]
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "$::env(PATCH_PREFIX)open_[$inst getId]_$pin"]
                [$inst findITerm $pin] connect $net
            }
            return $net
        }
        port {
            set port [$::block findBTerm [lindex $words 0]]
            if {$port eq "NULL"} {
                error "patch: no port [lindex $words 0]"
            }
            return [past_input_buffer [$port getNet]]
        }
        const {
            return [tie_net [lindex $words 0]]
        }
        new {
            set net [$::block findNet [lindex $words 0]]
            if {$net eq "NULL"} {
                error "patch: no net [lindex $words 0]"
            }
            return $net
        }
        clock {
            # The placement step moves the pin to the nearest leaf of the tree.
            return [[[find_inst [lindex $words 0]] findITerm CLK] getNet]
        }
    }
    error "patch: unknown source $source"
}

# The port's own buffer, where it has one, keeps the port's only load.
proc past_input_buffer {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [output_net [[lindex $loads 0] getInst]]
    }
    return $net
}

set lines {}
set file [open $::env(PATCH)]
while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend lines $line
    }
}
close $file

# New registers and cells
# A plain register becomes a scan flop like every other, its scan enable on scan_en. Its scan
# input is stitched once it is placed.
set scan_enable [[$block findBTerm scan_en] getNet]
set created {}
foreach line $lines {
    set words [lassign $line kind name master]
    if {$kind ni {register cell}} continue
    if {$kind eq "register" && $master eq $::env(PLAIN_FLOP)} {
        set master $::env(SCAN_FLOP)
    }
    if {[$block findInst $name] ne "NULL"} {
        error "patch: a cell named $name is already in the layout"
    }
    set inst [odb::dbInst_create $block [find_master $master] $name]
    lappend created $inst
    foreach {pin net_name} $words {
        if {[$block findNet $net_name] ne "NULL"} {
            error "patch: a net named $net_name is already in the layout"
        }
        set net [odb::dbNet_create $block $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    if {$kind eq "register" && [$inst findITerm SCE] ne "NULL"} {
        [$inst findITerm SCE] connect $scan_enable
        touch $scan_enable
    }
}

# Inputs of the new cells
foreach line $lines {
    set source [lassign $line kind name pin]
    if {$kind ne "input"} continue
    set net [source_net $source]
    [[find_inst $name] findITerm $pin] connect $net
    touch $net
}

# Changed registers, macro pins and output ports
set reconnected 0
foreach line $lines {
    set words [lassign $line kind]
    if {$kind eq "connect"} {
        set source [lassign $words name pin]
        set iterm [[find_inst $name] findITerm $pin]
        set net [source_net $source]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
        incr reconnected
    } elseif {$kind eq "port"} {
        set source [lassign $words name]
        set port [$block findBTerm $name]
        set net [source_net $source]
        set old [$port getNet]
        touch $old
        touch $net
        # The port's own buffer stays and takes the new signal.
        set driver [$old getFirstDriverInst]
        if {$driver ne "NULL" && [is_buffer $driver] && [llength [$old getITerms]] == 1} {
            set input [input_iterm $driver]
            touch [$input getNet]
            $input disconnect
            $input connect $net
        } else {
            $port disconnect
            $port connect $net
        }
        incr reconnected
    }
}

# Sweep
# Cells left driving nothing go, in rounds, until none is left. Registers, macros and spares stay.
set swept 0
set swept_masters [dict create]
proc sweep {} {
    while {1} {
        set dead {}
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0} { set loaded 1 }
                foreach other [$net getITerms] {
                    if {$other ne $iterm} { set loaded 1 }
                }
            }
            if {$outputs > 0 && !$loaded} {
                lappend dead $inst
            }
        }
        if {[llength $dead] == 0} return
        foreach inst $dead {
            dict incr ::swept_masters [[$inst getMaster] getName]
            set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    dict unset ::touched [$net getName]
                    odb::dbNet_destroy $net
                } else {
                    touch $net
                }
            }
            incr ::swept
        }
    }
}

# The old cones go first, the inputs of registers that go among them, so that such a register
# feeds its scan chain alone (an enable's hold path runs from its output back to its input).
foreach line $lines {
    lassign $line kind name
    if {$kind ne "remove"} continue
    foreach pin {D RESET_B} {
        set iterm [[find_inst $name] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
}
sweep

# Registers that go
# The scan chain is closed over each one before it is taken out.
set removed 0
foreach line $lines {
    lassign $line kind name
    if {$kind ne "remove"} continue
    set inst [find_inst $name]
    set scan_in [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        if {$iterm eq [$inst findITerm Q]} continue
        if {[on_scan_path $iterm]} {
            $iterm disconnect
            $iterm connect $scan_in
        } else {
            error "patch: register $name still feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr removed
}
sweep

foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}

set report [open $::env(OUT).rpt w]
puts $report "cells_created [llength $created]"
puts $report "tie_cells_created $ties"
puts $report "pins_reconnected $reconnected"
puts $report "registers_removed $removed"
puts $report "cells_swept $swept"
dict for {name count} $swept_masters {
    puts $report "swept $name $count"
}
puts $report "nets_touched [dict size $touched]"
close $report
puts [read [open $::env(OUT).rpt]]

write_nets $::env(OUT).nets [dict keys $touched]
write_db $::env(OUT).odb
write_def $::env(OUT).def
