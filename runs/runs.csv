run,commit-or-worktree,stage reached,WNS_ns,TNS_ns,hold_ns,overflow,drc,area_um2,note
first_place,worktree (RTL of design.json),3_place,-0.243,-219.374,-0.009,0.0995,,19860,206 x 172 outline; 56.1% utilization; see first_place.rst
placement_traps,worktree (development netlist not kept),3_place,,,,0.1000,,,GPL-0305 with instance halos and DPL-0036 with partial blockages; see placement_traps.rst
constraint_checks,worktree (development netlist not kept),3_place,,,,,,,stoi on split bus ports and unconstrained reset synchronizer inputs; see constraint_checks.rst
early_constraints,worktree (RTL of design.json),3_place,,,,,,,signoff --early: exceptions fixed; sdc waits for [[timing.port]] entries; see early_constraints.rst
groups_sizing,a0591a5,1_synth,,,,,,6867,GROUPS 256/512/768/1024: 45610/48064/51017/53677 logic cells; 512 nearest 48000; see groups_sizing.rst
trial2,b4b9585,3_place,-0.282,-294.753,-0.008,,,21132,queues pools deepened: +8.6k cells; all violations through the descriptor store; see trial2_place.rst
