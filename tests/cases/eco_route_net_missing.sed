# check: eco_route
# edit: nets
# expect: listed net no_such_net is not in
$a\
no_such_net
