# Final views

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Read the last repair, of the flow or of an ECO
set final_stage 13_hold
if {[info exists ::env(FINISH_FROM)]} {
    set final_stage $::env(FINISH_FROM)
}
read_db $build_dir/$final_stage.odb

# Write the database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Merge the kit's GDS of the cells and macros into the layout
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set gds_command [list $python scripts/def_to_gds.py --def $build_dir/final.def \
    --map $platform_dir/sg13g2.map --empty $gds_allow_empty --out $build_dir/final.gds]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    lappend gds_command --lef $lef
}
foreach gds $gds_files {
    lappend gds_command --gds $gds
}
puts [exec {*}$gds_command 2>@1]

# Draw the layout
set ::env(PICTURE_DEF) $build_dir/final.def
set ::env(PICTURE_PNG) $build_dir/final.png
set ::env(QT_QPA_PLATFORM) offscreen
puts [exec openroad -exit -no_splash scripts/layout_picture.tcl 2>@1]
