# The inversion of the window term made an XNOR
/^ sg13g2_xor2_1 spare_8_18_xor2 (/,/;/s/\.X(/.Y(/
s/^ sg13g2_xor2_1 spare_8_18_xor2 (/ sg13g2_xnor2_1 spare_8_18_xor2 (/
