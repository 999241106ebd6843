# reach: 1000
# expect: used: spare_8_18_xor2 drives nothing
s/ ( spare_8_18_xor2 X )//
