# file: spef
# expect: is of design
# Name another design in the header
s/^\*DESIGN .*/*DESIGN "fedaia_coincidence"/
