# Abstract fault for the layout view check: hit0_valid moved to y = 100 um on the west edge
/^ *PIN hit0_valid *$/,/^ *END hit0_valid *$/s/^\( *RECT \+[-0-9.]\+\) \+[-0-9.]\+ \+\([-0-9.]\+\) \+[-0-9.]\+ *;/\1 100 \2 100.2 ;/
