# target: cells
# expect: (sg13g2_buf_1) has no ANTENNAGATEAREA
/^MACRO sg13g2_buf_1$/,/^END sg13g2_buf_1$/{/ANTENNAGATEAREA/d}
