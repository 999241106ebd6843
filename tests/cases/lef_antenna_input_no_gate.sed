# target: def
# expect: input test_mode reaches no gate
/^    - test_mode ( PIN test_mode )/s/^\(    - test_mode ( PIN test_mode )\)[^+]*/\1 /
