# target: abstract
# expect: pin rst_core_n: the abstract gives gate 0.9000
/^  PIN rst_core_n$/,/^  END rst_core_n$/s/ANTENNAGATEAREA [0-9.]*/ANTENNAGATEAREA 0.900000/
