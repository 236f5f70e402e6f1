name,figure,value
ddp,bench_idle_end_ns,462606
ddp,bench_idle_start_ns,412606
ddp,bench_line_cycles,2048
ddp,bench_load_end_ns,409819
ddp,bench_load_start_ns,218.75
ddp,cell_area_um2,1.06921e+06
ddp,core_area_um2,3.81778e+06
ddp,die_area_um2,3.91004e+06
ddp,excepted_endpoints,8
ddp,exceptions,6
ddp,hold_slack_ns,-0.11189
ddp,max_delays_ns,12.5
ddp,period_ns,12.5
ddp,power_mw,155.367
ddp,setup_slack_ns,-1.94219
ddp,synth_cells,106817
ddp,timed_endpoints,62114
ddp,wire_length_um,4.69499e+06
