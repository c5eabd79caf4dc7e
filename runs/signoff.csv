name,figure,value
fillet_cta,bench_cycles,76384
fillet_cta,bench_fill_turn_cycles_across_pages,409
fillet_cta,bench_fill_turn_cycles_within_page,409
fillet_cta,bench_fills_per_kcycle_across_pages,39.12
fillet_cta,bench_fills_per_kcycle_within_page,39.12
fillet_cta,bench_hit_latency_cycles,5
fillet_cta,bench_hit_ops_per_kcycle,917
fillet_cta,bench_hit_ops_per_kcycle_half_updates,937
fillet_cta,bench_hit_ops_per_kcycle_lookups,938
fillet_cta,bench_hit_ops_per_kcycle_updates,917
fillet_cta,bench_map_ops_per_kcycle,63
fillet_cta,cell_area_um2,21680
fillet_cta,core_area_um2,67744.5
fillet_cta,die_area_um2,69158.2
fillet_cta,die_aspect_ratio,3.98361
fillet_cta,excepted_endpoints,482
fillet_cta,exceptions,11
fillet_cta,hold_slack_ns,-0.026891
fillet_cta,max_delays_ns,1.25
fillet_cta,period_ns,1.25
fillet_cta,power_mw,108.487
fillet_cta,setup_slack_ns,-0.102581
fillet_cta,synth_cells,138088
fillet_cta,timed_endpoints,104568
fillet_cta,wire_length_um,1.96472e+06
fillet_cta_quota,bench_cycles,77153
fillet_cta_quota,bench_fill_turn_cycles_across_pages,409
fillet_cta_quota,bench_fill_turn_cycles_within_page,409
fillet_cta_quota,bench_fills_per_kcycle_across_pages,39.12
fillet_cta_quota,bench_fills_per_kcycle_within_page,39.12
fillet_cta_quota,bench_hit_latency_cycles,5
fillet_cta_quota,bench_hit_ops_per_kcycle,917
fillet_cta_quota,bench_hit_ops_per_kcycle_half_updates,937
fillet_cta_quota,bench_hit_ops_per_kcycle_lookups,938
fillet_cta_quota,bench_hit_ops_per_kcycle_updates,917
fillet_cta_quota,bench_map_ops_per_kcycle,63
fillet_cta_quota,cell_area_um2,22090.2
fillet_cta_quota,core_area_um2,67744.5
fillet_cta_quota,die_area_um2,69158.2
fillet_cta_quota,die_aspect_ratio,3.98361
fillet_cta_quota,excepted_endpoints,482
fillet_cta_quota,exceptions,11
fillet_cta_quota,hold_slack_ns,-0.014545
fillet_cta_quota,max_delays_ns,1.25
fillet_cta_quota,period_ns,1.25
fillet_cta_quota,power_mw,109.552
fillet_cta_quota,setup_slack_ns,-0.134001
fillet_cta_quota,synth_cells,142104
fillet_cta_quota,timed_endpoints,106666
fillet_cta_quota,wire_length_um,1.97286e+06
