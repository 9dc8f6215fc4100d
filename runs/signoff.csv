name,figure,value
nilgai_cse,bench_cycles,87750
nilgai_cse,bench_restore_beat_cycles,2
nilgai_cse,bench_restore_last_cycles,21
nilgai_cse,bench_restore_line_cycles,90
nilgai_cse,bench_save_line_cycles,76
nilgai_cse,cell_area_um2,18149.5
nilgai_cse,core_area_um2,56708
nilgai_cse,die_area_um2,58003.9
nilgai_cse,excepted_endpoints,2216
nilgai_cse,exceptions,16
nilgai_cse,hold_slack_ns,0.001144
nilgai_cse,max_delays_ns,0.941
nilgai_cse,period_ns,0.941
nilgai_cse,power_mw,89.8771
nilgai_cse,setup_slack_ns,0.000215
nilgai_cse,synth_cells,104182
nilgai_cse,timed_endpoints,94212
nilgai_cse,wire_length_um,1.29454e+06
nilgai_cse_eco,bench_cycles,87750
nilgai_cse_eco,bench_restore_beat_cycles,2
nilgai_cse_eco,bench_restore_last_cycles,21
nilgai_cse_eco,bench_restore_line_cycles,90
nilgai_cse_eco,bench_save_line_cycles,76
nilgai_cse_eco,cell_area_um2,18175.9
nilgai_cse_eco,core_area_um2,56708
nilgai_cse_eco,die_area_um2,58003.9
nilgai_cse_eco,excepted_endpoints,2174
nilgai_cse_eco,exceptions,16
nilgai_cse_eco,hold_slack_ns,0.001798
nilgai_cse_eco,max_delays_ns,0.941
nilgai_cse_eco,period_ns,0.941
nilgai_cse_eco,power_mw,89.8138
nilgai_cse_eco,setup_slack_ns,0.003256
nilgai_cse_eco,synth_cells,104027
nilgai_cse_eco,timed_endpoints,94382
nilgai_cse_eco,wire_length_um,1.28498e+06
