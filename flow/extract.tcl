# Extraction of the routed wires

# Rules and corners as sign-off takes them
# setRC.tcl leaves the estimate's via resistance in the database, so every cut
# gets back the technology LEF's own value before extraction. Each corner's
# capacitance is the nominal rules' value scaled.
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Extract once and write a SPEF for each named corner
# $spef_pattern holds CORNER, which each corner's name replaces. The caller
# defines the process corner once, before the first extraction.
proc write_corner_spefs {corners spef_pattern} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistances {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rcx_rules
    set nominal [string map {CORNER nominal} $spef_pattern]
    write_spef $nominal
    foreach corner $corners {
        set scale [dict get $::corner_capacitance $corner]
        set in [open $nominal r]
        set out [open [string map [list CORNER $corner] $spef_pattern] w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $out "*C_UNIT [expr {$value * $scale}] $unit"
                break
            }
            puts $out $line
        }
        if {[eof $in]} {
            error "extract: no C_UNIT line in $nominal"
        }
        fcopy $in $out
        close $in
        close $out
    }
    file delete $nominal
}

# Extract both corners and read their SPEFs
proc read_corner_spefs {spef_pattern} {
    write_corner_spefs {slow fast} $spef_pattern
    foreach corner {slow fast} {
        read_spef -corner $corner [string map [list CORNER $corner] $spef_pattern]
    }
}

# Report both corners' worst slacks
proc report_corner_slacks {tag label} {
    foreach corner {slow fast} {
        puts [format "%s: %s, %s corner: setup %.3f ns, hold %.3f ns" $tag $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
