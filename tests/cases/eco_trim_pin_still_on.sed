# check: eco_trim
# edit: removed
# expect: clkbuf_4_17__f_clk_core/A is still on clknet_3_3_0_clk_core
/^clknet_3_3_0_clk_core\t/s/\t.*$/\tclkbuf_4_17__f_clk_core\tA/
