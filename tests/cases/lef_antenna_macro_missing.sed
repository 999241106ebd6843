# target: macro
# expect: missing file
# remove: yes
