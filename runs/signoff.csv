name,figure,value
vagos_disp,bench_cycles,1654
vagos_disp,bench_dispatch_per_cycle,8
vagos_disp,bench_issue_per_cycle,8
vagos_disp,bench_slot_to_entry_cycles,6
vagos_disp,bench_wakeup_to_select_cycles,1
vagos_disp,bench_window_end_ns,1228.1
vagos_disp,bench_window_start_ns,560.9
vagos_disp,cell_area_um2,9752.24
vagos_disp,core_area_um2,80142.2
vagos_disp,die_area_um2,80879.2
vagos_disp,excepted_endpoints,4008
vagos_disp,exceptions,27
vagos_disp,hold_slack_ns,0.009963
vagos_disp,max_delays_ns,0.8333
vagos_disp,period_ns,0.8333
vagos_disp,power_mw,100.627
vagos_disp,setup_slack_ns,0.039639
vagos_disp,synth_cells,49889
vagos_disp,timed_endpoints,59178
vagos_disp,wire_length_um,769328
vagos_disp_eco1,bench_cycles,1930
vagos_disp_eco1,bench_dispatch_per_cycle,8
vagos_disp_eco1,bench_issue_per_cycle,8
vagos_disp_eco1,bench_slot_to_entry_cycles,6
vagos_disp_eco1,bench_wakeup_to_select_cycles,1
vagos_disp_eco1,bench_window_end_ns,1392.4
vagos_disp_eco1,bench_window_start_ns,725.2
vagos_disp_eco1,cell_area_um2,10787.1
vagos_disp_eco1,core_area_um2,80727.1
vagos_disp_eco1,die_area_um2,81401.3
vagos_disp_eco1,excepted_endpoints,4008
vagos_disp_eco1,exceptions,27
vagos_disp_eco1,hold_slack_ns,0.011433
vagos_disp_eco1,max_delays_ns,0.8333
vagos_disp_eco1,period_ns,0.8333
vagos_disp_eco1,power_mw,105.616
vagos_disp_eco1,setup_slack_ns,0.031944
vagos_disp_eco1,synth_cells,49892
vagos_disp_eco1,timed_endpoints,59150
vagos_disp_eco1,wire_length_um,796956
vagos_tile,bench_cycles,1654
vagos_tile,bench_dispatch_per_cycle,8
vagos_tile,bench_issue_per_cycle,8
vagos_tile,bench_slot_to_entry_cycles,6
vagos_tile,bench_wakeup_to_select_cycles,1
vagos_tile,bench_window_end_ns,1228.1
vagos_tile,bench_window_start_ns,560.9
vagos_tile,cell_area_um2,3064.31
vagos_tile,core_area_um2,4556.75
vagos_tile,die_area_um2,4862.46
vagos_tile,excepted_endpoints,0
vagos_tile,exceptions,2
vagos_tile,hold_slack_ns,0.006579
vagos_tile,period_ns,0.8333
vagos_tile,power_mw,6.82572
vagos_tile,setup_slack_ns,0.032389
vagos_tile,synth_cells,16404
vagos_tile,timed_endpoints,14310
vagos_tile,wire_length_um,150288
