name,figure,value
tsu,bench_egress_rate,1
tsu,bench_handover_idle_cycles,0
tsu,bench_spill_egress_rate,0.36007
tsu,bench_spill_final_pass_rate,0.96604
tsu,bench_spill_input_rate,0.3598
tsu,bench_staging_idle_cycles,0
tsu,bench_steady_end_ns,15995.6
tsu,bench_steady_start_ns,4475.62
tsu,cell_area_um2,17622.9
tsu,core_area_um2,56320.5
tsu,die_area_um2,57364.8
tsu,excepted_endpoints,764
tsu,exceptions,10
tsu,hold_slack_ns,0.006319
tsu,max_delays_ns,1.25
tsu,period_ns,1.25
tsu,power_mw,84.6805
tsu,setup_slack_ns,0.125905
tsu,synth_cells,97664
tsu,timed_endpoints,105248
tsu,wire_length_um,833320
tsu_eco,bench_egress_rate,1
tsu_eco,bench_handover_idle_cycles,0
tsu_eco,bench_spill_egress_rate,0.36007
tsu_eco,bench_spill_final_pass_rate,0.96604
tsu_eco,bench_spill_input_rate,0.3598
tsu_eco,bench_staging_idle_cycles,0
tsu_eco,bench_steady_end_ns,15995.6
tsu_eco,bench_steady_start_ns,4475.62
tsu_eco,cell_area_um2,17624.7
tsu_eco,core_area_um2,56320.5
tsu_eco,die_area_um2,57364.8
tsu_eco,eco_changed_share,0.000165837
tsu_eco,excepted_endpoints,764
tsu_eco,exceptions,10
tsu_eco,hold_slack_ns,0.007291
tsu_eco,max_delays_ns,1.25
tsu_eco,period_ns,1.25
tsu_eco,power_mw,84.9339
tsu_eco,setup_slack_ns,0.109703
tsu_eco,synth_cells,97664
tsu_eco,timed_endpoints,105248
tsu_eco,wire_length_um,833527
