# check: eco_splice
# edit: scratch
# expect: FAIL, listed net spare_8_18_low1 is not among the nets of
/^    - spare_8_18_low1 /,/;$/d
