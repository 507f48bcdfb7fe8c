run,date,level,commit_or_tree,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
vagos_tile_01_cts_route,2026-12-21,vagos_tile,3295a0a+tree,final,21.3,0.0,8.5,0,0,3131.2,flow through GDS and views; slack on the flow's extraction; 161 ps insertion at SS
vagos_tile_02_signoff,2026-12-21,vagos_tile,3295a0a+tree,signoff,28.7,0.0,8.3,,0,3131.2,SIGNOFF FAIL on bench coverage mutants gatesim sdc record; layout and timing checks pass
vagos_tile_03_eco_trial,2026-12-21,vagos_tile,3295a0a+tree,eco,2.1,0.0,8.5,,0,,ECO script on a copy at a 790 ps clock; -22.0 ps to +2.1 ps in two rounds
vagos_tile_04_signoff,2026-12-21,vagos_tile,3295a0a+tree,signoff,28.7,0.0,8.3,,0,3131.2,SIGNOFF FAIL on gatesim (top RTL assertions at time 0) and sdc (scan port budgets); bench coverage mutants pass; --record
vagos_tile_05_signoff,2026-12-21,vagos_tile,8fa7f76,signoff,28.7,0.0,8.3,0,0,3131.2,SIGNOFF PASS
vagos_disp_01_cts_route,2026-12-21,vagos_disp,e314b84+tree,final,25.8,0.0,4.2,0,0,10633.4,own corner trunk and H-tree to four column taps; flat insertion 477.7 ps and skew 31.3 ps at SS; equivalence exit 0
vagos_disp_02_signoff,2026-12-21,vagos_disp,e314b84,signoff (partial),25.8,0.0,-198.5,0,,10633.4,first whole run: netlist name clash stopped six checks; shift hold misses; not ended
vagos_disp_03_signoff,2026-12-21,vagos_disp,45ffd60+tree,signoff (partial),112.1,0.0,-35.3,0,,9842.0,second whole run stopped in drc; IR VDD 2.80% VDD_SW 2.04% VSS 3.13% against 1.9%; shift hold on 2 synchroniser first stages; grid changed after it
vagos_disp_04_signoff,2026-12-21,vagos_disp,45ffd60+grid,signoff (partial),116.9,0.0,-32.9,0,,,third whole run on the new grid; stopped with drc and mutants unreported; IR VDD 1.29% VDD_SW 1.42% VSS 1.42% against 1.9%; shift hold on 2 synchroniser first stages; 20 unread write-data bits and 5872 register-port crossings unlisted
vagos_disp_05_signoff,2026-12-21,vagos_disp,d8f6266,signoff,58.5,0.0,5.2,0,0,9893.6,whole run: every check passes but levels (the tile's run predates a comment change in the power sequencer); drop 1.46%; 5312 s at -j 8
vagos_tile_06_signoff,2026-12-21,vagos_tile,5a79300,signoff,28.7,0.0,8.3,0,0,3131.2,SIGNOFF PASS; same layout as run 05, twelve bench runs; 993 s at -j 8, 3.3 GB; --record
vagos_disp_06_signoff,2026-12-21,vagos_disp,5a79300,signoff (not ended),,,,,,,whole run cut off when the machine stopped; its build was lost; no verdict
vagos_tile_07_signoff,2026-12-21,vagos_tile,8249293,signoff,28.7,0.0,8.3,0,0,3131.2,SIGNOFF PASS; make signoff on a clean checkout; 867 s at -j 8; figures equal to run 06
vagos_disp_07_signoff,2026-12-21,vagos_disp,8249293,signoff,58.5,0.0,5.2,0,0,9893.6,SIGNOFF PASS in func func_swoff and shift; make signoff on a clean checkout; drop 1.46%; 4040 s at -j 8
vagos_tile_08_signoff,2026-12-21,vagos_tile,d62b935+util trial,signoff,29.3,0.0,6.6,0,0,3131.0,SIGNOFF PASS; core sized for 68% routed (67.98%); trial not adopted; make signoff on a clean checkout of the trial tree
vagos_disp_08_signoff,2026-12-21,vagos_disp,d62b935+util trial,signoff (partial),38.1,0.0,-0.03,0,,,hold in shift at FF -0.03 ps rst_n to u_regs.u_req_sync.meta_q; stopped in drc; setup and hold are sign-off's where known else the flow's
vagos_disp_09_signoff,2026-12-21,vagos_disp,d62b935+util trial+eco,signoff,41.9,0.0,4.1,0,0,,SIGNOFF PASS; trial tree with the shift hold ECO; 4711 s at -j 8; own checks fail (flat hold -0.5 ps; chain trace; power-off); not adopted
vagos_tile_11_signoff,2026-12-22,vagos_tile,405abaf,signoff,32.4,0.0,6.6,0,0,3084.2,SIGNOFF PASS; make signoff on a clean checkout; utilisation 67.68% at the final DEF
vagos_disp_11_signoff,2026-12-22,vagos_disp,405abaf,signoff,36.8,0.0,8.1,0,0,10259.7,SIGNOFF PASS; own checks all pass but the top endpoint check (55 rp_clk SE endpoints untimed by the flow SDC); fixed in 9f5dff6
vagos_tile_12_signoff,2026-12-22,vagos_tile,9f5dff6,signoff,32.4,0.0,6.6,0,0,3084.2,SIGNOFF PASS and --release PASS; make signoff on a clean checkout; 342 hold buffers
vagos_disp_12_signoff,2026-12-22,vagos_disp,9f5dff6,signoff,32.3,0.0,11.0,0,0,10751.0,SIGNOFF PASS and --release PASS in func func_swoff and shift; make signoff on a clean checkout exit 0 in 66 min at -j 8; drop 1.46%
vagos_tile_13_signoff,2026-12-22,vagos_tile,83b5230,signoff,32.4,0.0,6.6,0,0,3084.2,SIGNOFF PASS; make signoff on a clean checkout; repeats runs 12 value for value
vagos_disp_13_signoff,2026-12-22,vagos_disp,83b5230,signoff,32.3,0.0,11.0,0,0,10751.0,SIGNOFF PASS in func func_swoff and shift; make signoff on a clean checkout exit 0 in 80 min at -j 8; repeats runs 12; make handoff at 421d4d8 on its build: 23 views pass
vagos_tile_14_signoff,2026-12-23,vagos_tile,b88a19d,signoff,32.4,0.0,6.6,0,0,3084.2,SIGNOFF PASS; make signoff on a clean checkout; repeats runs 12 value for value (sign-off 1.6d)
vagos_disp_14_signoff,2026-12-23,vagos_disp,b88a19d,signoff,32.3,0.0,11.0,0,0,10751.0,SIGNOFF PASS in func func_swoff and shift; make signoff on a clean checkout exit 0 in 84 min at -j 8; repeats runs 12
vagos_disp_eco1_14_signoff,2026-12-23,vagos_disp_eco1,bcd8949,signoff,31.9,0.0,11.4,0,0,10787.1,release 1.1 ECO on the runs 14 build: SIGNOFF PASS in func func_swoff and shift; 287 cells added 0 removed 0 moved; 430 nets rerouted; an earlier run at b88a19d failed electrical (5 slew pins)
vagos_tile_15_signoff,2026-12-23,vagos_tile,d2231cc,signoff,32.4,0.0,6.6,0,0,3084.2,SIGNOFF PASS; make signoff-1.0 on a clean checkout; repeats runs 12 value for value (sign-off 1.6d)
vagos_disp_15_signoff,2026-12-23,vagos_disp,d2231cc,signoff,32.3,0.0,11.0,0,0,10751.0,SIGNOFF PASS in func func_swoff and shift; make signoff-1.0 on a clean checkout exit 0 in 84 min at -j 8; repeats runs 12
vagos_disp_eco1_15_signoff,2026-12-23,vagos_disp_eco1,2c17931,signoff,31.9,0.0,11.4,0,0,10787.1,release 1.1 ECO on the runs 15 build: SIGNOFF PASS in func func_swoff and shift and under --release; same netlist DEF SPEF and scan order as runs 14; stall_reset holds a stall past 2^16 and catches mutants 18 and 109
vagos_tile_16_signoff,2026-12-24,vagos_tile,fe436c4,signoff,32.4,0.0,6.6,0,0,3084.2,SIGNOFF PASS in func and shift with the shift case on the scan flops' SE pins (3504 flops clocked in shift); make signoff on a clean checkout
vagos_disp_16_signoff,2026-12-24,vagos_disp,fe436c4,signoff,39.6,0.0,10.0,0,0,9752.2,release 1.2 from the RTL: SIGNOFF PASS in func func_swoff and shift; die 80879.2 um2; make signoff exit 0 in 5548 s at -j 8 with every own check and the hand-off passing
