# reach: 1000
# use: spare_8_14_xor2 X
# expect: used: spare_8_14_xor2 drives nothing
s/ ( spare_8_14_xor2 X )//
