# target: def
# expect: unparsed line in NETS
/^    - res_valid ( PIN res_valid )/i\    res_valid_spare ;
