run,commit,stage,pixels_per_cycle,synth_cells,logic_cells,registers,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,utilization_pct
synth_ppc4,78066ea,synth,4,62087,57122,20347,,,,,,4261334,
synth_ppc2,78066ea,synth,2,53899,49796,19036,,,,,,4166215,
place_ppc4,78066ea,place,4,62087,57122,20347,0.558,0.000,0.273,,,4615156,54.9
place_regions_ppc4,before 1ce3ab1,place,4,62337,57211,20355,1.406,0.000,0.281,,,4596281,54.7
cts_ppc4,before 1ce3ab1,cts,4,62337,57211,20355,0.706,0.000,0.099,,,4609065,54.8
first_route_ppc4,before 1ce3ab1,final,4,62337,57211,20355,0.502,0.000,0.071,0,0,4615868,55.0
route_ppc4,before 1ce3ab1,route,4,62337,57211,20355,0.878,0.000,0.101,0,0,4622932,55.0
final_ppc4,1ce3ab1,final,4,62337,57211,20355,0.721,0.000,0.086,0,0,4622932,55.0
signoff_layout1,1ce3ab1,signoff,4,62337,61534,20355,1.001,0.000,0.077,0,0,4542084,55.0
core_trunk_ppc4,976a7de,final,4,63045,57257,20362,1.072,0.000,0.094,0,0,4627729,55.0
signoff_layout2,8d68566,signoff,4,63045,57257,20362,1.203,0.000,0.075,0,2,4547384,55.0
eco_only_8d68566,8d68566 + a071291 post-route stage,final,4,63045,57257,20362,1.028,0.000,0.094,,0,,
scan_mode_eco_ppc4,a071291,final,4,63045,57257,20362,0.619,0.000,0.107,,0,,55.2
final_gated,57af102,final,4,62641,57746,20618,0.683,0.000,0.126,0,0,4646720,55.2
signoff_partial_gated,57af102,signoff,4,61966,,20618,0.759,0.000,0.122,0,0,4565394,55.2
slew_fix_eco,69acc03,final,4,62641,57746,20618,0.683,0.000,0.126,0,0,,
tree_copies_shared_taps,before 988ab22,final,4,62641,57746,20618,0.507,0.000,0.117,0,0,,
tree_copies_own_taps,988ab22,final,4,62641,57746,20618,0.860,0.000,0.114,0,0,,55.1
signoff_9a74824,9a74824,signoff,4,61966,,20618,0.759,0.000,0.122,0,0,4565394,55.2
signoff_c48d3c5,c48d3c5,signoff,4,61966,,20618,0.852,0.000,0.110,0,0,4563156,55.1
signoff_2265934,2265934,signoff,4,61966,,20618,0.852,0.000,0.110,0,0,4563156,55.1
signoff_979d4ac,979d4ac,signoff,4,61966,,20618,0.852,0.000,0.110,0,0,4563156,55.1
line_window,9a6efc7,final,4,64130,58601,20722,0.210,0.000,0.118,0,0,4658604,55.2
rx1_pin_west,before 33e4f54,final,4,63363,58394,20722,0.175,0.000,0.126,104,0,4689278,55.5
frozen_outline,e1d8300,final,4,63363,58394,20722,0.426,0.000,0.127,0,0,4655247,55.3
signoff_985ad29,985ad29,signoff,4,63363,,20722,0.453,0.000,0.104,0,0,4574796,55.3
release_e26b409,e26b409,signoff,4,63363,,20722,0.453,0.000,0.104,0,0,4574796,55.3
signoff_c336c24,c336c24,signoff,4,63431,,20724,0.453,0.000,0.104,0,0,4574897,55.3
release_525f924,525f924,signoff,4,63431,,20724,0.453,0.000,0.104,0,0,4574897,55.3
crossings_in_transmit,before 56178ea,global route,4,63615,58363,20724,,,,,,,
confined_branch,before 56178ea,final,4,63615,58363,20724,0.752,0.000,0.123,0,0,,
rx1_all_south,before 56178ea,global route,4,63615,58363,20724,,,,,,,
rx1_ungated_south,before 56178ea,final,4,63615,58363,20724,0.060,0.000,0.123,0,0,,
rx1_south_transmit_up,before 56178ea,final,4,63615,58363,20724,0.124,0.000,,0,0,,
transmit_up,56178ea,final,4,63615,58363,20724,0.465,0.000,,0,0,,
receive_region,6a26cef,final,4,63615,58363,20724,0.746,0.000,0.127,0,0,,55.4
signoff_c2f21a1,c2f21a1,signoff,4,63615,,20724,0.193,0.000,0.116,0,0,4581252,55.4
release_8431828,8431828,signoff,4,63615,,20724,0.193,0.000,0.116,0,0,4581252,55.4
signoff_7818a85,7818a85,signoff,4,63615,,20724,0.193,0.000,0.116,0,0,4581252,55.4
release_d835848,d835848,signoff,4,63615,,20724,0.193,0.000,0.116,0,0,4581252,55.4
signoff_913ad74,913ad74,signoff,4,63615,,20724,0.193,0.000,0.116,0,0,4581252,55.4
signoff_2ba2c21,2ba2c21,signoff,4,63615,,20724,0.193,0.000,0.116,0,0,4581252,55.4
signoff_3464c52,3464c52,signoff,4,63562,,20746,0.085,0.000,0.115,0,0,4585555,55.4
signoff_8b4ab3d,8b4ab3d,signoff,4,63422,,20747,0.262,0.000,0.118,0,0,4591595,55.5
release_e231f5c,e231f5c,signoff,4,63422,,20747,0.262,0.000,0.118,0,0,4591595,55.5
