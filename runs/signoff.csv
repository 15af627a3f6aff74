name,figure,value
ce_solver-func,bench_lanes,2
ce_solver-func,bench_shift_end_ns,41690
ce_solver-func,bench_shift_start_ns,1690
ce_solver-func,bench_solve_cycles,20464
ce_solver-func,bench_workload_end_ns,138428
ce_solver-func,bench_workload_start_ns,642
ce_solver-func,cell_area_um2,13763.2
ce_solver-func,core_area_um2,48892
ce_solver-func,die_area_um2,49871.8
ce_solver-func,excepted_endpoints,5596
ce_solver-func,exceptions,46
ce_solver-func,hold_slack_ns,0.011909
ce_solver-func,max_delays_ns,14.111
ce_solver-func,period_ns,1.111
ce_solver-func,power_mw,90.6333
ce_solver-func,setup_slack_ns,0.024374
ce_solver-func,solve_lane_cycles,40928
ce_solver-func,synth_cells,98724
ce_solver-func,timed_endpoints,103112
ce_solver-func,wire_length_um,593338
ce_solver_rehearsal-func,bench_lanes,2
ce_solver_rehearsal-func,bench_shift_end_ns,41690
ce_solver_rehearsal-func,bench_shift_start_ns,1690
ce_solver_rehearsal-func,bench_solve_cycles,20464
ce_solver_rehearsal-func,bench_workload_end_ns,138428
ce_solver_rehearsal-func,bench_workload_start_ns,642
ce_solver_rehearsal-func,cell_area_um2,13691.1
ce_solver_rehearsal-func,core_area_um2,48892
ce_solver_rehearsal-func,die_area_um2,49871.8
ce_solver_rehearsal-func,excepted_endpoints,5596
ce_solver_rehearsal-func,exceptions,46
ce_solver_rehearsal-func,hold_slack_ns,0.010356
ce_solver_rehearsal-func,max_delays_ns,14.111
ce_solver_rehearsal-func,period_ns,1.111
ce_solver_rehearsal-func,power_mw,90.5507
ce_solver_rehearsal-func,setup_slack_ns,0.023715
ce_solver_rehearsal-func,solve_lane_cycles,40928
ce_solver_rehearsal-func,synth_cells,98284
ce_solver_rehearsal-func,timed_endpoints,103106
ce_solver_rehearsal-func,wire_length_um,589759
