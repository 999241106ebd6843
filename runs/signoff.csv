name,figure,value
fedaia_tof,bench_latency_cycles,69
fedaia_tof,bench_loop_cycles,41
fedaia_tof,cell_area_um2,771996
fedaia_tof,core_area_um2,2.46223e+06
fedaia_tof,die_area_um2,2.55882e+06
fedaia_tof,excepted_endpoints,354
fedaia_tof,exceptions,16
fedaia_tof,hold_slack_ns,0.101279
fedaia_tof,max_delays_ns,8
fedaia_tof,period_ns,8.316
fedaia_tof,power_mw,41.2242
fedaia_tof,setup_slack_ns,0.628155
fedaia_tof,synth_cells,37842
fedaia_tof,timed_endpoints,28031
fedaia_tof,wire_length_um,3.40275e+06
