name,figure,value
raritan_dmr,bench_drain_cycles,3464
raritan_dmr,cell_area_um2,645814
raritan_dmr,core_area_um2,4.0677e+06
raritan_dmr,die_area_um2,4.24247e+06
raritan_dmr,excepted_endpoints,14926
raritan_dmr,exceptions,22
raritan_dmr,hold_slack_ns,0.027452
raritan_dmr,max_delays_ns,53.333
raritan_dmr,period_ns,13.333
raritan_dmr,power_mw,108.773
raritan_dmr,setup_slack_ns,-1.25357
raritan_dmr,synth_cells,40580
raritan_dmr,timed_endpoints,50750
raritan_dmr,wire_length_um,4.36772e+06
