name,figure,value
cavern_dwa,bench_row_cycles,133.3
cavern_dwa,bench_virus_end_ns,569428
cavern_dwa,bench_virus_start_ns,412924
cavern_dwa,cell_area_um2,3.24352e+06
cavern_dwa,core_area_um2,9.12544e+06
cavern_dwa,die_area_um2,9.2607e+06
cavern_dwa,excepted_endpoints,356
cavern_dwa,exceptions,13
cavern_dwa,hold_slack_ns,0.086301
cavern_dwa,max_delays_ns,8
cavern_dwa,multicycles,3
cavern_dwa,period_ns,8
cavern_dwa,power_mw,330.837
cavern_dwa,setup_slack_ns,-0.29934
cavern_dwa,synth_cells,161682
cavern_dwa,timed_endpoints,131858
cavern_dwa,wire_length_um,1.87946e+07
