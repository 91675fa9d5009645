run,synthesized_cells,stage_reached,timing_from,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ps,overflow,router_violations,design_area_um2,utilization_pct,record
p1,,placement (scratch build),placement estimate,,-39400.0,,,,,,placement_rounds.rst
p2,,placement (scratch build),placement estimate,,-5300.0,,,,,,placement_rounds.rst
p3,,detailed placement,placement estimate,-55.5,-2000.0,,,,,,placement_rounds.rst
p4,40692,detailed placement,placement estimate,66.6,0.0,,,,,50,placement_rounds.rst
1,40094,clock tree,placement estimate,47.8,0.0,10.0,,,15608,50,cts_macro_clock_pins.rst
2,40094,detailed route,global route estimate,50.1,0.0,10.0,0,1016,15762,50,route_table_macro_pins.rst
3,40094,final and GDS,sign-off timing,70.6,0.0,8.7,0,0,15762,50,signoff_timing_first.rst
4,25476,final and GDS,sign-off timing,63.9,0.0,6.4,0,0,15077,53,signoff_full_a0.rst
5,25397,final and GDS,flow routed report,45.8,0.0,6.9,1,0,15144,53,loop_hold_congestion.rst
6,25397,final and GDS; SIGNOFF PASS,sign-off timing,78.3,0.0,8.1,0,0,14487,51,signoff_pass_a0.rst
7,25397,final and GDS; sign-off of slack electrical clocks structure crossings equiv,sign-off timing,80.6,0.0,10.7,0,0,14475,51,scan_chains_shift.rst
8,25397,final and GDS; sign-off FAIL on ir,sign-off timing,81.1,0.0,5.4,0,0,14570,52,outline_freeze.rst
9,25397,final and GDS; SIGNOFF PASS,sign-off timing,88.1,0.0,10.1,0,0,14435,52,outline_freeze.rst
b0_trial,25397,B0 trial ECO on run 9: joins placed and routed,flow extraction,79.0,0.0,11.3,,0,14437,52,eco_trial.rst
10,27258,final and GDS; SIGNOFF PASS,sign-off timing,85.5,0.0,6.7,0,0,14778,53,walk_search.rst
b0_trial_10,27258,B0 trial ECO on run 10: joins placed and routed,flow extraction,74.2,0.0,10.4,,0,14779,53,eco_trial.rst
u0,27592,final and GDS; sign-off of slack electrical clocks,sign-off timing,75.6,0.0,9.2,0,0,14747,52.9,utilization_recovery.rst
u1,27592,final and GDS,flow routed report,65.7,0.0,8.4,0,0,14627,52.5,utilization_recovery.rst
u2,27592,final and GDS; global route overflow,flow routed report,55.1,0.0,6.5,2,0,14549,52.2,utilization_recovery.rst
u3,29170,final and GDS; sign-off of slack electrical clocks,sign-off timing,81.9,0.0,6.5,0,0,14348,51.5,utilization_recovery.rst
u4,29170,final and GDS; sign-off of slack electrical clocks,sign-off timing,109.0,0.0,10.3,0,0,14445,51.9,utilization_recovery.rst
11,29170,final and GDS; SIGNOFF PASS,sign-off timing,109.0,0.0,10.3,0,0,14445,51.9,a0_final.rst
b0_1,,B0 ECO on a development A0: routed and extracted,flow routed report,-167.2,-2167.8,12.1,0,0,,,eco_b0.rst
b0_2,28960,B0 ECO on run 11: routed and extracted,flow routed report,-53.5,-4847.3,12.0,1,0,14473,52.0,eco_b0.rst
b0_3,28960,B0 ECO on run 11 with Vt swaps on the failing paths,flow routed report,1.5,0.0,12.0,1,0,14473,52.0,eco_b0.rst
b0,28960,B0 ECO on run 11 with port buffers and the stored victim; SIGNOFF PASS,sign-off timing,18.7,0.0,10.0,1,0,14473,52.0,eco_b0.rst
b0_4,28960,B0 ECO on run 11 with chain 0 ended behind a second lockup latch and the route markers cleared; SIGNOFF PASS,sign-off timing,18.2,0.0,9.9,0,0,14473,52.0,eco_b0.rst
g0,30029,final and GDS,flow routed report,57.5,0.0,8.4,0,0,14678,52.7,speed_grade_first_look.rst
g1,30029,final and GDS,flow routed report,30.4,0.0,11.2,0,0,14597,52.4,speed_grade_closure.rst
g2,30029,final and GDS,flow routed report,18.9,0.0,13.1,,0,14533,52.2,speed_grade_closure.rst
g2b,30029,final and GDS; global route overflow,flow routed report,17.6,0.0,12.1,1,0,14521,52.1,speed_grade_closure.rst
g3,30029,final and GDS,flow routed report,18.3,0.0,10.4,0,0,14605,52.4,speed_grade_closure.rst
g4,28366,final and GDS; global route overflow,flow routed report,23.1,0.0,11.5,11,0,14542,52.2,speed_grade_closure.rst
g5a,28366,final and GDS; global route overflow,flow routed report,36.5,0.0,8.4,9,0,14472,52.0,speed_grade_closure.rst
g5b,28366,final and GDS; global route overflow,flow routed report,33.7,0.0,10.1,3,0,14421,51.8,speed_grade_closure.rst
g7a,28366,final and GDS; global route overflow,flow routed report,25.0,0.0,11.9,3,0,14524,52.1,speed_grade_closure.rst
g7b,28366,final and GDS; global route overflow,flow routed report,20.7,0.0,11.3,4,0,14425,51.8,speed_grade_closure.rst
g8,28366,final and GDS,flow routed report,35.1,0.0,9.8,0,0,14464,51.9,speed_grade_closure.rst
g8b,28366,final and GDS,flow routed report,32.2,0.0,7.4,0,0,14351,51.5,speed_grade_closure.rst
h0,28860,final and GDS; SLVT share 33.1%; global route overflow,flow routed report,52.1,0.0,7.7,1,0,14623,52.5,speed_grade_1067_first_look.rst
h1_m0,28860,final and GDS; global route overflow,flow routed report,27.0,0.0,8.8,1,0,14558,52.3,speed_grade_1067_closure.rst
h1_m5,28860,final and GDS; global route overflow,flow routed report,33.0,0.0,9.0,4,0,14566,52.3,speed_grade_1067_closure.rst
h1_m20,28860,final and GDS; global route overflow,flow routed report,45.5,0.0,10.7,1,0,14562,52.3,speed_grade_1067_closure.rst
h1,28860,final and GDS; SIGNOFF PASS,flow routed report,42.3,0.0,6.8,0,0,14565,52.3,speed_grade_1067_closure.rst
b1_1,28960,B1 on run b0_4 rebuilt from the spliced DEF: port order of the abstract changed; 4 wiring faults on the tie net,sign-off timing,18.2,0.0,10.0,0,0,14473,52.0,revision_b1.rst
b1_2,28960,B1 on run b0_4 written into B0's own database; SIGNOFF PASS,sign-off timing,18.2,0.0,10.0,0,0,14473,52.0,revision_b1.rst
dp1,29592,detailed placement (derivative; no density cap),placement estimate,86.8,0.0,,28,,,,derivative_4k_first_look.rst
dp2,29592,detailed placement (derivative; caps on the south window and the centre),placement estimate,69.0,0.0,,4,,,,derivative_4k_first_look.rst
dp3,29592,detailed placement (derivative; cap on the south window),placement estimate,84.9,0.0,14.4,4,,19973,51.1,derivative_4k_first_look.rst
d1,29592,final and GDS (derivative; outline from the netlist); sign-off failed on record alone; global route overflow,sign-off timing,107.0,0.0,10.3,15,0,20244,51.8,derivative_4k_first_pass.rst
d2,29592,final and GDS (derivative; outline fixed at freeze); SIGNOFF PASS with the figures recorded; global route overflow and routed utilization over 52%,sign-off timing,88.6,0.0,2.6,14,0,20360,52.3,derivative_4k_first_pass.rst
t2,29592,final and GDS (derivative trial: d2 with the centre density cap at 50%),flow routed report,97.1,0.0,10.9,5,0,20245,52.0,derivative_4k_first_pass.rst
