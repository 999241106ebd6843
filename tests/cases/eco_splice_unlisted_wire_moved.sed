# check: eco_splice
# edit: scratch
# expect: FAIL, unlisted net _00001_ differs
/^    - _00001_ /,/;$/s/\(+ ROUTED Metal[0-9] ( [0-9]*\)0 /\11 /
