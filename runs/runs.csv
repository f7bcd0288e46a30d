run,commit-or-worktree,stage reached,WNS_ns,TNS_ns,hold_ns,overflow,drc,area_um2,note
first_place,worktree (RTL of design.json),3_place,-0.243,-219.374,-0.009,0.0995,,19860,206 x 172 outline; 56.1% utilization; see first_place.rst
placement_traps,worktree (development netlist not kept),3_place,,,,0.1000,,,GPL-0305 with instance halos and DPL-0036 with partial blockages; see placement_traps.rst
constraint_checks,worktree (development netlist not kept),3_place,,,,,,,stoi on split bus ports and unconstrained reset synchronizer inputs; see constraint_checks.rst
early_constraints,worktree (RTL of design.json),3_place,,,,,,,signoff --early: exceptions fixed; sdc waits for [[timing.port]] entries; see early_constraints.rst
groups_sizing,a0591a5,1_synth,,,,,,6867,GROUPS 256/512/768/1024: 45610/48064/51017/53677 logic cells; 512 nearest 48000; see groups_sizing.rst
trial2,b4b9585,3_place,-0.282,-294.753,-0.008,,,21132,queues pools deepened: +8.6k cells; all violations through the descriptor store; see trial2_place.rst
scan_stitch,worktree (b4b9585 with the back-end flow files),3_5_scan_stitch,,,,,,,8 chains of 1078/1079; scan_en tree of 156 buffers; see scan_stitch.rst
clock_tree_axi_gate,worktree (b4b9585 with the back-end flow files),4_1_cts_tree,,,,,,,clk_axi registers 333 ps late behind 14 delay buffers (CTS-0179); SRAM leaf slew 132 ps; see clock_tree.rst
clock_tree,worktree (b4b9585 with the back-end flow files),4_cts,-0.298,-333.567,0.002,,,,tree on clk alone; own buffer per SRAM clock pin; 3310 hold buffers; setup repair off; see clock_tree.rst
global_route,worktree (b4b9585 with the back-end flow files),5_1_grt,-0.327,-415.037,0.002,0,,,M2 0.5 M3 0.3 M4-M6 0.15 M7 0; 164 hold buffers at global route; see global_route.rst
trial3,b4b9585 + floorplan change,3_place,-0.235,-232.645,-0.011,,,21127,226 x 188 outline 49.3%; descriptor and record banks face west; see trial3_floorplan.rst
ci_308cf89,308cf89,3_place,-0.032,-0.898,-0.010,,,21065,clean-checkout CI: 6 passed 0 failed; 226 x 188 um core 49.3%; see ci_308cf89.rst
cts_308cf89,308cf89,4_cts,-0.341,-29.535,-0.128,,,,scan stitched and tree built on ci_308cf89; hold repair stopped (RSZ-0064); see cts_308cf89.rst
detailed_route,worktree (b4b9585 with the back-end flow files),6_final,-0.292,-320.502,-0.002,0,2,20455,extracted one corner at a time; 2 M4 spacing at the stacked record banks; see detailed_route.rst
signoff_timing_first,dd77897 scripts on b4b9585 RTL,6_final,-0.292,-320.5,-0.094,0,2,,"signoff --only timing: slack, constrained and clocks fail; see signoff_timing_first.rst"
first_pass_tree,b5707e0 on the ci_308cf89 placement,4_cts,-0.183,-5.344,0.002,,,,clk_axi gate no longer cloned; interface picker row gate -188 ps; see first_pass.rst
first_pass_route,b5707e0 on the ci_308cf89 placement,5_1_grt,-0.205,-33.018,-0.000,0,,,see first_pass.rst
first_pass,b5707e0 on the ci_308cf89 placement,signoff,-0.133,-24.454,-0.039,0,2,21723,whole signoff FAIL (23 passed; structure routing slack electrical constrained record); 51% routed; see first_pass.rst
second_pass_place,5c6645b (RTL a917c88),3_place,-0.073,-7.187,-0.011,,,21075,235 x 196 um outline; 46% placed; see second_pass.rst
second_pass_tree,5c6645b (RTL a917c88),4_cts,0.004,0.000,0.002,,,,setup repair after the tree; 3662 hold buffers; see second_pass.rst
second_pass_route,5c6645b (RTL a917c88),5_1_grt,-0.019,-0.711,0.002,0,,,setup repair at global route; see second_pass.rst
second_pass,5c6645b and 9fd1c28 (RTL a917c88),signoff,0.0035,0.000,0.0040,0,0,21760,whole signoff FAIL: 26 passed; ir 2.52% and one slew pin fail; 47.37% routed; see second_pass.rst
second_pass_eco,ECO of 1ec438c on the second pass; sign-off at 8bc892c,signoff,0.0035,0.000,0.0040,0,0,21760,whole signoff OPEN: 27 passed; ir 2.52% on VDD open; see second_pass.rst
closure_synth,0027907 (and a917c88 for comparison),1_synth,,,,,,8410,"bank-queue fixes: 65,593 cells against 63,571 frozen; see closure_synth.rst"
views_trialA,views of aba7c16 on the routed database of build trialA,views,0.003,0.000,-0.002,,,21764,make views 5 min; views-check passes; views-check-bad reports all 6 damages; signoff --only rebuilt 7 of 7; see views_trialA.rst
closure_trial_a,c5c091d (RTL a917c88),signoff (layout and timing),0.003,0.000,-0.0023,0,,21764,new grid: IR VDD 1.44% VSS 1.19%; hold -2.3 ps at sign-off on four macro inputs; 3776 hold buffers; see closure_trial.rst
closure_trial_b,c542d9b (RTL a917c88),signoff (frozen equiv slack),0.019,0.000,-0.0032,0,,21814,revision B from trial A: 53% routed; frozen logic failed on 9521 scan inputs; equiv passed; see closure_trial.rst
closure_a,04eb2fe (RTL 0027907),signoff,0.0125,0.000,0.0106,0,0,22013,whole signoff FAIL 24 passed: gatesim (old_heads run) rebuilt (trial views) record; open bench coverage mutants; IR VDD 1.445%; 3120 hold buffers; see closure_a.rst
closure_b,fbb1228 (RTL 0027907; revision B of closure_a),signoff,0.0082,0.000,0.0113,0,0,22012,whole signoff FAIL 25 passed: clocks (clock slew 70.2 ps at TT on 11 pins); open bench coverage mutants gatesim; frozen and equiv pass; 53.2% routed; IR VDD 1.434%; see closure_b.rst
closure_signoff,fbb1228 make signoff (both revisions),signoff,0.0125,0.000,0.0106,0,0,22013,revision A OPEN 25 passed (open bench coverage mutants gatesim); revision B FAIL 25 passed (clocks); CI at fbb1228 6 passed; see closure_a.rst and closure_b.rst
closure_b2,e76fc0e (RTL 0027907; revision B of closure_a; ECO with clock-leaf split),signoff,0.0085,0.000,0.0016,0,0,22015,whole signoff OPEN 26 passed (open bench coverage mutants gatesim); clock slew 36.9 ps at TT (70.2 before); frozen and equiv pass; 53.2% routed; IR VDD 1.434%; see closure_b.rst
closure_signoff2,37a558f make signoff (both revisions),signoff,0.0125,0.000,0.0106,0,0,22013,revision A OPEN 25 passed; revision B OPEN 26 passed; open on both only bench coverage mutants gatesim (old_heads miss after three trials); --release FAIL on both; see closure_a.rst and closure_b.rst
old_heads_trials,rtl10 branch (patches in runs/old_heads),RTL simulation,,,,,,,three RTL trials on review R8-9: 31 link entries 1000.0 at 85559 cells but 1027.4 with requests for empty interfaces; request hold moves the loss to the transmit; no read for empty interfaces removes R8-10 only; see old_heads.rst
empty_polls_window,bench of a9cb866 with the empty_polls phase (RTL 0027907),RTL simulation,,,,,,,+test=fanout256 +seed=4: copies 1039.5 in the new empty_polls window (review R8-10) and 1011.0 in old_heads; probes find bank 0's link queue full in 89 cycles held by 88 reads for empty interfaces; see old_heads.rst
lane_trial,worktree (abstracts of the new flow/abstract.py from the 1.0 databases),chip-level global and detailed route,,,,27336,0,,64 M7 nets across the abstract with guides along the reserved tracks: 0 violations and 64 of 64 on reserved tracks for A and B; the global router gives the lanes no capacity (overflow 27336 on M7); the 1.0 abstract gives 128 Metal Spacing violations; see lane_trial.rst
views_models,views of b318101 on the routed databases of closure_a and closure_b2,views,,,,,,,"early and late clock-to-output from the block's own min and max analysis, early models for read_liberty -min, max_transition and max_capacitance, antenna areas from the cell layouts; views-check passes and views-check-bad reports all 8 damages on both revisions; see views_models.rst"
closure_b3_trial,worktree of 7160a74 (RTL 0027907; revision B placed by legalizing A's scaled places; ECO of closure_b2 and last hold pass),signoff subset,0.0027,0.000,0.0120,0,0,22456,placement mean displacement 0.75 um; scan hop wire 32358 um (closure_b2 98065); wire 495068 um; electrical failed: 111 pins over slew at SS on seven gate-driven nets; see closure_b.rst
closure_b3,main at 30e33e9 (the same placement; ECO with drive buffers; last pass with SLVT swaps),last pass,-0.0016,,0.0099,0,,,setup -27.3 ps after the ECO and -1.6 ps after 291 SLVT swaps on the clock-gate enable path of interface_state; dropped for setup worse than closure_b2; patch in runs/closure_b3; see closure_b.rst
closure_b4,a365837 (RTL 0027907; closure_b2's layout with the last pass: SLVT swaps under 15 ps of setup margin and hold repair on parasitics extracted after the ECO),signoff,0.0171,0.000,0.0091,0,0,22017,whole signoff OPEN 26 passed (open bench coverage mutants gatesim); 39 SLVT swaps and 28 hold buffers; setup +8.5 to +17.1 ps and hold +1.6 to +9.1 ps against closure_b2; wire 560819 um; 53.22% routed; see closure_b.rst
closure_signoff3,a365837 (revision A of closure_a and revision B of closure_b4),make signoff,,,,,,,SIGNOFF OPEN on both (A 25 passed; B 26 passed); every own check including the lane trial passes on both revisions and each damaged case is reported; see README
arrival_tails,bench of 2a7240a with the arrival_tails phase (RTL 0027907),RTL simulation,,,,,,,+test=bank +seed=6: arrivals 1670.0 in the new arrival_tails window (review R8-8; limit 1500); a run of 172 notifications to sessions with tails in record bank 0 at 8.7 cycles each while the transmit reads that bank in 2605 of 3340 cycles; probes confirm 171 links in runs of 92 and 79 and fail with the tails in bank 1; see arrival_tails.rst
eco_diff,cef127e (patch 9f02be1),ECO difference,,,,,,,ECO 1 against release 1.1's final databases: 52 changed endpoints; 523 cells added; 154 removed on revision A and 129 on B; self-check 0 changed endpoints; see eco_diff.rst
eco1_trial,worktree of 5d2d538 (patch 9f02be1),ECO route (placement estimates),0.0211,,,,,,changed paths of revision A's ECO: -1.1789 ns at SS copied without buffers (123 loads on each head_interface bit); -1.3345 to +0.0211 ns with buffering and sizing before legalization; see eco1_timing.rst
eco1_a_trial,worktree after 5d2d538 (route stage without the second route of nets left without wires),signoff,0.0150,0.000,0.0120,0,0,,whole signoff FAIL: lvs and parasitics (81 new nets left without wires) and frozen (fillers listed); 630 cells added; 154 removed; 17 moved; 1776 nets rerouted; bench fails only old_heads (1011.0) and bank (1670.0); see eco1.rst
release12_base,69ab080 (make signoff SIGNOFF_FLAGS=--record from an empty build folder; stopped before its ECO steps),6_final,0.0125,0.000,0.0106,0,0,22013,both revisions rebuilt from committed files: revision A's 6_final.v is release 1.1's byte for byte (sha256 78d67139); revision B 0.017 setup and 0.009 hold (6_final_summary.txt); see eco1.rst
release12_a_signoff,69ab080 (build of release12_base; signoff run -j 3 by hand),signoff,0.0125,0.000,0.0106,0,0,,whole signoff OPEN 25 passed; open bench coverage mutants gatesim (+test=fanout256 +seed=4 at 1039.5 and +test=bank +seed=6 at 1670.0 on RTL and both netlists); same figures as release 1.1; see eco1.rst
eco1_a_guides,8407757 (base of release12_base),5_3_eco (unfinished),0.0151,,0.0120,,,,route stage: 561 cells added; 171 resized (43 wider); 17 moved; 88 new nets without guides routed on guides of their own (423 to 0 violations); repair estimates after SLVT swaps and hold repair; run not finished; see eco1.rst
eco1_b_guides,8407757 (base of release12_base),7_3_eco_route (unfinished),,,,,,,route stage: 564 cells added; 184 base cells resized (58 wider); 17 moved; 1155 nets rerouted; run not finished; see eco1.rst
eco1_a,961884a (build of release12_base; make REVISION=a ECO=eco1 gds views eco-report eco-picture),6_final,0.020,0.000,0.012,0,0,22055,route stage kept from eco1_a_guides; repair: 117 SLVT swaps; 56 slew violations mended; 30 cells added (27 hold buffers); 365 nets rerouted; detailed route 1174 to 0; report: 591 added; 154 removed; 43 resized; 232 threshold swaps; 17 moved; 1781 nets rerouted; views/a_eco1 committed (1a05443); see eco1.rst
eco1_a_signoff,6d63623 (build of eco1_a; signoff run -j 7 --record),signoff,0.0198,0.000,0.0120,0,0,,whole signoff OPEN 27 passed; open bench coverage mutants gatesim on +test=old_heads +seed=4 (1011.0) and +test=bank +seed=6 (1670.0) only; fanout256 passes; frozen passes with 171 listed cells; goals 591 added 154 removed 17 moved 1895 nets rerouted; own checks all pass; see eco1.rst
eco1_b_route,961884a (base of release12_base; make REVISION=b ECO=eco1 gds),7_3_eco_route (stopped),,,,,394,,"route stage: the detailed route stopped on a base flip-flop D pin without an access point (DRT-1231); after that net lost its wires the detailed route kept 394 violations over 64 iterations (189 end-of-line keep-out and 107 shorts; 329 on M2; 316 in the 20 um square at x 210 to 230 um and y 140 to 160 um, where 372 new cells stand before legalization); 41 new nets then routed on their own guides until the run was killed for memory; see eco1.rst"
eco1_b_padding,7a134f4 (base of release12_base; worktree moved to 16d68b3 during the run; two free sites beside each new cell),6_final,0.021,0.000,0.012,0,0,22063,route stage: DRT-1231 on the same base flip-flop pin again (its neighbours are base cells); 310 violations kept from iteration 5 to 64 (246 on M2); 36 new nets routed on their own guides; repair: setup +8.0 and hold -18.9 ps before; 30 SLVT swaps; 36 cells added; 155 nets rerouted; its detailed route went 530 28 12 0; route fix found no marker; this is revision B's ECO level (eco1_b); see eco1.rst
eco1_b_channel,5c08e8e (copy of the build of eco1_b_padding; new cells moved out of macros and of gaps under 20 um),7_3_eco_route (stopped),,,,,428,,448 of 564 new cells moved out of channels; detailed route 3936 then 428 violations (346 with the padding alone) and DRT-1231 on the same pin; stopped once eco1_b_padding routed clean; the rule was taken out (9c8f231); see eco1.rst
eco1_b,7a134f4 (the build of eco1_b_padding; views and report after it),6_final,0.021,0.000,0.012,0,0,22063,revision B's ECO level: report 600 added; 129 removed; 58 resized; 153 threshold swaps; 17 moved; 1704 nets rerouted; views/b_eco1 and its frozen table committed (0955cd3); own checks all pass including fixed-edge-check and the lane trial; see eco1.rst
eco1_b_signoff,0955cd3 (build of eco1_b; signoff run -j 8 --record),signoff,0.0206,0.000,0.0113,0,0,,whole signoff OPEN 27 passed; open bench coverage mutants gatesim on +test=old_heads +seed=4 (1011.0) and +test=bank +seed=6 (1670.0) only; fanout256 passes; frozen passes with 146 listed cells; goals 600 added 129 removed 17 moved 1812 nets rerouted; see eco1.rst
arrival_tails_b1144a8,bank23 branch after b1144a8 (RTL b1144a8),RTL simulation,,,,,,,+test=bank +seed=6: arrival_tails setup reached again (reserve of 641; wide groups numbered one after another); arrivals 1873.0 with 221 links behind tails in record bank 0 in one run; old_heads phase groups ordered so the run follows the first wide visit: 1011.0 with bank 0's queue full in 24 cycles; all 14 probe preconditions confirmed; see arrival_tails.rst
visits_rtl,7117706 then c08eb05,RTL simulation,,,,,,,+test=visits +seed=13: at 7117706 a burst of 20 to one group of fan-out 32 took 6 visits (192 copies); a fan-out-1 group waited 194 cycles; weight writes ignored for a run; order 238 0 511; at b1144a8 runs of weight 4 cut to 2 visits; at c08eb05 2 visits (64 copies); 36 31 22 cycles; runs of 1 4 1 4; order 511 0 238; see visits.rst
reset_edge_rtl,7117706 then b1144a8,RTL simulation,,,,,,,+test=reset_edge +seed=14: at 7117706 both readies high at the edge at which the core reset acts in 8 of 8 resets; from b1144a8 low from edge 2; see visits.rst
regress_c08eb05,c08eb05 with the bench of bank23,RTL simulation,,,,,,,make -f mk/sim.mk regress: every run passes but old_heads (1011.0) and bank (arrival_tails 1873.0); 32 workload seeds worst copy 1000.0 transmit 1000.0 arrival 1004.6; probes: all 14 preconditions confirmed; signoff --only faults: 3 of 3 planted faults caught
coverage_scratch,scratch copy of 66a8b5c (old_heads window out of the copy figure; arrival_tails out of the arrival figure),signoff --only design bench coverage mutants,,,,,,,design bench coverage mutants pass: lines 99.58% (1411 of 1417) branches 99.19% (610 of 615); mutants 30 of 30 and control 20 of 20
relayout_start,b1144a8 (stopped),4_cts,-0.0007,,0.0087,,,,revision A from an empty build folder on the RTL of b1144a8 with derated setup checks; stopped after the clock-tree repair when the weight case of +test=visits failed on that RTL; see relayout.rst
relayout_a,c08eb05 (empty build folder; make REVISION=a build/hessle_mre/3_5_scan_stitch.odb then make -j2 revision-a revision-b),6_final,0.0027,0.000,0.0025,0,0,22559,revision A: CTS +3.6/+8.7 ps; GRT -3.7 ps TNS -32 ps no overflow; route 0 violations; extracted +2.7/+2.5 ps and nothing to repair; utilization 49.11%; SLVT 0.96%; own checks all pass incl. lane trial 64 of 64; see relayout.rst
relayout_a_signoff,0be0034 (build of relayout_a; signoff run -j 7 --record),signoff,0.0027,0.000,0.0027,0,0,,SIGNOFF OPEN 26 passed; open bench coverage mutants gatesim on +test=old_heads +seed=4 (1011.0) and +test=bank +seed=6 (1873.0) only; visits and reset_edge pass on RTL and both netlists; faults 3 of 3; IR VDD 1.447%; power 128.0 mW
relayout_b_first,c08eb05 (same build as relayout_a),6_final,0.017,0.000,0.012,0,0,22648,revision B: CTS +0.0/+10.5 ps; GRT -6.6 ps TNS -54 ps no overflow; route 0 violations; ECO before +9.0/+6.4 ps with 5 slew nets (net14883 with 24 loads only had its driver sized up); hold pass +17.2/+11.7 ps 9 SLVT swaps 2 hold buffers; see relayout.rst
relayout_b_first_signoff,76f64ab (build of relayout_b_first; signoff run -j 7 --record; stopped after the failure was clear),signoff,,,,,,,electrical FAIL: slew at FF 10 pins over on net14883 (worst _091434_/C 0.3274 ns against 0.32); every other check that ran passed or was open on the listed runs; the flow's own extraction reads the same 327 ps; see relayout.rst
relayout_b,5685ae4 (ECO stage and after; rest as relayout_b_first),6_final,0.017,0.000,0.012,0,0,,revision B with the ECO's slew rule: net14883's 23 far loads behind a buffer of their own at (221.1 154.6) um; worst slew 307 ps in the flow's extraction; revision A's ECO gave the same database byte for byte; utilization 54.74%; SLVT 1.34%; own checks all pass incl. fixed edges and lane trial 64 of 64; see relayout.rst
relayout_b_signoff,9761956 (build of relayout_b; signoff run -j 7 --record),signoff,0.0169,0.000,0.0120,0,0,,SIGNOFF OPEN 27 passed; open bench coverage mutants gatesim on the listed old_heads and bank runs only; slew 0.307 ns; IR VDD 1.433%; port skew 35 ps; power 128.2 mW
final_9761956,9761956 (make signoff SIGNOFF_FLAGS=--record from an empty build folder),signoff,0.0027 (A) / 0.0169 (B),0.000,0.0027 (A) / 0.0120 (B),0,0,,both layouts rebuilt byte for byte (6_final.v and 6_final.def equal to relayout_a and relayout_b); SIGNOFF OPEN A 26 passed and B 27 passed with the same figures; every own check passed incl. fixed edges and lane trials; runs/signoff.csv unchanged; exit 0; about 2 h
release_a,9761956 (build of final_9761956; signoff run --release -j 4),signoff,0.0027,0.000,0.0027,0,0,,SIGNOFF FAIL 27 passed; failed bench coverage mutants gatesim only (old_heads 1011.0 and arrival_tails 1873.0)
release_b,9761956 (build of final_9761956; signoff run --release -j 4),signoff,0.0169,0.000,0.0120,0,0,,SIGNOFF FAIL 28 passed; failed bench coverage mutants gatesim only (old_heads 1011.0 and arrival_tails 1873.0)
pick_count_rtl,cb357a0 and 69c25ee (make -f mk/sim.mk regress and the twelve runs),bench,,,,,,,"cb357a0: +test=visits +seed=13 cases 5 to 7 fail (14 errors); 69c25ee: pass, also at GROUPS = 1024 on a scratch copy; 32 workload seeds worst arrival 1005.0; old_heads 1011.0 and arrival_tails 1873.0 unchanged; see pick_count.rst"
pick_count_probes,cb357a0 and 140e57f (probe build of the twelve runs),bench,,,,,,,"copies between a pick and its first copy beyond the count: cb357a0 up to 510, 586 picks over the limit of 4 in 10 of 12 runs; 140e57f up to 4, none over"
pick_count_a_first,69c25ee (revision A from synthesis to GDS; flow without the last pass),6_final,-0.016,-0.156,0.011,0,0,,"GRT -20 ps (no overflow); route -28.1 ps extracted; ECO slew buffer on the pick's clear net 102 ps; final -15.9 ps; see pick_count.rst"
pick_count_a,5ffce11 (revision A's last pass on pick_count_a_first's ECO database),6_final,0.017,0.000,0.012,0,0,,"last pass: -15.9 to +17.5 ps with 104 cells to SLVT, 6 hold buffers, 12 nets rerouted; utilization 49.33%; SLVT 0.74%; chains 6 x 1376 and 2 x 1377"
pick_count_b,69c25ee (revision B from revision A's netlist; last pass rerun at 5ffce11),6_final,0.018,0.000,0.012,0,0,,"ECO -15.4 to -1.4 ps; last pass +18.5 ps with 32 cells to SLVT, 3 hold buffers; first run of the pass stopped (script edited while it ran) and was rerun; utilization 54.75%; SLVT 0.97%"
pick_count_a_signoff,7fb9cee (build of pick_count_a; signoff run -j 7 --record),signoff,0.0175,0.000,0.0120,0,0,,"SIGNOFF OPEN 26 passed; open bench coverage mutants gatesim on the listed old_heads and bank runs only; faults 4 of 4; slew 0.276 ns; IR VDD 1.444%; port skew 32 ps; power 128.0 mW"
pick_count_b_signoff,7fb9cee (build of pick_count_b; signoff run -j 7 --record),signoff,0.0185,0.000,0.0117,0,0,,"SIGNOFF OPEN 27 passed; open bench coverage mutants gatesim on the listed old_heads and bank runs only; slew 0.307 ns; IR VDD 1.434%; port skew 35 ps; power 128.2 mW"
coverage_scratch_5ffce11,scratch copy of 5ffce11 (old_heads window out of the copy figure; arrival_tails out of the arrival figure),signoff --only design bench coverage mutants,,,,,,,"runs, coverage and mutants items pass (the four pending rows fail as nothing fails under them): lines 99.58% (1416 of 1422) branches 99.19% (611 of 616); mutants 30 of 30 and control 20 of 20"
ci_08dc3ac,08dc3ac (fresh clone; .ci/run with an empty HOME and CI_THREADS=6),3_place,,,,,,,"6 passed, 0 failed, 15 minutes while other runs shared the machine"
pick_count_own_checks,7fb9cee (builds of pick_count_a and pick_count_b),own checks,,,,,,,"every own check and its damaged case passed on both revisions: flow, scan (6 x 1376 and 2 x 1377), targets, clock, four-state, views, lane trial 64 of 64, and B's fixed edges (166 pins equal, north order, reserved tracks)"
rebuild_7fb9cee,7fb9cee (clean clone; make REVISION=a build/hessle_mre/3_5_scan_stitch.odb and make -j2 revision-a revision-b from an empty build folder),6_final,0.017 (A) / 0.018 (B),0.000,0.012 (A) / 0.012 (B),0,0,,"6_final.v and 6_final.def of both revisions equal byte for byte to pick_count_a and pick_count_b, and the 20 text views equal to views/a and views/b; sign-off not run on the clone"
