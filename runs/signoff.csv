name,figure,value
cavern_dwa,bench_row_cycles,128
cavern_dwa,bench_virus_end_ns,565767
cavern_dwa,bench_virus_start_ns,413740
cavern_dwa,cell_area_um2,3.14649e+06
cavern_dwa,core_area_um2,9.12544e+06
cavern_dwa,die_area_um2,9.2607e+06
cavern_dwa,excepted_endpoints,354
cavern_dwa,exceptions,13
cavern_dwa,hold_slack_ns,0.033776
cavern_dwa,max_delays_ns,8
cavern_dwa,multicycles,3
cavern_dwa,period_ns,8
cavern_dwa,power_mw,407.395
cavern_dwa,setup_slack_ns,0.070474
cavern_dwa,synth_cells,154814
cavern_dwa,timed_endpoints,128371
cavern_dwa,wire_length_um,1.85308e+07
