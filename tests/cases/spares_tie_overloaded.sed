# reach: 1000
# expect: FAIL fanout: spare_6_8_low0
/^    - spare_6_8_low0 /s/ ( spare_6_8_mux2 A0 )/ ( spare_6_8_mux2 A0 ) ( spare_6_8_inv A )/
