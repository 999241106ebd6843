# reach: 1000
# expect: FAIL tie: spare_6_8_nand2/A
/^    - spare_6_8_low1 /s/ ( spare_6_8_nand2 A )//
