name,figure,value
eca,bench_correction_other_bytes_per_cycle,10.67
eca,bench_correction_starved_cycles,2896
eca,bench_cycles,9746
eca,bench_fragment_ordered_bytes_per_cycle,59.58
eca,bench_ingress_bytes_per_cycle,64
eca,bench_mix_a_other_bytes_per_cycle,47.57
eca,bench_mix_a_plain_bytes_per_cycle,48.03
eca,bench_mix_a_ratio_percent,99
eca,bench_mix_b_other_bytes_per_cycle,18.6
eca,bench_old_mask_rounds_reached,4
eca,bench_quiet_drain_cycles,512
eca,bench_sustained_bytes_per_cycle,60.52
eca,bench_write_latency_cycles,9
eca,bench_write_latency_spread_cycles,0
eca,cell_area_um2,5146.16
eca,core_area_um2,159815
eca,die_area_um2,159815
eca,excepted_endpoints,1000
eca,exceptions,10
eca,hold_slack_ns,0.009838
eca,max_delays_ns,27.5
eca,period_ns,1
eca,power_mw,268.015
eca,setup_slack_ns,0.050672
eca,synth_cells,20809
eca,timed_endpoints,30424
eca,wire_length_um,709011
eca_bank,bench_abort_correction_nearest_cycles,2
eca_bank,bench_abort_on_last_step_offsets,2
eca_bank,bench_forced_drain_cycles,1277
eca_bank,bench_forced_drain_gap_cycles,39
eca_bank,bench_starved_correction_cycles,2889
eca_bank,bench_starved_correction_waiting_cycles,2683
eca_bank,cell_area_um2,4414.66
eca_bank,core_area_um2,29552.8
eca_bank,die_area_um2,29933.2
eca_bank,excepted_endpoints,0
eca_bank,exceptions,2
eca_bank,hold_slack_ns,0.00873
eca_bank,period_ns,1
eca_bank,power_mw,59.7483
eca_bank,setup_slack_ns,0.046955
eca_bank,synth_cells,22582
eca_bank,timed_endpoints,26310
eca_bank,wire_length_um,315694
eca_eco,bench_correction_other_bytes_per_cycle,13.54
eca_eco,bench_correction_starved_cycles,2869
eca_eco,bench_cycles,9746
eca_eco,bench_fragment_ordered_bytes_per_cycle,61.17
eca_eco,bench_ingress_bytes_per_cycle,64
eca_eco,bench_mix_a_other_bytes_per_cycle,62.74
eca_eco,bench_mix_a_plain_bytes_per_cycle,48.05
eca_eco,bench_mix_a_ratio_percent,130.6
eca_eco,bench_mix_b_other_bytes_per_cycle,50.87
eca_eco,bench_old_mask_rounds_reached,4
eca_eco,bench_quiet_drain_cycles,512
eca_eco,bench_sustained_bytes_per_cycle,60.52
eca_eco,bench_write_latency_cycles,9
eca_eco,bench_write_latency_spread_cycles,0
eca_eco,cell_area_um2,5012.39
eca_eco,core_area_um2,159815
eca_eco,die_area_um2,159815
eca_eco,excepted_endpoints,1000
eca_eco,exceptions,10
eca_eco,hold_slack_ns,0.007549
eca_eco,max_delays_ns,27.5
eca_eco,period_ns,1
eca_eco,power_mw,266.825
eca_eco,setup_slack_ns,0.043816
eca_eco,synth_cells,21004
eca_eco,timed_endpoints,30356
eca_eco,wire_length_um,710061
