# target: cells
# expect: (sg13g2_buf_1) has no ANTENNADIFFAREA
/^MACRO sg13g2_buf_1$/,/^END sg13g2_buf_1$/{/ANTENNADIFFAREA/d}
