name,figure,value
tieq_part,bench_adapt_loop_cycles,8
tieq_part,bench_first_transfer_after_hresetn_cycles,8
tieq_part,bench_profile_load_cycles,3
tieq_part,bench_vectors_per_cycle,1
tieq_part,cell_area_um2,376463
tieq_part,core_area_um2,996889
tieq_part,die_area_um2,1.01397e+06
tieq_part,excepted_endpoints,0
tieq_part,exceptions,2
tieq_part,hold_slack_ns,0.125445
tieq_part,period_ns,6.666
tieq_part,power_mw,36.9204
tieq_part,setup_slack_ns,0.24744
tieq_part,synth_cells,21689
tieq_part,timed_endpoints,10562
tieq_part,wire_length_um,1.80173e+06
tieq_part_g14,bench_adapt_loop_cycles,9
tieq_part_g14,bench_first_transfer_after_hresetn_cycles,7
tieq_part_g14,bench_profile_load_cycles,4
tieq_part_g14,bench_vectors_per_cycle,1
tieq_part_g14,cell_area_um2,410624
tieq_part_g14,core_area_um2,996889
tieq_part_g14,die_area_um2,1.01397e+06
tieq_part_g14,excepted_endpoints,0
tieq_part_g14,exceptions,2
tieq_part_g14,hold_slack_ns,0.073224
tieq_part_g14,period_ns,5.714
tieq_part_g14,power_mw,32.0377
tieq_part_g14,setup_slack_ns,0.016744
tieq_part_g14,synth_cells,22119
tieq_part_g14,timed_endpoints,12186
tieq_part_g14,wire_length_um,1.9528e+06
tieq_part_lp,bench_adapt_loop_cycles,8
tieq_part_lp,bench_first_transfer_after_hresetn_cycles,8
tieq_part_lp,bench_profile_load_cycles,3
tieq_part_lp,bench_vectors_per_cycle,1
tieq_part_lp,cell_area_um2,381804
tieq_part_lp,core_area_um2,996889
tieq_part_lp,die_area_um2,1.01397e+06
tieq_part_lp,excepted_endpoints,0
tieq_part_lp,exceptions,2
tieq_part_lp,hold_slack_ns,0.114704
tieq_part_lp,period_ns,6.666
tieq_part_lp,power_mw,25.5411
tieq_part_lp,setup_slack_ns,0.221439
tieq_part_lp,synth_cells,21643
tieq_part_lp,timed_endpoints,10606
tieq_part_lp,wire_length_um,1.83605e+06
tieq_top,bench_adapt_loop_cycles,8
tieq_top,bench_first_transfer_after_hresetn_cycles,8
tieq_top,bench_profile_load_cycles,3
tieq_top,bench_vectors_per_cycle,1
tieq_top,cell_area_um2,228177
tieq_top,core_area_um2,6.67889e+06
tieq_top,die_area_um2,6.73382e+06
tieq_top,excepted_endpoints,4194
tieq_top,exceptions,11
tieq_top,hold_slack_ns,0.104256
tieq_top,max_delays_ns,6.666
tieq_top,period_ns,6.666
tieq_top,power_mw,171.567
tieq_top,setup_slack_ns,0.553764
tieq_top,synth_cells,7361
tieq_top,timed_endpoints,11511
tieq_top,wire_length_um,3.63485e+06
tieq_top_eco,bench_adapt_loop_cycles,8
tieq_top_eco,bench_first_transfer_after_hresetn_cycles,8
tieq_top_eco,bench_profile_load_cycles,3
tieq_top_eco,bench_vectors_per_cycle,1
tieq_top_eco,cell_area_um2,233931
tieq_top_eco,core_area_um2,6.67889e+06
tieq_top_eco,die_area_um2,6.73382e+06
tieq_top_eco,excepted_endpoints,4226
tieq_top_eco,exceptions,11
tieq_top_eco,hold_slack_ns,0.118928
tieq_top_eco,max_delays_ns,6.666
tieq_top_eco,period_ns,6.666
tieq_top_eco,power_mw,171.748
tieq_top_eco,setup_slack_ns,0.547089
tieq_top_eco,synth_cells,7428
tieq_top_eco,timed_endpoints,11551
tieq_top_eco,wire_length_um,3.6841e+06
tieq_top_g14,bench_adapt_loop_cycles,9
tieq_top_g14,bench_first_transfer_after_hresetn_cycles,7
tieq_top_g14,bench_profile_load_cycles,4
tieq_top_g14,bench_vectors_per_cycle,1
tieq_top_g14,cell_area_um2,224195
tieq_top_g14,core_area_um2,6.67889e+06
tieq_top_g14,die_area_um2,6.73382e+06
tieq_top_g14,excepted_endpoints,3878
tieq_top_g14,exceptions,13
tieq_top_g14,hold_slack_ns,0.118393
tieq_top_g14,max_delays_ns,5.714
tieq_top_g14,multicycles,3
tieq_top_g14,period_ns,5.714
tieq_top_g14,power_mw,149.178
tieq_top_g14,setup_slack_ns,0.109557
tieq_top_g14,synth_cells,6760
tieq_top_g14,timed_endpoints,11577
tieq_top_g14,wire_length_um,3.59066e+06
tieq_top_lp,bench_adapt_loop_cycles,8
tieq_top_lp,bench_first_transfer_after_hresetn_cycles,8
tieq_top_lp,bench_profile_load_cycles,3
tieq_top_lp,bench_vectors_per_cycle,1
tieq_top_lp,cell_area_um2,222012
tieq_top_lp,core_area_um2,6.67889e+06
tieq_top_lp,die_area_um2,6.73382e+06
tieq_top_lp,excepted_endpoints,3494
tieq_top_lp,exceptions,11
tieq_top_lp,hold_slack_ns,0.072888
tieq_top_lp,max_delays_ns,6.666
tieq_top_lp,period_ns,6.666
tieq_top_lp,power_mw,121.4
tieq_top_lp,setup_slack_ns,0.480053
tieq_top_lp,synth_cells,6690
tieq_top_lp,timed_endpoints,11631
tieq_top_lp,wire_length_um,3.57176e+06
