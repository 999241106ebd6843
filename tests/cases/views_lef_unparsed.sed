# Abstract fault for the layout view check: a density block, which the check does not read
/^ *SIZE /a\
  DENSITY\
    LAYER Metal1 ;\
      RECT 0 0 100 100 50.0 ;\
  END
