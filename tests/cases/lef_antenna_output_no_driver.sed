# target: def
# expect: output res_valid has no driver
/^    - res_valid ( PIN res_valid )/s/^\(    - res_valid ( PIN res_valid )\)[^+]*/\1 /
