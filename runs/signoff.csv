name,figure,value
evb,bench_cycles_per_event,3
evb,cell_area_um2,1.07856e+06
evb,core_area_um2,3.93192e+06
evb,die_area_um2,4.14416e+06
evb,excepted_endpoints,6190
evb,exceptions,8
evb,hold_slack_ns,0.059963
evb,max_delays_ns,48.333
evb,period_ns,8.333
evb,power_mw,38.7344
evb,setup_slack_ns,0.641399
evb,synth_cells,42043
evb,timed_endpoints,51408
evb,wire_length_um,4.93816e+06
evb_eco1,bench_cycles_per_event,3
evb_eco1,cell_area_um2,1.04288e+06
evb_eco1,core_area_um2,3.93192e+06
evb_eco1,die_area_um2,4.14416e+06
evb_eco1,excepted_endpoints,6040
evb_eco1,exceptions,8
evb_eco1,hold_slack_ns,0.072595
evb_eco1,max_delays_ns,48.333
evb_eco1,period_ns,8.333
evb_eco1,power_mw,37.4935
evb_eco1,setup_slack_ns,0.685783
evb_eco1,synth_cells,38650
evb_eco1,timed_endpoints,50958
evb_eco1,wire_length_um,4.68749e+06
evb_eco2,bench_cycles_per_event,3
evb_eco2,cell_area_um2,1.15497e+06
evb_eco2,core_area_um2,3.93192e+06
evb_eco2,die_area_um2,4.14416e+06
evb_eco2,excepted_endpoints,6982
evb_eco2,exceptions,8
evb_eco2,hold_slack_ns,0.07145
evb_eco2,max_delays_ns,48.333
evb_eco2,period_ns,8.333
evb_eco2,power_mw,38.858
evb_eco2,setup_slack_ns,0.647197
evb_eco2,synth_cells,42043
evb_eco2,timed_endpoints,53102
evb_eco2,wire_length_um,5.22466e+06
