name,figure,value
eca_bank,bench_correction_other_bytes_per_cycle,9.67
eca_bank,bench_cycles,9746
eca_bank,bench_fragment_ordered_bytes_per_cycle,61.17
eca_bank,bench_ingress_bytes_per_cycle,64
eca_bank,bench_quiet_drain_cycles,512
eca_bank,bench_sustained_bytes_per_cycle,60.52
eca_bank,bench_write_latency_cycles,9
eca_bank,bench_write_latency_spread_cycles,0
eca_bank,cell_area_um2,4573.83
eca_bank,core_area_um2,29552.8
eca_bank,die_area_um2,29933.2
eca_bank,excepted_endpoints,0
eca_bank,exceptions,2
eca_bank,hold_slack_ns,0.016513
eca_bank,period_ns,1
eca_bank,power_mw,57.5769
eca_bank,setup_slack_ns,0.0962
eca_bank,synth_cells,21594
eca_bank,timed_endpoints,25118
eca_bank,wire_length_um,301280
