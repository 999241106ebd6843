# check: def_wiring_diff
# edit: final
# expect: FAIL, _00001_ differs but is not listed
/^    - _00001_ /,/;$/s/\(+ ROUTED Metal[0-9] ( [0-9]*\)0 /\11 /
