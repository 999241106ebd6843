# file: lef
# expect: layer Metal5 has no DCCURRENTDENSITY rule
# Remove the Metal5 current density rule
/^LAYER Metal5/,/^END Metal5/{/DCCURRENTDENSITY/d}
