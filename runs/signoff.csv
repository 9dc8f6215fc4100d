name,figure,value
nilgai_cse,bench_cycles,87750
nilgai_cse,bench_restore_beat_cycles,2
nilgai_cse,bench_restore_last_cycles,21
nilgai_cse,bench_restore_line_cycles,90
nilgai_cse,bench_save_line_cycles,76
nilgai_cse,cell_area_um2,18127.7
nilgai_cse,core_area_um2,56708
nilgai_cse,die_area_um2,58003.9
nilgai_cse,excepted_endpoints,2178
nilgai_cse,exceptions,16
nilgai_cse,hold_slack_ns,-0.02498
nilgai_cse,max_delays_ns,0.941
nilgai_cse,period_ns,0.941
nilgai_cse,power_mw,86.0096
nilgai_cse,setup_slack_ns,-0.071768
nilgai_cse,synth_cells,103679
nilgai_cse,timed_endpoints,93878
nilgai_cse,wire_length_um,1.27521e+06
