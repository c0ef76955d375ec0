name,figure,value
gourami_dpd,bench_block_cycles,896
gourami_dpd,bench_latency_cycles,1823
gourami_dpd,bench_latency_spread_cycles,3
gourami_dpd,cell_area_um2,1.73452e+06
gourami_dpd,core_area_um2,4.01122e+06
gourami_dpd,die_area_um2,4.1048e+06
gourami_dpd,excepted_endpoints,344
gourami_dpd,exceptions,34
gourami_dpd,hold_slack_ns,0.050418
gourami_dpd,max_delays_ns,48.138
gourami_dpd,period_ns,8.138
gourami_dpd,power_mw,140.786
gourami_dpd,setup_slack_ns,0.002989
gourami_dpd,synth_cells,107013
gourami_dpd,timed_endpoints,43155
gourami_dpd,wire_length_um,6.04448e+06
