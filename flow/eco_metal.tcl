# Metal-only ECO on the routed release 1.2 layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_settings.tcl

# Read release 1.2 with sign-off's libraries
source [file dirname [info script]]/read_signoff_corners.tcl
read_db $release_db
set block [ord::get_db_block]

# Remember every cell's master, place and orientation
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The database escapes the brackets of bit indexes
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    foreach candidate [list [db_name $name] $name] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no cell $name in release 1.2"
}
proc find_net {name} {
    foreach candidate [list [db_name $name] $name] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc is_tie_net {net} {
    return [string match spare_*_low* [$net getName]]
}

# Read the patch
set spares_used {}
set moves {}
set patch [open $patch_file r]
while {[gets $patch line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch -- [lindex $line 0] {
        use {
            lappend spares_used [lindex $line 1]
        }
        pin {
            lappend moves [lrange $line 1 3]
        }
        default {
            error "eco: patch line not understood: $line"
        }
    }
}
close $patch
puts "eco: [llength $spares_used] spare cells, [llength $moves] pin moves"

# Check the spares before use
foreach name $spares_used {
    set inst [find_inst $name]
    if {![string match spare_* $name]} {
        error "eco: $name is not a spare cell"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
            error "eco: spare $name/[[$iterm getMTerm] getName] is not tied, so it is in use"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco: spare $name drives [$net getName], so it is in use"
        }
    }
    $inst setDoNotTouch 0
}

# Move the pins
# Only cells that the patch names change, and only the pins it names.
set changed_nets [dict create]
set gaining_nets [dict create]
set lost_pins {}
set new_nets {}
foreach move $moves {
    lassign $move inst_name pin net_name
    set inst [find_inst $inst_name]
    if {[string match spare_* $inst_name] && [lsearch -exact $spares_used $inst_name] < 0} {
        error "eco: $inst_name is a spare that the patch does not take into use"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        if {[string match {*[[]*} $net_name]} {
            error "eco: no net $net_name in release 1.2"
        }
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets [$net getName]
    }
    if {$old ne "NULL"} {
        if {$old eq $net} {
            error "eco: $inst_name/$pin is already on $net_name"
        }
        $old setDoNotTouch 0
        dict set changed_nets [$old getName] $old
        lappend lost_pins [list [$old getName] [$inst getName] $pin]
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set changed_nets [$net getName] $net
    dict set gaining_nets [$net getName] 1
    puts "eco: $inst_name/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> $net_name"
}

# Check the changed nets
# Every one keeps one driver, and none but a tie net is left without a
# load or goes past the fanout limit of 8.
foreach {name net} $changed_nets {
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([driver $net] ne "NULL")}]
    if {[driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
        error "eco: $name has no driver"
    }
    if {$loads == 0 && ![is_tie_net $net]} {
        error "eco: $name drives nothing"
    }
    if {$loads > $eco_max_fanout} {
        error "eco: $name drives $loads pins, over the limit of $eco_max_fanout"
    }
}

# Check that no cell changed
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    error "eco: the cell count changed"
}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $cells_before [$inst getName]]} {
        error "eco: [$inst getName] changed from [dict get $cells_before [$inst getName]] to $now"
    }
}

# Give the changed clock nets the tree's non-default rule
# Routed again beside held wires, a clock net without it picked up about 40%
# more capacitance (run eco3a), which delayed a whole branch of the tree.
set clock_rule [$block findNonDefaultRule $eco_clock_rule]
if {$clock_rule eq "NULL"} {
    error "eco: no non-default rule $eco_clock_rule in release 1.2"
}
foreach {name net} $changed_nets {
    if {[$net getSigType] eq "CLOCK" || [string match eco_clock_leaf_* $name]} {
        $net setSigType CLOCK
        $net setNonDefaultRule $clock_rule
        puts "eco: $name is routed with $eco_clock_rule"
    }
}

# Free the output pins of the used spares
# A spare's output had no net in release 1.2, so other nets' Metal1 and
# Metal2 wires may run over it. Those nets are routed again too.
set access_layers {Metal1 Metal2}
set access_margin [expr {round($eco_access_margin * [$block getDefUnits])}]
set output_boxes {}
foreach name $spares_used {
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set box [$iterm getBBox]
            lappend output_boxes [list $name [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
                [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}] [[$iterm getNet] getName]]
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $changed_nets [$net getName]]} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set blocked {}
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [lsearch -exact $access_layers [$layer getName]] < 0} {
            continue
        }
        foreach entry $output_boxes {
            lassign $entry spare x0 y0 x1 y1 target
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                lappend blocked $spare
            }
        }
    }
    if {$blocked ne {}} {
        dict set changed_nets [$net getName] $net
        dict set gaining_nets [$net getName] 1
        puts "eco: [$net getName] runs over the output of [lsort -unique $blocked], so it is routed again"
    }
}

# Sort the changed nets into those routed again and those trimmed
# A release 1.2 net that only loses pins keeps its wires but the stubs to
# them, which scripts/eco_trim.py takes off the DEF. Every other changed net
# loses its wires and is routed again, and so do the tie nets, whose Metal2
# runs over the spare inputs that they free.
proc keeps_wires {name net} {
    return [expr {![dict exists $::gaining_nets $name] && [$net getWire] ne "NULL" && ![is_tie_net $net]}]
}
set route_list [open $build_dir/16_metal_route.txt w]
set changed_list [open $build_dir/16_metal_changed.txt w]
set routed 0
foreach {name net} $changed_nets {
    puts $changed_list $name
    if {![keeps_wires $name $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $route_list $name
        incr routed
    }
}
close $route_list
close $changed_list
set trim_list [open $build_dir/16_metal_removed.tsv w]
set trimmed [dict create]
foreach entry $lost_pins {
    lassign $entry name inst pin
    if {[keeps_wires $name [$block findNet $name]]} {
        puts $trim_list [join $entry \t]
        dict set trimmed $name 1
    }
}
close $trim_list
puts "eco: [dict size $changed_nets] nets changed: $routed routed again ([llength $new_nets] of them new), [dict size $trimmed] trimmed"

write_db $build_dir/16_metal.odb
write_def $build_dir/16_metal.def
