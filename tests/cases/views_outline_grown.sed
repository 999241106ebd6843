# Abstract fault for the layout view check: the outline 0.48 um wider than the layout
s/^\( *SIZE \+\)1923\.84 \+BY/\11924.32 BY/
