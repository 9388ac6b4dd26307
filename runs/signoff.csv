name,figure,value
satun_wf,bench_cycles,15229
satun_wf,bench_samples_per_kcycle,1000
satun_wf,cell_area_um2,638881
satun_wf,core_area_um2,2.83581e+06
satun_wf,die_area_um2,2.90949e+06
satun_wf,excepted_endpoints,6640
satun_wf,exceptions,14
satun_wf,hold_slack_ns,0.094747
satun_wf,max_delays_ns,13.333
satun_wf,multicycles,3
satun_wf,period_ns,13.333
satun_wf,power_mw,118.197
satun_wf,setup_slack_ns,0.699311
satun_wf,synth_cells,64631
satun_wf,timed_endpoints,36684
satun_wf,wire_length_um,2.65493e+06
