# Extracted parasitics of each corner, as the sign-off takes them
#
# The layout's estimates keep the platform's values, which are fitted to the extraction rules at
# their nominal capacitance. The sign-off times the slow corner with 1.12 and the fast corner with
# 0.88 times the rules' wire capacitance (the capacitance unit of its parasitics files), and each
# via at the technology's resistance per cut. The platform's settings set the vias to a tenth of
# that in the database, which the extraction reads. Every extraction of the flow therefore sets
# the technology's via resistance first, and writes one file a corner with that corner's
# capacitance unit (WIRE_CAP_SCALE). A session with one corner of no known name times the slow
# corner's libraries and takes the slow scale.

# Scale of one corner
proc wire_cap_scale {corner} {
    set scales [dict create {*}[string map {= " "} $::env(WIRE_CAP_SCALE)]]
    if {[dict exists $scales $corner]} {
        return [dict get $scales $corner]
    }
    return [dict get $scales slow]
}

# Resistance per cut of each via layer, in ohms, from the technology LEF
proc technology_via_ohms {} {
    set ohms {}
    set layer ""
    set type ""
    set in [open $::env(TECH_LEF) r]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            dict set ohms $layer $value
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
            set type ""
        }
    }
    close $in
    if {[dict size $ohms] == 0} {
        error "wire_rc: no via resistance in $::env(TECH_LEF)"
    }
    return $ohms
}

# Extraction of the routed layout: BASE_CORNER.spef for each corner, each read for its corner
proc extract_corners {base} {
    dict for {via ohms} [technology_via_ohms] {
        [[ord::get_db_tech] findLayer $via] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $base.nominal.spef
    set in [open $base.nominal.spef r]
    set text [read $in]
    close $in
    file delete $base.nominal.spef
    if {![regexp {\n\*C_UNIT 1 PF\n} $text]} {
        error "extract_corners: the extraction's capacitance unit is not 1 PF"
    }
    foreach corner [sta::corners] {
        set name [$corner name]
        set scaled [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [wire_cap_scale $name] PF\n"]
        set out [open ${base}_$name.spef w]
        puts -nonewline $out $scaled
        close $out
        read_spef -corner $name ${base}_$name.spef
    }
}
