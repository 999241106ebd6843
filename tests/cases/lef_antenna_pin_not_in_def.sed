# target: abstract
# expect: pin res_valid_spare of the abstract is missing in the DEF
s/^  PIN res_valid$/  PIN res_valid_spare/
s/^  END res_valid$/  END res_valid_spare/
