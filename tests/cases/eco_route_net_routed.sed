# check: eco_route
# edit: nets
# expect: listed net _00001_ still has wires
$a\
_00001_
