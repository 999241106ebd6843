# file: lef
# expect: FAIL VDD Metal1 rails
# Give Metal1 a width table that allows 0.05 mA/um from 0.40 um, below the rails' current
/^LAYER Metal1/,/^END Metal1/s/DCCURRENTDENSITY AVERAGE 1 ;/DCCURRENTDENSITY AVERAGE WIDTH 0.16 0.40 ; TABLEENTRIES 1 0.05 ;/
