name,figure,value
kalij_bridge,bench_full_end_ns,1.76559e+06
kalij_bridge,bench_full_start_ns,1.33719e+06
kalij_bridge,bench_idle_end_ns,2.00576e+06
kalij_bridge,bench_idle_start_ns,1.82342e+06
kalij_bridge,bench_mpixels_per_s,268.51
kalij_bridge,cell_area_um2,1.17713e+06
kalij_bridge,core_area_um2,8.42374e+06
kalij_bridge,die_area_um2,8.54855e+06
kalij_bridge,excepted_endpoints,30132
kalij_bridge,exceptions,46
kalij_bridge,hold_slack_ns,0.118306
kalij_bridge,max_delays_ns,79.7124
kalij_bridge,period_ns,10
kalij_bridge,power_mw,169.935
kalij_bridge,setup_slack_ns,0.262077
kalij_bridge,synth_cells,63422
kalij_bridge,timed_endpoints,111228
kalij_bridge,wire_length_um,6.17553e+06
