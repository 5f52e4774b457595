name,figure,value
hokkaido_nr,bench_columns,8
hokkaido_nr,bench_frame_cycles,12288
hokkaido_nr,bench_recurrence_cycles,19
hokkaido_nr,cell_area_um2,13749.6
hokkaido_nr,core_area_um2,71033.8
hokkaido_nr,die_area_um2,72260.8
hokkaido_nr,excepted_endpoints,524
hokkaido_nr,exceptions,14
hokkaido_nr,frame_cycles_times_columns,98304
hokkaido_nr,hold_slack_ns,0.00344
hokkaido_nr,max_delays_ns,0.7407
hokkaido_nr,period_ns,0.7407
hokkaido_nr,power_mw,217.398
hokkaido_nr,setup_slack_ns,0.102323
hokkaido_nr,synth_cells,64721
hokkaido_nr,timed_endpoints,94934
hokkaido_nr,wire_length_um,865138
hokkaido_nr_1g5,bench_columns,8
hokkaido_nr_1g5,bench_frame_cycles,12288
hokkaido_nr_1g5,bench_recurrence_cycles,19
hokkaido_nr_1g5,cell_area_um2,13749.6
hokkaido_nr_1g5,core_area_um2,71033.8
hokkaido_nr_1g5,die_area_um2,72260.8
hokkaido_nr_1g5,excepted_endpoints,524
hokkaido_nr_1g5,exceptions,14
hokkaido_nr_1g5,frame_cycles_times_columns,98304
hokkaido_nr_1g5,hold_slack_ns,0.00344
hokkaido_nr_1g5,max_delays_ns,0.6667
hokkaido_nr_1g5,period_ns,0.6667
hokkaido_nr_1g5,power_mw,235.997
hokkaido_nr_1g5,setup_slack_ns,0.028323
hokkaido_nr_1g5,synth_cells,64721
hokkaido_nr_1g5,timed_endpoints,94934
hokkaido_nr_1g5,wire_length_um,865138
hokkaido_nr_lost_write,bench_columns,8
hokkaido_nr_lost_write,bench_frame_cycles,12288
hokkaido_nr_lost_write,bench_recurrence_cycles,19
hokkaido_nr_lost_write,cell_area_um2,13712.3
hokkaido_nr_lost_write,core_area_um2,71033.8
hokkaido_nr_lost_write,die_area_um2,72260.8
hokkaido_nr_lost_write,excepted_endpoints,524
hokkaido_nr_lost_write,exceptions,14
hokkaido_nr_lost_write,frame_cycles_times_columns,98304
hokkaido_nr_lost_write,hold_slack_ns,0.007139
hokkaido_nr_lost_write,max_delays_ns,0.7407
hokkaido_nr_lost_write,period_ns,0.7407
hokkaido_nr_lost_write,power_mw,216.14
hokkaido_nr_lost_write,setup_slack_ns,0.040125
hokkaido_nr_lost_write,synth_cells,63633
hokkaido_nr_lost_write,timed_endpoints,94934
hokkaido_nr_lost_write,wire_length_um,766999
