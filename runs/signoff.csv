name,figure,value
column_partition,bench_frame_end_ns,1.19921e+07
column_partition,bench_frame_start_ns,3.65931e+06
column_partition,bench_row_writes_per_line,4
column_partition,bench_slot_to_beat_cycles,5
column_partition,cell_area_um2,297525
column_partition,core_area_um2,1.96445e+06
column_partition,die_area_um2,1.9908e+06
column_partition,excepted_endpoints,6
column_partition,exceptions,6
column_partition,hold_slack_ns,0.072221
column_partition,max_delays_ns,5
column_partition,period_ns,10
column_partition,power_mw,3.03466
column_partition,setup_slack_ns,1.7444
column_partition,synth_cells,6668
column_partition,timed_endpoints,21088
column_partition,wire_length_um,1.01349e+06
pyrenees_tcon,bench_frame_end_ns,1.19921e+07
pyrenees_tcon,bench_frame_start_ns,3.65931e+06
pyrenees_tcon,bench_row_writes_per_line,4
pyrenees_tcon,bench_slot_to_beat_cycles,5
pyrenees_tcon,cell_area_um2,181386
pyrenees_tcon,core_area_um2,1.03936e+07
pyrenees_tcon,die_area_um2,1.05088e+07
pyrenees_tcon,excepted_endpoints,544
pyrenees_tcon,exceptions,26
pyrenees_tcon,hold_slack_ns,0.068095
pyrenees_tcon,max_delays_ns,50
pyrenees_tcon,period_ns,10
pyrenees_tcon,power_mw,19.382
pyrenees_tcon,setup_slack_ns,3.23089
pyrenees_tcon,synth_cells,5901
pyrenees_tcon,timed_endpoints,8338
pyrenees_tcon,wire_length_um,956429
