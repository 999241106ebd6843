# reach: 1000
# expect: FAIL reach: no sg13g2_buf
/^    - spare_[0-9]*_[0-9]*_buf sg13g2_/d
