# Abstract fault for the layout view check: the outline 0.48 um wider than the layout
s/^\( *SIZE \+\)1600\.32 \+BY/\11600.80 BY/
