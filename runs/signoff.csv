name,figure,value
sardinella_epic,bench_frame_cycles,1153
sardinella_epic,cell_area_um2,537741
sardinella_epic,core_area_um2,4.2351e+06
sardinella_epic,die_area_um2,4.34709e+06
sardinella_epic,excepted_endpoints,3916
sardinella_epic,exceptions,21
sardinella_epic,hold_slack_ns,0.085532
sardinella_epic,max_delays_ns,13
sardinella_epic,period_ns,13.333
sardinella_epic,power_mw,98.9182
sardinella_epic,setup_slack_ns,0.424041
sardinella_epic,synth_cells,39388
sardinella_epic,timed_endpoints,36582
sardinella_epic,wire_length_um,3.35558e+06
sardinella_epic-eco,bench_frame_cycles,1153
sardinella_epic-eco,cell_area_um2,537741
sardinella_epic-eco,core_area_um2,4.2351e+06
sardinella_epic-eco,die_area_um2,4.34709e+06
sardinella_epic-eco,excepted_endpoints,3916
sardinella_epic-eco,exceptions,21
sardinella_epic-eco,hold_slack_ns,0.0866
sardinella_epic-eco,max_delays_ns,13
sardinella_epic-eco,period_ns,13.333
sardinella_epic-eco,power_mw,98.9188
sardinella_epic-eco,setup_slack_ns,0.424041
sardinella_epic-eco,synth_cells,39443
sardinella_epic-eco,timed_endpoints,36582
sardinella_epic-eco,wire_length_um,3.35627e+06
sardinella_epic_85,bench_frame_cycles,1158
sardinella_epic_85,cell_area_um2,711592
sardinella_epic_85,core_area_um2,4.2351e+06
sardinella_epic_85,die_area_um2,4.34709e+06
sardinella_epic_85,excepted_endpoints,3902
sardinella_epic_85,exceptions,21
sardinella_epic_85,hold_slack_ns,0.062399
sardinella_epic_85,max_delays_ns,11.5
sardinella_epic_85,period_ns,11.765
sardinella_epic_85,power_mw,110.9
sardinella_epic_85,setup_slack_ns,1.15596
sardinella_epic_85,synth_cells,45594
sardinella_epic_85,timed_endpoints,51396
sardinella_epic_85,wire_length_um,4.22891e+06
sardinella_epic_85-eco,bench_frame_cycles,1158
sardinella_epic_85-eco,cell_area_um2,711592
sardinella_epic_85-eco,core_area_um2,4.2351e+06
sardinella_epic_85-eco,die_area_um2,4.34709e+06
sardinella_epic_85-eco,excepted_endpoints,3900
sardinella_epic_85-eco,exceptions,21
sardinella_epic_85-eco,hold_slack_ns,0.062399
sardinella_epic_85-eco,max_delays_ns,11.5
sardinella_epic_85-eco,period_ns,11.765
sardinella_epic_85-eco,power_mw,110.901
sardinella_epic_85-eco,setup_slack_ns,1.15596
sardinella_epic_85-eco,synth_cells,45318
sardinella_epic_85-eco,timed_endpoints,51394
sardinella_epic_85-eco,wire_length_um,4.22896e+06
