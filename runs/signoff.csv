name,figure,value
mbaff_context,bench_retire_cycles,108
mbaff_context,cell_area_um2,770630
mbaff_context,core_area_um2,2.85076e+06
mbaff_context,die_area_um2,3.03116e+06
mbaff_context,excepted_endpoints,0
mbaff_context,exceptions,2
mbaff_context,hold_slack_ns,0.062949
mbaff_context,period_ns,7.8
mbaff_context,power_mw,15.2788
mbaff_context,setup_slack_ns,1.32302
mbaff_context,synth_cells,26577
mbaff_context,timed_endpoints,33424
mbaff_context,wire_length_um,3.73031e+06
