# check: eco_trim
# edit: removed
# expect: net no_such_net is not in
$a\
no_such_net	spare_8_18_xor2	A
