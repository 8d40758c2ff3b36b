# Scan flops in place of every plain register, before the power grid is built

read_db $::env(IN)
set block [ord::get_db_block]
set plain [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

# A new instance of the same name takes over the connections, and its scan enable joins scan_en.
# The scan data pins stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $plain} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $scan $name]
    foreach {pin net} $pins {
        [$replacement findITerm $pin] connect $net
    }
    [$replacement findITerm SCE] connect $scan_enable
    incr swapped
}

# Clock gates from synthesis
# Synthesis ties their test enable low. In shift every gate must pass the clock, so the test enable
# joins scan_en, and tie cells left without a load go.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set opened 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set test_enable [$inst findITerm SCE]
    set tie_net [$test_enable getNet]
    if {$tie_net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}
puts "Clock gates: $opened test enables joined to scan_en"

set remaining 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_*df*" $master] && $master ne $::env(SCAN_FLOP)} {
        puts "not swapped: [$inst getName] ($master)"
        incr remaining
    }
}
puts "Scan flops: $swapped swapped, $remaining other registers"
if {$remaining > 0} {
    error "registers remain without scan"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
