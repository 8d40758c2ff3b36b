# Planned advance of the SRAM clocks, for timing before the clock tree
# The tree will clock every SRAM ahead of the registers, so while the clocks are ideal the macro clock
# pins get that advance as a negative latency. Sign-off never reads this file: it sees the built tree.

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set sram_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend sram_clock_pins [$inst getName]/$pin
            }
        }
    }
    set_clock_latency -[expr {$::env(SRAM_CLOCK_ADVANCE)}] [get_pins $sram_clock_pins]
}
