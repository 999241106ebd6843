# Views of both timing corners, as sign-off reads them

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $signoff_slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $signoff_fast_libs {
    read_liberty -corner fast $lib
}
