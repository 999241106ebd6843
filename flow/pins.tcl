# Pin placement

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $build_dir/2_macros.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Place every signal pin from release 3.0's pin table
# The table is written from the placed macros and gives each pin its layer,
# shape and place, which the stage keeps as they are.
set table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : $pin_table}]
set placed [dict create]
set handle [open $table]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
        error "pins: line not understood in $table: $line"
    }
    lassign $fields name direction layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name in $table is no port of the block"
    }
    if {[$bterm getIoType] ne $direction} {
        error "pins: $name is [$bterm getIoType] in the netlist and $direction in $table"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins: $name is on the unknown layer $layer_name"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    dict set placed $name 1
}
close $handle

# Refuse a port that the table leaves out
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "pins: port [$bterm getName] has no row in $table"
    }
}
puts "pins: placed [dict size $placed] pins from $table"

write_db $build_dir/3_pins.odb
write_def $build_dir/3_pins.def
