name,figure,value
hokkaido_nr,bench_columns,8
hokkaido_nr,bench_frame_cycles,12288
hokkaido_nr,bench_recurrence_cycles,19
hokkaido_nr,cell_area_um2,13564
hokkaido_nr,core_area_um2,71033.8
hokkaido_nr,die_area_um2,72260.8
hokkaido_nr,excepted_endpoints,524
hokkaido_nr,exceptions,14
hokkaido_nr,frame_cycles_times_columns,98304
hokkaido_nr,hold_slack_ns,0.005478
hokkaido_nr,max_delays_ns,0.7407
hokkaido_nr,period_ns,0.7407
hokkaido_nr,power_mw,215.328
hokkaido_nr,setup_slack_ns,0.029811
hokkaido_nr,synth_cells,63633
hokkaido_nr,timed_endpoints,94934
hokkaido_nr,wire_length_um,874474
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
