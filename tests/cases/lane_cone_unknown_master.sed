# expect: is in no Liberty file
0,/^  sg13g2_a21oi_1 /s/^  sg13g2_a21oi_1 /  sg13g2_a21oi_9 /
