name,figure,value
glendive_asap7,bench_idle_from_ns,3977
glendive_asap7,bench_idle_to_ns,8977
glendive_asap7,bench_symbol_cycles,4
glendive_asap7,cell_area_um2,6653.19
glendive_asap7,core_area_um2,10786.3
glendive_asap7,die_area_um2,11268
glendive_asap7,excepted_endpoints,334
glendive_asap7,exceptions,16
glendive_asap7,hold_slack_ns,0.005349
glendive_asap7,max_delays_ns,8.25
glendive_asap7,period_ns,1
glendive_asap7,power_mw,19.6478
glendive_asap7,setup_slack_ns,0.017298
glendive_asap7,synth_cells,50356
glendive_asap7,throughput_mbaud,250
glendive_asap7,timed_endpoints,22325
glendive_asap7,wire_length_um,218454
glendive_ihp,bench_idle_from_ns,16403
glendive_ihp,bench_idle_to_ns,46523
glendive_ihp,bench_symbol_cycles,4
glendive_ihp,cell_area_um2,642996
glendive_ihp,core_area_um2,998936
glendive_ihp,die_area_um2,1.03162e+06
glendive_ihp,excepted_endpoints,334
glendive_ihp,exceptions,16
glendive_ihp,hold_slack_ns,0.047822
glendive_ihp,max_delays_ns,44.072
glendive_ihp,period_ns,6.024
glendive_ihp,power_mw,66.5924
glendive_ihp,setup_slack_ns,0.233968
glendive_ihp,synth_cells,37236
glendive_ihp,throughput_mbaud,41.5007
glendive_ihp,timed_endpoints,17405
glendive_ihp,wire_length_um,1.62055e+06
