name,figure,value
raritan_dmr,bench_drain_cycles,3464
raritan_dmr,cell_area_um2,639702
raritan_dmr,core_area_um2,4.0677e+06
raritan_dmr,die_area_um2,4.24247e+06
raritan_dmr,excepted_endpoints,14916
raritan_dmr,exceptions,22
raritan_dmr,hold_slack_ns,0.032915
raritan_dmr,max_delays_ns,53.333
raritan_dmr,period_ns,13.333
raritan_dmr,power_mw,108.523
raritan_dmr,setup_slack_ns,-0.353859
raritan_dmr,synth_cells,40448
raritan_dmr,timed_endpoints,50647
raritan_dmr,wire_length_um,4.33783e+06
