name,figure,value
kernite_pca,bench_prune_stall_symbol_cycles,256
kernite_pca,bench_symbol_cycles,256
kernite_pca,cell_area_um2,4137.85
kernite_pca,core_area_um2,111248
kernite_pca,die_area_um2,115260
kernite_pca,excepted_endpoints,218
kernite_pca,exceptions,14
kernite_pca,hold_slack_ns,0.006301
kernite_pca,max_delays_ns,1.96025
kernite_pca,period_ns,0.943
kernite_pca,power_mw,183.21
kernite_pca,setup_slack_ns,0.05475
kernite_pca,synth_cells,20066
kernite_pca,timed_endpoints,22425
kernite_pca,wire_length_um,423109
kernite_pca_eco,bench_prune_stall_symbol_cycles,256
kernite_pca_eco,bench_symbol_cycles,256
kernite_pca_eco,cell_area_um2,4140.3
kernite_pca_eco,core_area_um2,111248
kernite_pca_eco,die_area_um2,115260
kernite_pca_eco,excepted_endpoints,218
kernite_pca_eco,exceptions,14
kernite_pca_eco,hold_slack_ns,0.006292
kernite_pca_eco,max_delays_ns,1.96025
kernite_pca_eco,period_ns,0.943
kernite_pca_eco,power_mw,183.211
kernite_pca_eco,setup_slack_ns,0.05475
kernite_pca_eco,synth_cells,19924
kernite_pca_eco,timed_endpoints,22425
kernite_pca_eco,wire_length_um,423687
kernite_pca_mend,bench_prune_stall_symbol_cycles,256
kernite_pca_mend,bench_symbol_cycles,256
kernite_pca_mend,cell_area_um2,4422.43
kernite_pca_mend,core_area_um2,111248
kernite_pca_mend,die_area_um2,115260
kernite_pca_mend,excepted_endpoints,218
kernite_pca_mend,exceptions,14
kernite_pca_mend,hold_slack_ns,0.001419
kernite_pca_mend,max_delays_ns,1.96025
kernite_pca_mend,period_ns,0.943
kernite_pca_mend,power_mw,183.436
kernite_pca_mend,setup_slack_ns,0.03
kernite_pca_mend,synth_cells,19998
kernite_pca_mend,timed_endpoints,22441
kernite_pca_mend,wire_length_um,445953
kernite_pca_metal,bench_prune_stall_symbol_cycles,256
kernite_pca_metal,bench_symbol_cycles,256
kernite_pca_metal,cell_area_um2,4198.27
kernite_pca_metal,core_area_um2,111248
kernite_pca_metal,die_area_um2,115260
kernite_pca_metal,excepted_endpoints,218
kernite_pca_metal,exceptions,14
kernite_pca_metal,hold_slack_ns,0.006284
kernite_pca_metal,max_delays_ns,1.96025
kernite_pca_metal,period_ns,0.943
kernite_pca_metal,power_mw,183.219
kernite_pca_metal,setup_slack_ns,0.054808
kernite_pca_metal,synth_cells,19942
kernite_pca_metal,timed_endpoints,22433
kernite_pca_metal,wire_length_um,424611
kernite_pca_reduced,bench_prune_stall_symbol_cycles,256
kernite_pca_reduced,bench_symbol_cycles,256
kernite_pca_reduced,cell_area_um2,4182.75
kernite_pca_reduced,core_area_um2,108981
kernite_pca_reduced,die_area_um2,112955
kernite_pca_reduced,excepted_endpoints,218
kernite_pca_reduced,exceptions,14
kernite_pca_reduced,hold_slack_ns,0.005972
kernite_pca_reduced,max_delays_ns,1.96025
kernite_pca_reduced,period_ns,0.943
kernite_pca_reduced,power_mw,183.962
kernite_pca_reduced,setup_slack_ns,0.013779
kernite_pca_reduced,synth_cells,20066
kernite_pca_reduced,timed_endpoints,22425
kernite_pca_reduced,wire_length_um,447324
kernite_pca_reduced_eco,bench_prune_stall_symbol_cycles,256
kernite_pca_reduced_eco,bench_symbol_cycles,256
kernite_pca_reduced_eco,cell_area_um2,4185.28
kernite_pca_reduced_eco,core_area_um2,108981
kernite_pca_reduced_eco,die_area_um2,112955
kernite_pca_reduced_eco,excepted_endpoints,218
kernite_pca_reduced_eco,exceptions,14
kernite_pca_reduced_eco,hold_slack_ns,0.005972
kernite_pca_reduced_eco,max_delays_ns,1.96025
kernite_pca_reduced_eco,period_ns,0.943
kernite_pca_reduced_eco,power_mw,183.966
kernite_pca_reduced_eco,setup_slack_ns,0.013755
kernite_pca_reduced_eco,synth_cells,19924
kernite_pca_reduced_eco,timed_endpoints,22425
kernite_pca_reduced_eco,wire_length_um,447706
kernite_pca_reduced_mend,bench_prune_stall_symbol_cycles,256
kernite_pca_reduced_mend,bench_symbol_cycles,256
kernite_pca_reduced_mend,cell_area_um2,4414.46
kernite_pca_reduced_mend,core_area_um2,108981
kernite_pca_reduced_mend,die_area_um2,112955
kernite_pca_reduced_mend,excepted_endpoints,218
kernite_pca_reduced_mend,exceptions,14
kernite_pca_reduced_mend,hold_slack_ns,0.008892
kernite_pca_reduced_mend,max_delays_ns,1.96025
kernite_pca_reduced_mend,period_ns,0.943
kernite_pca_reduced_mend,power_mw,183.874
kernite_pca_reduced_mend,setup_slack_ns,0.018635
kernite_pca_reduced_mend,synth_cells,19998
kernite_pca_reduced_mend,timed_endpoints,22441
kernite_pca_reduced_mend,wire_length_um,445208
kernite_pca_reduced_metal,bench_prune_stall_symbol_cycles,256
kernite_pca_reduced_metal,bench_symbol_cycles,256
kernite_pca_reduced_metal,cell_area_um2,4243.25
kernite_pca_reduced_metal,core_area_um2,108981
kernite_pca_reduced_metal,die_area_um2,112955
kernite_pca_reduced_metal,excepted_endpoints,218
kernite_pca_reduced_metal,exceptions,14
kernite_pca_reduced_metal,hold_slack_ns,0.005954
kernite_pca_reduced_metal,max_delays_ns,1.96025
kernite_pca_reduced_metal,period_ns,0.943
kernite_pca_reduced_metal,power_mw,183.973
kernite_pca_reduced_metal,setup_slack_ns,0.013651
kernite_pca_reduced_metal,synth_cells,19942
kernite_pca_reduced_metal,timed_endpoints,22433
kernite_pca_reduced_metal,wire_length_um,448647
kernite_pca_reduced_spares,bench_prune_stall_symbol_cycles,256
kernite_pca_reduced_spares,bench_symbol_cycles,256
kernite_pca_reduced_spares,cell_area_um2,4243.25
kernite_pca_reduced_spares,core_area_um2,108981
kernite_pca_reduced_spares,die_area_um2,112955
kernite_pca_reduced_spares,excepted_endpoints,218
kernite_pca_reduced_spares,exceptions,14
kernite_pca_reduced_spares,hold_slack_ns,0.005972
kernite_pca_reduced_spares,max_delays_ns,1.96025
kernite_pca_reduced_spares,period_ns,0.943
kernite_pca_reduced_spares,power_mw,183.969
kernite_pca_reduced_spares,setup_slack_ns,0.013592
kernite_pca_reduced_spares,synth_cells,19924
kernite_pca_reduced_spares,timed_endpoints,22425
kernite_pca_reduced_spares,wire_length_um,448102
kernite_pca_spares,bench_prune_stall_symbol_cycles,256
kernite_pca_spares,bench_symbol_cycles,256
kernite_pca_spares,cell_area_um2,4198.27
kernite_pca_spares,core_area_um2,111248
kernite_pca_spares,die_area_um2,115260
kernite_pca_spares,excepted_endpoints,218
kernite_pca_spares,exceptions,14
kernite_pca_spares,hold_slack_ns,0.006292
kernite_pca_spares,max_delays_ns,1.96025
kernite_pca_spares,period_ns,0.943
kernite_pca_spares,power_mw,183.215
kernite_pca_spares,setup_slack_ns,0.054807
kernite_pca_spares,synth_cells,19924
kernite_pca_spares,timed_endpoints,22425
kernite_pca_spares,wire_length_um,424072
pca_slice,bench_prune_stall_symbol_cycles,256
pca_slice,bench_symbol_cycles,256
pca_slice,cell_area_um2,4392.53
pca_slice,core_area_um2,17047.8
pca_slice,die_area_um2,18046.8
pca_slice,excepted_endpoints,42
pca_slice,exceptions,6
pca_slice,hold_slack_ns,0.006422
pca_slice,period_ns,0.943
pca_slice,power_mw,39.0794
pca_slice,setup_slack_ns,0.011046
pca_slice,synth_cells,25403
pca_slice,timed_endpoints,23350
pca_slice,wire_length_um,141168
pca_slice_l4,bench_prune_stall_symbol_cycles,256
pca_slice_l4,bench_symbol_cycles,256
pca_slice_l4,cell_area_um2,5781.83
pca_slice_l4,core_area_um2,22345.7
pca_slice_l4,die_area_um2,23555.5
pca_slice_l4,excepted_endpoints,52
pca_slice_l4,exceptions,6
pca_slice_l4,hold_slack_ns,0.003444
pca_slice_l4,period_ns,0.943
pca_slice_l4,power_mw,51.2821
pca_slice_l4,setup_slack_ns,0.009675
pca_slice_l4,synth_cells,32997
pca_slice_l4,timed_endpoints,30382
pca_slice_l4,wire_length_um,182544
pca_slice_reduced,bench_prune_stall_symbol_cycles,256
pca_slice_reduced,bench_symbol_cycles,256
pca_slice_reduced,cell_area_um2,4447.38
pca_slice_reduced,core_area_um2,16534.2
pca_slice_reduced,die_area_um2,17520.8
pca_slice_reduced,excepted_endpoints,42
pca_slice_reduced,exceptions,6
pca_slice_reduced,hold_slack_ns,0.006962
pca_slice_reduced,period_ns,0.943
pca_slice_reduced,power_mw,39.1738
pca_slice_reduced,setup_slack_ns,0.002566
pca_slice_reduced,synth_cells,25403
pca_slice_reduced,timed_endpoints,23350
pca_slice_reduced,wire_length_um,149902
pca_slice_reduced_spares,bench_prune_stall_symbol_cycles,256
pca_slice_reduced_spares,bench_symbol_cycles,256
pca_slice_reduced_spares,cell_area_um2,4488.79
pca_slice_reduced_spares,core_area_um2,16534.2
pca_slice_reduced_spares,die_area_um2,17520.8
pca_slice_reduced_spares,excepted_endpoints,42
pca_slice_reduced_spares,exceptions,6
pca_slice_reduced_spares,hold_slack_ns,0.006976
pca_slice_reduced_spares,period_ns,0.943
pca_slice_reduced_spares,power_mw,39.1745
pca_slice_reduced_spares,setup_slack_ns,0.002566
pca_slice_reduced_spares,synth_cells,25403
pca_slice_reduced_spares,timed_endpoints,23350
pca_slice_reduced_spares,wire_length_um,150307
pca_slice_rehearsal,bench_prune_stall_symbol_cycles,256
pca_slice_rehearsal,bench_symbol_cycles,256
pca_slice_rehearsal,cell_area_um2,4433.94
pca_slice_rehearsal,core_area_um2,17047.8
pca_slice_rehearsal,die_area_um2,18046.8
pca_slice_rehearsal,excepted_endpoints,42
pca_slice_rehearsal,exceptions,6
pca_slice_rehearsal,hold_slack_ns,0.006424
pca_slice_rehearsal,period_ns,0.943
pca_slice_rehearsal,power_mw,39.0803
pca_slice_rehearsal,setup_slack_ns,0.011046
pca_slice_rehearsal,synth_cells,25403
pca_slice_rehearsal,timed_endpoints,23350
pca_slice_rehearsal,wire_length_um,141589
pca_slice_spares,bench_prune_stall_symbol_cycles,256
pca_slice_spares,bench_symbol_cycles,256
pca_slice_spares,cell_area_um2,4433.94
pca_slice_spares,core_area_um2,17047.8
pca_slice_spares,die_area_um2,18046.8
pca_slice_spares,excepted_endpoints,42
pca_slice_spares,exceptions,6
pca_slice_spares,hold_slack_ns,0.006424
pca_slice_spares,period_ns,0.943
pca_slice_spares,power_mw,39.0803
pca_slice_spares,setup_slack_ns,0.011046
pca_slice_spares,synth_cells,25403
pca_slice_spares,timed_endpoints,23350
pca_slice_spares,wire_length_um,141588
