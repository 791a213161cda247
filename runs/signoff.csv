name,figure,value
pmap,bench_burst_detections_per_lane_kcycle,999
pmap,bench_cycles,10708
pmap,bench_full_end_ns,7096.1
pmap,bench_full_start_ns,423.3
pmap,bench_idle_end_ns,8930.9
pmap,bench_idle_start_ns,7262.9
pmap,bench_spread_detections_per_kcycle,4000
pmap,cell_area_um2,9902.23
pmap,core_area_um2,148691
pmap,die_area_um2,148691
pmap,excepted_endpoints,2432
pmap,exceptions,16
pmap,hold_slack_ns,0.005097
pmap,max_delays_ns,10.833
pmap,period_ns,0.833
pmap,power_mw,637.806
pmap,setup_slack_ns,0.035445
pmap,synth_cells,37056
pmap,timed_endpoints,71683
pmap,wire_length_um,593488
pmap-base,bench_burst_detections_per_lane_kcycle,999
pmap-base,bench_cycles,10708
pmap-base,bench_full_end_ns,7096.1
pmap-base,bench_full_start_ns,423.3
pmap-base,bench_idle_end_ns,8930.9
pmap-base,bench_idle_start_ns,7262.9
pmap-base,bench_spread_detections_per_kcycle,4000
pmap-base,cell_area_um2,9873.33
pmap-base,core_area_um2,148691
pmap-base,die_area_um2,148691
pmap-base,excepted_endpoints,1659
pmap-base,exceptions,15
pmap-base,hold_slack_ns,0.007265
pmap-base,max_delays_ns,10.833
pmap-base,period_ns,0.833
pmap-base,power_mw,637.409
pmap-base,setup_slack_ns,0.044107
pmap-base,synth_cells,36940
pmap-base,timed_endpoints,88523
pmap-base,wire_length_um,588400
pmap-clear_done-base,bench_burst_detections_per_lane_kcycle,999
pmap-clear_done-base,bench_cycles,10708
pmap-clear_done-base,bench_full_end_ns,7096.1
pmap-clear_done-base,bench_full_start_ns,423.3
pmap-clear_done-base,bench_idle_end_ns,8930.9
pmap-clear_done-base,bench_idle_start_ns,7262.9
pmap-clear_done-base,bench_spread_detections_per_kcycle,4000
pmap-clear_done-base,cell_area_um2,9965.44
pmap-clear_done-base,core_area_um2,148691
pmap-clear_done-base,die_area_um2,148691
pmap-clear_done-base,excepted_endpoints,3455
pmap-clear_done-base,exceptions,16
pmap-clear_done-base,hold_slack_ns,0.006556
pmap-clear_done-base,max_delays_ns,10.833
pmap-clear_done-base,period_ns,0.833
pmap-clear_done-base,power_mw,638.063
pmap-clear_done-base,setup_slack_ns,0.021889
pmap-clear_done-base,synth_cells,37090
pmap-clear_done-base,timed_endpoints,88491
pmap-clear_done-base,wire_length_um,588677
pmap-clear_done-strip,bench_burst_detections_per_lane_kcycle,999
pmap-clear_done-strip,bench_cycles,10708
pmap-clear_done-strip,bench_full_end_ns,7096.1
pmap-clear_done-strip,bench_full_start_ns,423.3
pmap-clear_done-strip,bench_idle_end_ns,8930.9
pmap-clear_done-strip,bench_idle_start_ns,7262.9
pmap-clear_done-strip,bench_spread_detections_per_kcycle,4000
pmap-clear_done-strip,cell_area_um2,9992.46
pmap-clear_done-strip,core_area_um2,139735
pmap-clear_done-strip,die_area_um2,139735
pmap-clear_done-strip,excepted_endpoints,3455
pmap-clear_done-strip,exceptions,16
pmap-clear_done-strip,hold_slack_ns,0.008888
pmap-clear_done-strip,max_delays_ns,10.833
pmap-clear_done-strip,period_ns,0.833
pmap-clear_done-strip,power_mw,637.953
pmap-clear_done-strip,setup_slack_ns,0.032159
pmap-clear_done-strip,synth_cells,37090
pmap-clear_done-strip,timed_endpoints,88491
pmap-clear_done-strip,wire_length_um,592305
pmap-strip,bench_burst_detections_per_lane_kcycle,999
pmap-strip,bench_cycles,10708
pmap-strip,bench_full_end_ns,7096.1
pmap-strip,bench_full_start_ns,423.3
pmap-strip,bench_idle_end_ns,8930.9
pmap-strip,bench_idle_start_ns,7262.9
pmap-strip,bench_spread_detections_per_kcycle,4000
pmap-strip,cell_area_um2,9852.19
pmap-strip,core_area_um2,139735
pmap-strip,die_area_um2,139735
pmap-strip,excepted_endpoints,1659
pmap-strip,exceptions,15
pmap-strip,hold_slack_ns,0.007941
pmap-strip,max_delays_ns,10.833
pmap-strip,period_ns,0.833
pmap-strip,power_mw,637.425
pmap-strip,setup_slack_ns,0.036373
pmap-strip,synth_cells,36940
pmap-strip,timed_endpoints,88523
pmap-strip,wire_length_um,587319
pmap_slice,bench_burst_detections_per_lane_kcycle,999
pmap_slice,bench_cycles,10708
pmap_slice,bench_full_end_ns,7096.1
pmap_slice,bench_full_start_ns,423.3
pmap_slice,bench_idle_end_ns,8930.9
pmap_slice,bench_idle_start_ns,7262.9
pmap_slice,bench_spread_detections_per_kcycle,4000
pmap_slice,cell_area_um2,3608.84
pmap_slice,core_area_um2,13622.7
pmap_slice,die_area_um2,14186.5
pmap_slice,excepted_endpoints,0
pmap_slice,exceptions,2
pmap_slice,hold_slack_ns,0.008359
pmap_slice,period_ns,0.833
pmap_slice,power_mw,77.8248
pmap_slice,setup_slack_ns,0.031874
pmap_slice,synth_cells,21230
pmap_slice,timed_endpoints,22005
pmap_slice,wire_length_um,286953
pmap_slice-base,bench_burst_detections_per_lane_kcycle,999
pmap_slice-base,bench_cycles,10708
pmap_slice-base,bench_full_end_ns,7096.1
pmap_slice-base,bench_full_start_ns,423.3
pmap_slice-base,bench_idle_end_ns,8930.9
pmap_slice-base,bench_idle_start_ns,7262.9
pmap_slice-base,bench_spread_detections_per_kcycle,4000
pmap_slice-base,cell_area_um2,3642.45
pmap_slice-base,core_area_um2,13622.7
pmap_slice-base,die_area_um2,14186.5
pmap_slice-base,excepted_endpoints,0
pmap_slice-base,exceptions,1
pmap_slice-base,hold_slack_ns,0.006484
pmap_slice-base,period_ns,0.833
pmap_slice-base,power_mw,77.8871
pmap_slice-base,setup_slack_ns,0.033663
pmap_slice-base,synth_cells,21230
pmap_slice-base,timed_endpoints,25463
pmap_slice-base,wire_length_um,286609
pmap_slice-strip,bench_burst_detections_per_lane_kcycle,999
pmap_slice-strip,bench_cycles,10708
pmap_slice-strip,bench_full_end_ns,7096.1
pmap_slice-strip,bench_full_start_ns,423.3
pmap_slice-strip,bench_idle_end_ns,8930.9
pmap_slice-strip,bench_idle_start_ns,7262.9
pmap_slice-strip,bench_spread_detections_per_kcycle,4000
pmap_slice-strip,cell_area_um2,3615.72
pmap_slice-strip,core_area_um2,12666.8
pmap_slice-strip,die_area_um2,13208.1
pmap_slice-strip,excepted_endpoints,0
pmap_slice-strip,exceptions,1
pmap_slice-strip,hold_slack_ns,0.007117
pmap_slice-strip,period_ns,0.833
pmap_slice-strip,power_mw,77.8194
pmap_slice-strip,setup_slack_ns,0.02578
pmap_slice-strip,synth_cells,21230
pmap_slice-strip,timed_endpoints,25463
pmap_slice-strip,wire_length_um,292246
