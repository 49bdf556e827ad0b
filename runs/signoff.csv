name,figure,value
raritan_dmr,bench_drain_cycles,3464
raritan_dmr,cell_area_um2,688244
raritan_dmr,core_area_um2,7.63749e+06
raritan_dmr,die_area_um2,7.87626e+06
raritan_dmr,excepted_endpoints,15450
raritan_dmr,exceptions,22
raritan_dmr,hold_slack_ns,0.04901
raritan_dmr,max_delays_ns,53.333
raritan_dmr,period_ns,13.333
raritan_dmr,power_mw,107.978
raritan_dmr,setup_slack_ns,-0.099481
raritan_dmr,synth_cells,41877
raritan_dmr,timed_endpoints,50938
raritan_dmr,wire_length_um,4.01144e+06
