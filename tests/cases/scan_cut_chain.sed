# Netlist fault for the scan shift check: the first scan flop's scan input is tied low
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
