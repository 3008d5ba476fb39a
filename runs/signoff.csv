name,figure,value
odc,bench_lookups_per_kcycle,1000
odc,cell_area_um2,10074.7
odc,core_area_um2,32527.1
odc,die_area_um2,33511
odc,die_aspect,4
odc,hold_slack_ns,0.006738
odc,period_ns,1.111
odc,power_mw,91.9681
odc,setup_slack_ns,0.027478
odc,synth_cells,47271
odc,wire_length_um,795411
