name,figure,value
tieq_part,bench_adapt_loop_cycles,8
tieq_part,bench_profile_load_cycles,3
tieq_part,bench_vectors_per_cycle,1
tieq_part,cell_area_um2,371404
tieq_part,core_area_um2,996889
tieq_part,die_area_um2,1.01397e+06
tieq_part,excepted_endpoints,0
tieq_part,exceptions,2
tieq_part,hold_slack_ns,0.051864
tieq_part,period_ns,6.666
tieq_part,power_mw,36.0993
tieq_part,setup_slack_ns,0.091982
tieq_part,synth_cells,21689
tieq_part,timed_endpoints,10562
tieq_part,wire_length_um,1.80751e+06
