# check: eco_splice
# edit: scratch
# expect: FAIL, the DEFs differ outside their nets
0,/+ PLACED ( [0-9]*0 /s/\(+ PLACED ( [0-9]*\)0 /\11 /
