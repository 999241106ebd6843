# target: abstract
# expect: unparsed statement 'SPARESTATEMENT' in pin res_valid
/^  PIN res_valid$/a\    SPARESTATEMENT 1 ;
