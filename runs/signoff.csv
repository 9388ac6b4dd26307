name,figure,value
satun_wf,bench_cycles,15229
satun_wf,bench_samples_per_kcycle,1000
satun_wf,cell_area_um2,638960
satun_wf,core_area_um2,2.83581e+06
satun_wf,die_area_um2,2.90949e+06
satun_wf,excepted_endpoints,6656
satun_wf,exceptions,14
satun_wf,hold_slack_ns,0.084734
satun_wf,max_delays_ns,13.333
satun_wf,multicycles,3
satun_wf,period_ns,13.333
satun_wf,power_mw,118.005
satun_wf,setup_slack_ns,0.541917
satun_wf,synth_cells,64874
satun_wf,timed_endpoints,36717
satun_wf,wire_length_um,2.61531e+06
satun_wf_eco,bench_cycles,15229
satun_wf_eco,bench_samples_per_kcycle,1000
satun_wf_eco,cell_area_um2,668147
satun_wf_eco,core_area_um2,2.83581e+06
satun_wf_eco,die_area_um2,2.90949e+06
satun_wf_eco,excepted_endpoints,6656
satun_wf_eco,exceptions,14
satun_wf_eco,hold_slack_ns,0.087537
satun_wf_eco,max_delays_ns,13.333
satun_wf_eco,multicycles,3
satun_wf_eco,period_ns,13.333
satun_wf_eco,power_mw,121.268
satun_wf_eco,setup_slack_ns,0.325526
satun_wf_eco,synth_cells,64874
satun_wf_eco,timed_endpoints,36717
satun_wf_eco,wire_length_um,2.64454e+06
