name,figure,value
tonbridge_sbr,bench_latency_cycles,12
tonbridge_sbr,bench_output_samples_per_cycle,4
tonbridge_sbr,cell_area_um2,6382.96
tonbridge_sbr,core_area_um2,12904.2
tonbridge_sbr,die_area_um2,12947.6
tonbridge_sbr,excepted_endpoints,0
tonbridge_sbr,exceptions,1
tonbridge_sbr,hold_slack_ns,0.011107
tonbridge_sbr,period_ns,0.888
tonbridge_sbr,power_mw,49.3251
tonbridge_sbr,setup_slack_ns,0.034958
tonbridge_sbr,synth_cells,49645
tonbridge_sbr,timed_endpoints,16202
tonbridge_sbr,wire_length_um,255796
tonbridge_sbr_1250,bench_latency_cycles,12
tonbridge_sbr_1250,bench_output_samples_per_cycle,4
tonbridge_sbr_1250,cell_area_um2,6427.14
tonbridge_sbr_1250,core_area_um2,12904.2
tonbridge_sbr_1250,die_area_um2,12947.6
tonbridge_sbr_1250,excepted_endpoints,0
tonbridge_sbr_1250,exceptions,1
tonbridge_sbr_1250,hold_slack_ns,0.006281
tonbridge_sbr_1250,period_ns,0.8
tonbridge_sbr_1250,power_mw,54.8575
tonbridge_sbr_1250,setup_slack_ns,0.007723
tonbridge_sbr_1250,synth_cells,49855
tonbridge_sbr_1250,timed_endpoints,16207
tonbridge_sbr_1250,wire_length_um,251636
tonbridge_sbr_compact,bench_latency_cycles,12
tonbridge_sbr_compact,bench_output_samples_per_cycle,4
tonbridge_sbr_compact,cell_area_um2,6214.29
tonbridge_sbr_compact,core_area_um2,10906.1
tonbridge_sbr_compact,die_area_um2,10946.1
tonbridge_sbr_compact,excepted_endpoints,0
tonbridge_sbr_compact,exceptions,1
tonbridge_sbr_compact,hold_slack_ns,0.006865
tonbridge_sbr_compact,logic_power_mw,26.934
tonbridge_sbr_compact,period_ns,0.888
tonbridge_sbr_compact,power_mw,45.1829
tonbridge_sbr_compact,setup_slack_ns,0.021183
tonbridge_sbr_compact,synth_cells,49719
tonbridge_sbr_compact,timed_endpoints,16331
tonbridge_sbr_compact,wire_length_um,233062
tonbridge_sbr_revision_2,bench_latency_cycles,12
tonbridge_sbr_revision_2,bench_output_samples_per_cycle,4
tonbridge_sbr_revision_2,cell_area_um2,6382.96
tonbridge_sbr_revision_2,core_area_um2,12904.2
tonbridge_sbr_revision_2,die_area_um2,12947.6
tonbridge_sbr_revision_2,excepted_endpoints,0
tonbridge_sbr_revision_2,exceptions,1
tonbridge_sbr_revision_2,hold_slack_ns,0.011107
tonbridge_sbr_revision_2,period_ns,0.888
tonbridge_sbr_revision_2,power_mw,49.3315
tonbridge_sbr_revision_2,setup_slack_ns,0.035012
tonbridge_sbr_revision_2,synth_cells,49855
tonbridge_sbr_revision_2,timed_endpoints,16207
tonbridge_sbr_revision_2,wire_length_um,256682
