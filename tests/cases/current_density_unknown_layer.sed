# file: VDD.current.csv
# expect: layer Metal0 of the current table is not in the technology LEF
# Name a layer that the technology LEF does not have
2s/^Metal1,/Metal0,/
