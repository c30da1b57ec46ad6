name,figure,value
mbaff_context,bench_retire_cycles,108
mbaff_context,cell_area_um2,840328
mbaff_context,core_area_um2,2.85076e+06
mbaff_context,die_area_um2,3.03116e+06
mbaff_context,excepted_endpoints,0
mbaff_context,exceptions,1
mbaff_context,hold_slack_ns,0.068992
mbaff_context,period_ns,7.8
mbaff_context,power_mw,8.74232
mbaff_context,setup_slack_ns,1.68505
mbaff_context,synth_cells,26253
mbaff_context,timed_endpoints,41864
mbaff_context,wire_length_um,3.7559e+06
mbaff_context_150mhz,bench_retire_cycles,108
mbaff_context_150mhz,cell_area_um2,838004
mbaff_context_150mhz,core_area_um2,2.85076e+06
mbaff_context_150mhz,die_area_um2,3.03116e+06
mbaff_context_150mhz,excepted_endpoints,0
mbaff_context_150mhz,exceptions,1
mbaff_context_150mhz,hold_slack_ns,0.058012
mbaff_context_150mhz,period_ns,6.666
mbaff_context_150mhz,power_mw,10.3778
mbaff_context_150mhz,setup_slack_ns,0.436903
mbaff_context_150mhz,synth_cells,26349
mbaff_context_150mhz,timed_endpoints,41874
mbaff_context_150mhz,wire_length_um,3.79149e+06
mbaff_context_150mhz_rev13,bench_retire_cycles,108
mbaff_context_150mhz_rev13,cell_area_um2,838004
mbaff_context_150mhz_rev13,core_area_um2,2.85076e+06
mbaff_context_150mhz_rev13,die_area_um2,3.03116e+06
mbaff_context_150mhz_rev13,excepted_endpoints,0
mbaff_context_150mhz_rev13,exceptions,1
mbaff_context_150mhz_rev13,hold_slack_ns,0.058013
mbaff_context_150mhz_rev13,period_ns,6.666
mbaff_context_150mhz_rev13,power_mw,10.721
mbaff_context_150mhz_rev13,setup_slack_ns,0.388571
mbaff_context_150mhz_rev13,synth_cells,26228
mbaff_context_150mhz_rev13,timed_endpoints,41877
mbaff_context_150mhz_rev13,wire_length_um,3.79834e+06
mbaff_context_4k,bench_retire_cycles,108
mbaff_context_4k,cell_area_um2,885854
mbaff_context_4k,core_area_um2,3.69984e+06
mbaff_context_4k,die_area_um2,3.90496e+06
mbaff_context_4k,excepted_endpoints,0
mbaff_context_4k,exceptions,1
mbaff_context_4k,hold_slack_ns,0.060191
mbaff_context_4k,period_ns,6.666
mbaff_context_4k,power_mw,10.8886
mbaff_context_4k,setup_slack_ns,0.230124
mbaff_context_4k,synth_cells,26495
mbaff_context_4k,timed_endpoints,41995
mbaff_context_4k,wire_length_um,4.00807e+06
mbaff_context_4k_rev21,bench_retire_cycles,108
mbaff_context_4k_rev21,cell_area_um2,885854
mbaff_context_4k_rev21,core_area_um2,3.69984e+06
mbaff_context_4k_rev21,die_area_um2,3.90496e+06
mbaff_context_4k_rev21,excepted_endpoints,0
mbaff_context_4k_rev21,exceptions,1
mbaff_context_4k_rev21,hold_slack_ns,0.060194
mbaff_context_4k_rev21,period_ns,6.666
mbaff_context_4k_rev21,power_mw,11.2589
mbaff_context_4k_rev21,setup_slack_ns,0.230354
mbaff_context_4k_rev21,synth_cells,26330
mbaff_context_4k_rev21,timed_endpoints,41998
mbaff_context_4k_rev21,wire_length_um,4.01392e+06
mbaff_context_premium,bench_retire_cycles,108
mbaff_context_premium,cell_area_um2,840722
mbaff_context_premium,core_area_um2,2.85076e+06
mbaff_context_premium,die_area_um2,3.03116e+06
mbaff_context_premium,excepted_endpoints,0
mbaff_context_premium,exceptions,1
mbaff_context_premium,hold_slack_ns,0.06849
mbaff_context_premium,period_ns,7.5
mbaff_context_premium,power_mw,9.09266
mbaff_context_premium,setup_slack_ns,1.5357
mbaff_context_premium,synth_cells,26253
mbaff_context_premium,timed_endpoints,41864
mbaff_context_premium,wire_length_um,3.75722e+06
mbaff_context_premium_rev12,bench_retire_cycles,108
mbaff_context_premium_rev12,cell_area_um2,840722
mbaff_context_premium_rev12,core_area_um2,2.85076e+06
mbaff_context_premium_rev12,die_area_um2,3.03116e+06
mbaff_context_premium_rev12,excepted_endpoints,0
mbaff_context_premium_rev12,exceptions,1
mbaff_context_premium_rev12,hold_slack_ns,0.068491
mbaff_context_premium_rev12,period_ns,7.5
mbaff_context_premium_rev12,power_mw,9.42955
mbaff_context_premium_rev12,setup_slack_ns,0.23357
mbaff_context_premium_rev12,synth_cells,26303
mbaff_context_premium_rev12,timed_endpoints,41872
mbaff_context_premium_rev12,wire_length_um,3.76849e+06
mbaff_context_premium_rev13,bench_retire_cycles,108
mbaff_context_premium_rev13,cell_area_um2,840722
mbaff_context_premium_rev13,core_area_um2,2.85076e+06
mbaff_context_premium_rev13,die_area_um2,3.03116e+06
mbaff_context_premium_rev13,excepted_endpoints,0
mbaff_context_premium_rev13,exceptions,1
mbaff_context_premium_rev13,hold_slack_ns,0.068504
mbaff_context_premium_rev13,period_ns,7.5
mbaff_context_premium_rev13,power_mw,9.70366
mbaff_context_premium_rev13,setup_slack_ns,0.232209
mbaff_context_premium_rev13,synth_cells,26281
mbaff_context_premium_rev13,timed_endpoints,41875
mbaff_context_premium_rev13,wire_length_um,3.77991e+06
mbaff_context_rev12,bench_retire_cycles,108
mbaff_context_rev12,cell_area_um2,840328
mbaff_context_rev12,core_area_um2,2.85076e+06
mbaff_context_rev12,die_area_um2,3.03116e+06
mbaff_context_rev12,excepted_endpoints,0
mbaff_context_rev12,exceptions,1
mbaff_context_rev12,hold_slack_ns,0.068992
mbaff_context_rev12,period_ns,7.8
mbaff_context_rev12,power_mw,9.06634
mbaff_context_rev12,setup_slack_ns,0.383312
mbaff_context_rev12,synth_cells,26303
mbaff_context_rev12,timed_endpoints,41872
mbaff_context_rev12,wire_length_um,3.76719e+06
mbaff_context_rev13,bench_retire_cycles,108
mbaff_context_rev13,cell_area_um2,840328
mbaff_context_rev13,core_area_um2,2.85076e+06
mbaff_context_rev13,die_area_um2,3.03116e+06
mbaff_context_rev13,excepted_endpoints,0
mbaff_context_rev13,exceptions,1
mbaff_context_rev13,hold_slack_ns,0.069003
mbaff_context_rev13,period_ns,7.8
mbaff_context_rev13,power_mw,9.32936
mbaff_context_rev13,setup_slack_ns,0.38046
mbaff_context_rev13,synth_cells,26281
mbaff_context_rev13,timed_endpoints,41875
mbaff_context_rev13,wire_length_um,3.77858e+06
