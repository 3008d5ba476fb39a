name,figure,value
odc,bench_config_write_miss_wait_100_10,109
odc,bench_config_write_miss_wait_300_20,309
odc,bench_fill_answer_wait_beside_migrations,11
odc,bench_fill_credit_wait_1,4
odc,bench_fill_credit_wait_2,4
odc,bench_hopped_fill_answer_wait_hops_1_gap_3_shift_0,16
odc,bench_hopped_fill_answer_wait_hops_1_gap_3_shift_1,16
odc,bench_hopped_fill_answer_wait_hops_1_gap_3_shift_2,16
odc,bench_hopped_fill_answer_wait_hops_1_gap_4_shift_0,16
odc,bench_hopped_fill_answer_wait_hops_1_gap_4_shift_1,16
odc,bench_hopped_fill_answer_wait_hops_1_gap_4_shift_2,16
odc,bench_hopped_fill_answer_wait_hops_1_gap_4_shift_3,16
odc,bench_hopped_fill_answer_wait_hops_3_gap_3_shift_0,20
odc,bench_hopped_fill_answer_wait_hops_3_gap_3_shift_1,20
odc,bench_hopped_fill_answer_wait_hops_3_gap_3_shift_2,20
odc,bench_lookups_per_kcycle,1000
odc,bench_restarted_lookup_wait_hops_1,16
odc,bench_restarted_lookup_wait_hops_7,27
odc,cell_area_um2,11168.8
odc,core_area_um2,32527.1
odc,die_area_um2,33511
odc,die_aspect,4
odc,excepted_endpoints,48378
odc,exceptions,18
odc,hold_slack_ns,0.00462
odc,max_delays_ns,15
odc,period_ns,1.111
odc,power_mw,94.594
odc,setup_slack_ns,0.046669
odc,synth_cells,50311
odc,timed_endpoints,74964
odc,wire_length_um,859712
odc_eco,bench_config_write_miss_wait_100_10,109
odc_eco,bench_config_write_miss_wait_300_20,309
odc_eco,bench_fill_answer_wait_beside_migrations,11
odc_eco,bench_fill_credit_wait_1,4
odc_eco,bench_fill_credit_wait_2,4
odc_eco,bench_hopped_fill_answer_wait_hops_1_gap_3_shift_0,16
odc_eco,bench_hopped_fill_answer_wait_hops_1_gap_3_shift_1,16
odc_eco,bench_hopped_fill_answer_wait_hops_1_gap_3_shift_2,16
odc_eco,bench_hopped_fill_answer_wait_hops_1_gap_4_shift_0,16
odc_eco,bench_hopped_fill_answer_wait_hops_1_gap_4_shift_1,16
odc_eco,bench_hopped_fill_answer_wait_hops_1_gap_4_shift_2,16
odc_eco,bench_hopped_fill_answer_wait_hops_1_gap_4_shift_3,16
odc_eco,bench_hopped_fill_answer_wait_hops_3_gap_3_shift_0,20
odc_eco,bench_hopped_fill_answer_wait_hops_3_gap_3_shift_1,20
odc_eco,bench_hopped_fill_answer_wait_hops_3_gap_3_shift_2,20
odc_eco,bench_lookups_per_kcycle,1000
odc_eco,bench_restarted_lookup_wait_hops_1,16
odc_eco,bench_restarted_lookup_wait_hops_7,27
odc_eco,cell_area_um2,11168.8
odc_eco,core_area_um2,32527.1
odc_eco,die_area_um2,33511
odc_eco,die_aspect,4
odc_eco,eco_cells,0
odc_eco,eco_cells_added,0
odc_eco,eco_cells_moved,0
odc_eco,eco_cells_resized,0
odc_eco,excepted_endpoints,48396
odc_eco,exceptions,18
odc_eco,hold_slack_ns,0.003546
odc_eco,max_delays_ns,15
odc_eco,period_ns,1.111
odc_eco,power_mw,94.7809
odc_eco,setup_slack_ns,0.045006
odc_eco,synth_cells,68884
odc_eco,timed_endpoints,74983
odc_eco,wire_length_um,878485
