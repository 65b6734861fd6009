name,figure,value
llc_tag,bench_cycles,6967
llc_tag,bench_fills_per_kcycle,500
llc_tag,bench_lookups_per_kcycle_interleaved,1000
llc_tag,bench_lookups_per_kcycle_one_bank,500
llc_tag,bench_lookups_per_kcycle_with_fills,500
llc_tag,bench_power_from_ns,1739
llc_tag,bench_power_to_ns,5384
llc_tag,bench_uncontended_latency_cycles,7
llc_tag,cell_area_um2,6395.18
llc_tag,core_area_um2,39309.1
llc_tag,die_area_um2,41049.2
llc_tag,excepted_endpoints,110
llc_tag,exceptions,7
llc_tag,hold_slack_ns,0.005121
llc_tag,lookups_and_fills_per_kcycle,1000
llc_tag,max_delays_ns,1
llc_tag,period_ns,1.111
llc_tag,power_mw,77.9975
llc_tag,setup_slack_ns,0.019629
llc_tag,synth_cells,34645
llc_tag,timed_endpoints,41481
llc_tag,wire_length_um,433296
