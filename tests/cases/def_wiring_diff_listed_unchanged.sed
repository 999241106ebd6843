# check: def_wiring_diff
# edit: changed
# expect: FAIL, _00001_ is listed but does not differ
$a\
_00001_
