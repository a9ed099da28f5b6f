name,figure,value
gpm,bench_cu64_cycles,3084
gpm,bench_cu8_cycles,128
gpm,bench_lanes,8
gpm,cell_area_um2,6706.04
gpm,core_area_um2,32836.5
gpm,die_area_um2,34450.8
gpm,excepted_endpoints,70
gpm,exceptions,12
gpm,hold_slack_ns,0.014964
gpm,max_delays_ns,1
gpm,period_ns,1
gpm,power_mw,73.1535
gpm,region_rate,1.00391
gpm,setup_slack_ns,0.047226
gpm,synth_cells,33968
gpm,timed_endpoints,50734
gpm,wire_length_um,306867
gpm_1200,bench_cu64_cycles,3084
gpm_1200,bench_cu8_cycles,128
gpm_1200,bench_lanes,8
gpm_1200,cell_area_um2,6789.83
gpm_1200,core_area_um2,32836.5
gpm_1200,die_area_um2,34450.8
gpm_1200,excepted_endpoints,82
gpm_1200,exceptions,14
gpm_1200,hold_slack_ns,0.014937
gpm_1200,max_delays_ns,0.833
gpm_1200,period_ns,0.833
gpm_1200,power_mw,88.0172
gpm_1200,region_rate,1.00391
gpm_1200,setup_slack_ns,0.040909
gpm_1200,synth_cells,34455
gpm_1200,timed_endpoints,50753
gpm_1200,wire_length_um,319400
gpm_eco1,bench_cu64_cycles,3084
gpm_eco1,bench_cu8_cycles,128
gpm_eco1,bench_lanes,8
gpm_eco1,cell_area_um2,6671.5
gpm_eco1,core_area_um2,32836.5
gpm_eco1,die_area_um2,34450.8
gpm_eco1,excepted_endpoints,74
gpm_eco1,exceptions,12
gpm_eco1,hold_slack_ns,0.015033
gpm_eco1,max_delays_ns,1
gpm_eco1,period_ns,1
gpm_eco1,power_mw,73.0574
gpm_eco1,region_rate,1.00391
gpm_eco1,setup_slack_ns,0.048908
gpm_eco1,synth_cells,33564
gpm_eco1,timed_endpoints,50753
gpm_eco1,wire_length_um,310653
gpm_lp,bench_cu64_cycles,3084
gpm_lp,bench_cu8_cycles,128
gpm_lp,bench_lanes,8
gpm_lp,cell_area_um2,6691.49
gpm_lp,core_area_um2,32836.5
gpm_lp,die_area_um2,34450.8
gpm_lp,excepted_endpoints,76
gpm_lp,exceptions,12
gpm_lp,hold_slack_ns,0.015119
gpm_lp,max_delays_ns,1
gpm_lp,period_ns,1
gpm_lp,power_mw,53.8878
gpm_lp,region_rate,1.00391
gpm_lp,setup_slack_ns,0.048161
gpm_lp,synth_cells,33459
gpm_lp,timed_endpoints,50783
gpm_lp,wire_length_um,308561
gpm_tall,bench_cu64_cycles,3084
gpm_tall,bench_cu8_cycles,128
gpm_tall,bench_lanes,8
gpm_tall,cell_area_um2,6716.82
gpm_tall,core_area_um2,32836.5
gpm_tall,die_area_um2,34450.8
gpm_tall,excepted_endpoints,76
gpm_tall,exceptions,12
gpm_tall,hold_slack_ns,0.015049
gpm_tall,max_delays_ns,1
gpm_tall,period_ns,1
gpm_tall,power_mw,53.887
gpm_tall,region_rate,1.00391
gpm_tall,setup_slack_ns,0.047161
gpm_tall,synth_cells,33459
gpm_tall,timed_endpoints,50783
gpm_tall,wire_length_um,300032
