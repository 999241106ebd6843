s/^t0_low\[3\]\tnet\t_01833_/t0_low[3]\tnet\t_01836_/
