name,figure,value
read_splitter,bench_cycles,38557
read_splitter,bench_egress_bytes_per_cycle,50.17
read_splitter,bench_small_read_bytes_per_cycle,49.68
read_splitter,bench_small_read_mixed_bytes_per_cycle,28.01
read_splitter,cell_area_um2,24977.4
read_splitter,core_area_um2,72835.1
read_splitter,die_area_um2,75233.7
read_splitter,excepted_endpoints,10
read_splitter,exceptions,8
read_splitter,hold_slack_ns,0.008068
read_splitter,max_delays_ns,0.714
read_splitter,period_ns,0.714
read_splitter,power_mw,225.39
read_splitter,setup_slack_ns,0.020093
read_splitter,synth_cells,106248
read_splitter,timed_endpoints,164862
read_splitter,wire_length_um,1.55628e+06
