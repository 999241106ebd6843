# file: def
# expect: no row on the DEF's TopMetal2 straps 6 um
# Move one VDD TopMetal1 strap to TopMetal2, where the drop analysis has no wire
0,/NEW TopMetal1 6000 + SHAPE STRIPE/s/NEW TopMetal1 6000 + SHAPE STRIPE/NEW TopMetal2 6000 + SHAPE STRIPE/
