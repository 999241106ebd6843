# check: eco_splice
# edit: nets
# expect: FAIL, listed net no_such_net is not among the nets of
$a\
no_such_net
