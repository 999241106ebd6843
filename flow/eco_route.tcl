# ECO routing of the changed nets

# Give settings.tcl the paths that it reads
# This session reads no netlist or SDC, so those two may be empty.
set out_dir $::env(ECO_ROUTE_OUT)
set ::env(PNR_DIR) $out_dir
foreach name {PNR_NETLIST PNR_SDC} {
    if {![info exists ::env($name)]} {
        set ::env($name) ""
    }
}
source [file dirname [info script]]/settings.tcl
set def_file $::env(ECO_ROUTE_DEF)
set net_file $::env(ECO_ROUTE_NETS)
file mkdir $out_dir
set start_time [clock milliseconds]
proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}

# Read the libraries and the patched layout
# The layout is read from the DEF, since special wires built on a database
# read from the .odb have crashed the router.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "eco_route: read $def_file at [elapsed]"

# Count the pins of a net, top-level pins included
proc pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Read the changed nets
set listed [dict create]
set list_channel [open $net_file r]
while {[gets $list_channel line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: listed net $name is not in $def_file"
    }
    if {[$net isSpecial]} {
        error "eco_route: listed net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco_route: listed net $name still has wires in $def_file"
    }
    dict set listed $name $net
}
close $list_channel
if {[dict size $listed] == 0} {
    error "eco_route: $net_file lists no net"
}
set to_route [list]
dict for {name net} $listed {
    if {[pin_count $net] >= 2} {
        lappend to_route $net
    } else {
        puts "eco_route: $name has [pin_count $net] pin, nothing to route"
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        puts "eco_route: $name keeps its non-default rule [$rule getName]"
    }
}
puts "eco_route: [dict size $listed] nets listed, [llength $to_route] to route"

# Hold every other net as special wires
# The router rips up and moves regular wires near new ones, even FIXED or
# dont_touch ones, but never a special net's shapes. Each segment is copied
# as the rectangle that it covers, ends included, and each via as the same via.
# The regular wire is set aside and given back before the DEF is written,
# because a patch rectangle of odd width can't be written as a special wire.
set held [list]
set made_special [list]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" && [pin_count $net] >= 2} {
        error "eco_route: [$net getName] has [pin_count $net] pins and no wires, and is not listed"
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    lappend made_special $net
    incr held_nets
    if {$wire eq "NULL"} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_detach $wire
    lappend held [list $net $wire $special_wire]
}
puts "eco_route: $held_nets nets held as $held_shapes special shapes at [elapsed]"

# Widen the held nets that have a non-default rule
# A special net has no rule, so the router would keep only the default
# spacing from a held clock net (a warning, DRT-9801, in the final check).
# Each of its segments above Metal1 gets a copy widened by the rule's extra
# spacing. Where the released wiring already comes closer (tapers at pins),
# the copy shows as a violation among held nets only, which is not counted.
proc extra_spacing {rule layer} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}
set widened 0
foreach entry $held {
    lassign $entry net wire special_wire
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    foreach box [$special_wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] eq "Metal1"} {
            continue
        }
        set layer [$box getTechLayer]
        set margin [extra_spacing $rule $layer]
        if {$margin == 0} {
            continue
        }
        odb::dbSBox_create $special_wire $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
        incr widened
    }
}
puts "eco_route: $widened segments of held nets widened by their rule's spacing"

# Route globally with the flow's layers and adjustments
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/eco_route_congestion.rpt -verbose
puts "eco_route: global routing done at [elapsed]"

# Route in detail
set drc_file $out_dir/eco_route_drc.rpt
file delete $drc_file
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $drc_file -verbose 1
puts "eco_route: detailed routing done at [elapsed]"

# Fail on any violation of a listed net
# Violations among held nets alone come from the widened copies and are
# counted apart. The restored layout is checked again below.
if {![file exists $drc_file]} {
    error "eco_route: the router wrote no report $drc_file"
}
set report [open $drc_file r]
set violations 0
set held_violations 0
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    set involved 0
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source] && [dict exists $listed [string range $source 4 end]]} {
            set involved 1
        }
    }
    if {$involved} {
        incr violations
    } else {
        incr held_violations
    }
}
close $report
set total [expr {$violations + $held_violations}]
set report [open $drc_file r]
set counted [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$counted != $total} {
    error "eco_route: $counted violations in $drc_file, but $total with sources"
}
puts "eco_route: $violations violations of listed nets and $held_violations among held nets alone in $drc_file"
if {$violations > 0} {
    error "eco_route: the router left $violations violations on listed nets, see $drc_file"
}

# Fail on a listed net that misses one of its pins
# A pin counts as reached where a wire shape on a routing layer overlaps it.
proc overlaps {a b} {
    return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}
set open_pins 0
foreach net $to_route {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco_route: [$net getName] was left unrouted"
    }
    set boxes [list]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        lappend boxes [$shape getBox]
    }
    set pins [list]
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName] [$bterm getBBox]]
    }
    foreach pin $pins {
        lassign $pin pin_name pin_box
        set reached 0
        foreach box $boxes {
            if {[overlaps $box $pin_box]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            puts "eco_route: [$net getName] does not reach $pin_name"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "eco_route: $open_pins pins of the listed nets are not reached"
}
puts "eco_route: every pin of the [llength $to_route] routed nets is reached"

# Give the held nets back their own wires
foreach net $made_special {
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
}
foreach entry $held {
    lassign $entry net wire special_wire
    odb::dbSWire_destroy $special_wire
    $wire attach $net
}
puts "eco_route: [llength $held] held wires given back"

# Check the restored layout
set check_file $out_dir/eco_route_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
if {![file exists $check_file]} {
    error "eco_route: the check wrote no report $check_file"
}
set report [open $check_file r]
set check_violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco_route: $check_violations violations in the restored layout, see $check_file"
if {$check_violations > 0} {
    error "eco_route: the restored layout has $check_violations violations, see $check_file"
}

# Write the scratch layout
write_def $out_dir/eco_route.def
puts "eco_route: wrote $out_dir/eco_route.def at [elapsed]"
