name,figure,value
l2p_slice,bench_hit_updates_per_kcycle,1000
l2p_slice,bench_one_slice_hit_updates_per_kcycle,1000
l2p_slice,cell_area_um2,7624.83
l2p_slice,core_area_um2,25884.7
l2p_slice,die_area_um2,26240.6
l2p_slice,excepted_endpoints,0
l2p_slice,exceptions,4
l2p_slice,hold_slack_ns,0.008059
l2p_slice,period_ns,1
l2p_slice,power_mw,63.7942
l2p_slice,setup_slack_ns,0.014596
l2p_slice,synth_cells,45341
l2p_slice,timed_endpoints,38792
l2p_slice,wire_length_um,501461
mehsana_l2p,bench_hit_updates_per_kcycle,1000
mehsana_l2p,bench_one_slice_hit_updates_per_kcycle,1000
mehsana_l2p,cell_area_um2,3985.73
mehsana_l2p,core_area_um2,38944.7
mehsana_l2p,die_area_um2,148345
mehsana_l2p,excepted_endpoints,4228
mehsana_l2p,exceptions,27
mehsana_l2p,hold_slack_ns,0.010044
mehsana_l2p,max_delays_ns,16
mehsana_l2p,period_ns,10
mehsana_l2p,power_mw,268.137
mehsana_l2p,setup_slack_ns,0.023931
mehsana_l2p,synth_cells,21180
mehsana_l2p,timed_endpoints,23351
mehsana_l2p,wire_length_um,576977
