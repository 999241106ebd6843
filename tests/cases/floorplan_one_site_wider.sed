# expect: the slot takes
s/^set core_sites .*/set core_sites 3271/
