# reach: 1000
# expect: FAIL output: spare_6_8_nand2/Y
/^    - spare_6_8_low1 /s/ ( spare_6_8_xor2 B )/ ( spare_6_8_nand2 Y ) ( spare_6_8_xor2 B )/
