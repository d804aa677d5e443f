name,figure,value
reorder_part,bench_batch_boundary_bubbles,0
reorder_part,bench_primitives_per_cycle,2
reorder_part,bench_read_latency_cycles,5
reorder_part,bench_virus_end_ns,1851.5
reorder_part,bench_virus_part0_end_ns,1851.5
reorder_part,bench_virus_part0_start_ns,1651.5
reorder_part,bench_virus_part1_end_ns,3206.5
reorder_part,bench_virus_part1_start_ns,3006.5
reorder_part,bench_virus_part2_end_ns,4561.5
reorder_part,bench_virus_part2_start_ns,4361.5
reorder_part,bench_virus_part3_end_ns,5916.5
reorder_part,bench_virus_part3_start_ns,5716.5
reorder_part,bench_virus_start_ns,1651.5
reorder_part,cell_area_um2,2514.06
reorder_part,core_area_um2,7659.02
reorder_part,die_area_um2,7853.52
reorder_part,excepted_endpoints,0
reorder_part,exceptions,8
reorder_part,hold_slack_ns,0.009831
reorder_part,period_ns,1
reorder_part,power_mw,23.4127
reorder_part,setup_slack_ns,0.006766
reorder_part,synth_cells,12009
reorder_part,timed_endpoints,24783
reorder_part,wire_length_um,171728
scamper_top,bench_batch_boundary_bubbles,0
scamper_top,bench_primitives_per_cycle,2
scamper_top,bench_read_latency_cycles,5
scamper_top,bench_virus_end_ns,1851.5
scamper_top,bench_virus_part0_end_ns,1851.5
scamper_top,bench_virus_part0_start_ns,1651.5
scamper_top,bench_virus_part1_end_ns,3206.5
scamper_top,bench_virus_part1_start_ns,3006.5
scamper_top,bench_virus_part2_end_ns,4561.5
scamper_top,bench_virus_part2_start_ns,4361.5
scamper_top,bench_virus_part3_end_ns,5916.5
scamper_top,bench_virus_part3_start_ns,5716.5
scamper_top,bench_virus_start_ns,1651.5
scamper_top,cell_area_um2,4700.9
scamper_top,core_area_um2,56298.6
scamper_top,die_area_um2,56916.7
scamper_top,excepted_endpoints,2806
scamper_top,exceptions,30
scamper_top,hold_slack_ns,0.01017
scamper_top,max_delays_ns,11
scamper_top,multicycles,3
scamper_top,period_ns,1
scamper_top,power_mw,124.195
scamper_top,setup_slack_ns,0.025137
scamper_top,synth_cells,19270
scamper_top,timed_endpoints,46000
scamper_top,wire_length_um,507210
