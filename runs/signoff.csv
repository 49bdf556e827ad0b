name,figure,value
raritan_dmr,bench_drain_cycles,3464
raritan_dmr,cell_area_um2,672827
raritan_dmr,core_area_um2,7.63749e+06
raritan_dmr,die_area_um2,7.87626e+06
raritan_dmr,excepted_endpoints,15406
raritan_dmr,exceptions,22
raritan_dmr,hold_slack_ns,0.015758
raritan_dmr,max_delays_ns,53.333
raritan_dmr,period_ns,13.333
raritan_dmr,power_mw,107.453
raritan_dmr,setup_slack_ns,0.246395
raritan_dmr,synth_cells,41877
raritan_dmr,timed_endpoints,50916
raritan_dmr,wire_length_um,3.99535e+06
