run,stage,pixels_per_cycle,synth_cells,logic_cells,registers,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,utilization_pct
synth_ppc4,synth,4,62087,57122,20347,,,,,,4261334,
synth_ppc2,synth,2,53899,49796,19036,,,,,,4166215,
place_ppc4,place,4,62087,57122,20347,0.558,0.000,0.273,,,4615156,54.9
