name,figure,value
kodiak_eca,bench_sample_cycles,38.4
kodiak_eca,bench_solve_cycles,4392
kodiak_eca,cell_area_um2,14134.7
kodiak_eca,core_area_um2,28665.4
kodiak_eca,die_area_um2,28665.4
kodiak_eca,excepted_endpoints,264
kodiak_eca,exceptions,11
kodiak_eca,hold_slack_ns,0.00976
kodiak_eca,max_delays_ns,0.709
kodiak_eca,period_ns,0.709
kodiak_eca,power_mw,132.85
kodiak_eca,setup_slack_ns,0.015526
kodiak_eca,synth_cells,82559
kodiak_eca,timed_endpoints,97189
kodiak_eca,wire_length_um,506944
kodiak_eca_lanes6,bench_sample_cycles,32.39
kodiak_eca_lanes6,bench_solve_cycles,4362
kodiak_eca_lanes6,cell_area_um2,15213.8
kodiak_eca_lanes6,core_area_um2,30485
kodiak_eca_lanes6,die_area_um2,30485
kodiak_eca_lanes6,excepted_endpoints,264
kodiak_eca_lanes6,exceptions,11
kodiak_eca_lanes6,hold_slack_ns,0.008752
kodiak_eca_lanes6,max_delays_ns,0.709
kodiak_eca_lanes6,period_ns,0.709
kodiak_eca_lanes6,power_mw,153.653
kodiak_eca_lanes6,setup_slack_ns,0.019013
kodiak_eca_lanes6,synth_cells,87781
kodiak_eca_lanes6,timed_endpoints,101361
kodiak_eca_lanes6,wire_length_um,547756
kodiak_eca_lanes6_1500,bench_sample_cycles,32.41
kodiak_eca_lanes6_1500,bench_solve_cycles,4362
kodiak_eca_lanes6_1500,cell_area_um2,14946.5
kodiak_eca_lanes6_1500,core_area_um2,30485
kodiak_eca_lanes6_1500,die_area_um2,30485
kodiak_eca_lanes6_1500,excepted_endpoints,264
kodiak_eca_lanes6_1500,exceptions,11
kodiak_eca_lanes6_1500,hold_slack_ns,0.005436
kodiak_eca_lanes6_1500,max_delays_ns,0.666
kodiak_eca_lanes6_1500,period_ns,0.666
kodiak_eca_lanes6_1500,power_mw,161.646
kodiak_eca_lanes6_1500,setup_slack_ns,0.013324
kodiak_eca_lanes6_1500,synth_cells,86979
kodiak_eca_lanes6_1500,timed_endpoints,101361
kodiak_eca_lanes6_1500,wire_length_um,542473
kodiak_eca_lanes6_1500_leakage,bench_sample_cycles,32.41
kodiak_eca_lanes6_1500_leakage,bench_solve_cycles,4362
kodiak_eca_lanes6_1500_leakage,cell_area_um2,14946.5
kodiak_eca_lanes6_1500_leakage,core_area_um2,30485
kodiak_eca_lanes6_1500_leakage,die_area_um2,30485
kodiak_eca_lanes6_1500_leakage,excepted_endpoints,264
kodiak_eca_lanes6_1500_leakage,exceptions,11
kodiak_eca_lanes6_1500_leakage,hold_slack_ns,0.004835
kodiak_eca_lanes6_1500_leakage,max_delays_ns,0.666
kodiak_eca_lanes6_1500_leakage,period_ns,0.666
kodiak_eca_lanes6_1500_leakage,power_mw,160.993
kodiak_eca_lanes6_1500_leakage,setup_slack_ns,0.009751
kodiak_eca_lanes6_1500_leakage,synth_cells,86979
kodiak_eca_lanes6_1500_leakage,timed_endpoints,101361
kodiak_eca_lanes6_1500_leakage,wire_length_um,542473
kodiak_eca_lanes6_hold,bench_sample_cycles,32.39
kodiak_eca_lanes6_hold,bench_solve_cycles,4362
kodiak_eca_lanes6_hold,cell_area_um2,15219.6
kodiak_eca_lanes6_hold,core_area_um2,30485
kodiak_eca_lanes6_hold,die_area_um2,30485
kodiak_eca_lanes6_hold,excepted_endpoints,268
kodiak_eca_lanes6_hold,exceptions,11
kodiak_eca_lanes6_hold,hold_slack_ns,0.008752
kodiak_eca_lanes6_hold,max_delays_ns,0.709
kodiak_eca_lanes6_hold,period_ns,0.709
kodiak_eca_lanes6_hold,power_mw,153.269
kodiak_eca_lanes6_hold,setup_slack_ns,0.008635
kodiak_eca_lanes6_hold,synth_cells,87595
kodiak_eca_lanes6_hold,timed_endpoints,101406
kodiak_eca_lanes6_hold,wire_length_um,548361
kodiak_eca_lanes6_leakage,bench_sample_cycles,32.39
kodiak_eca_lanes6_leakage,bench_solve_cycles,4362
kodiak_eca_lanes6_leakage,cell_area_um2,15213.8
kodiak_eca_lanes6_leakage,core_area_um2,30485
kodiak_eca_lanes6_leakage,die_area_um2,30485
kodiak_eca_lanes6_leakage,excepted_endpoints,264
kodiak_eca_lanes6_leakage,exceptions,11
kodiak_eca_lanes6_leakage,hold_slack_ns,0.008752
kodiak_eca_lanes6_leakage,max_delays_ns,0.709
kodiak_eca_lanes6_leakage,period_ns,0.709
kodiak_eca_lanes6_leakage,power_mw,153.262
kodiak_eca_lanes6_leakage,setup_slack_ns,0.008635
kodiak_eca_lanes6_leakage,synth_cells,87781
kodiak_eca_lanes6_leakage,timed_endpoints,101361
kodiak_eca_lanes6_leakage,wire_length_um,547756
kodiak_eca_leakage,bench_sample_cycles,38.4
kodiak_eca_leakage,bench_solve_cycles,4392
kodiak_eca_leakage,cell_area_um2,14134.7
kodiak_eca_leakage,core_area_um2,28665.4
kodiak_eca_leakage,die_area_um2,28665.4
kodiak_eca_leakage,excepted_endpoints,264
kodiak_eca_leakage,exceptions,11
kodiak_eca_leakage,hold_slack_ns,0.009755
kodiak_eca_leakage,max_delays_ns,0.709
kodiak_eca_leakage,period_ns,0.709
kodiak_eca_leakage,power_mw,132.446
kodiak_eca_leakage,setup_slack_ns,0.005239
kodiak_eca_leakage,synth_cells,82559
kodiak_eca_leakage,timed_endpoints,97189
kodiak_eca_leakage,wire_length_um,506944
