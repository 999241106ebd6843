# reach: 150
# expect: FAIL reach: sg13g2_nand2_1
/^    - spare_6_[0-9]*_nand2 sg13g2_/d
