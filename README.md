# Hessle-MRE

Hessle-MRE is the multicast replication engine of one 400GbE egress port in an
edge router's egress traffic manager. The packet buffer announces each packet
with a notification that names its multicast group; the engine queues it on the
group's session queue, a replication server links each session's new packets
to every interface of the group's 256-bit fan-out row in batches, one interface
per cycle, and the egress scheduler pulls one packet per request. A buffer
pointer goes back to the packet buffer after its last copy. The block is
written in SystemVerilog for ASAP7 at 900 MHz, flat, with 512 groups, 1,024
packet handles, 1,024 batch descriptors and 18 SRAM macros.

![Placed layout of revision A, run closure_a: macros grey with their pin edges red, flip-flops green, logic blue](doc/images/hessle_mre_place.png)

The specification is `doc/interface.rst` (ports, registers, ordering and
performance), the plan `doc/plan.rst` (units, pipeline, memories, floorplan and
clocking), the integration notes `doc/integration.rst`, the design review
table `doc/design_review.rst` and the protocol models `doc/models.rst`.
Pictures of the routed layouts are `doc/images/hessle_mre_routed.png`
(revision A, run `closure_a`) and `doc/images/hessle_mre_b_routed.png`
(revision B, run `closure_b4`); `doc/images/hessle_mre_eco1_routed.png` (run
`eco1_a`) and `doc/images/hessle_mre_b_eco1_routed.png` (run `eco1_b`) show
the ECO levels with their new cells in red, drawn by `make eco-picture`
(`flow/eco_picture.py`).

## Targets and results

Two outlines are built from one netlist. Revision A is the base outline;
revision B lowers the north edge for a larger north neighbour and keeps the
west, east and south edges. Release 1.2 adds functional ECO 1 to each
revision's routed database, which gives two more levels, A ECO 1
(`hessle_mre_eco1`) and B ECO 1 (`hessle_mre_b_eco1`).

The base figures come from the runs `closure_a` and `closure_b4` (RTL frozen
at 0027907, revision A laid out at 94a571f, revision B at e76fc0e with its
last pass at a365837, `make signoff SIGNOFF_FLAGS=--record` at a365837).
Run `release12_base` rebuilt both bases from an empty build folder at
69ab080, revision A's final netlist byte for byte and revision B's with
the same slacks, and `signoff run` on
revision A gave the same figures (run `release12_a_signoff`). The A ECO 1
figures come from run `eco1_a` (built at 961884a on the bases of
`release12_base`) and its sign-off `eco1_a_signoff` at 6d63623, and the
B ECO 1 figures from run `eco1_b` (built at 7a134f4 on the bases of `release12_base`) and its sign-off `eco1_b_signoff` at 0955cd3. `runs/closure_a.rst`, `runs/closure_b.rst`
and `runs/eco1.rst` give the stages, `runs/signoff.csv` the sign-off figures
and `runs/runs.csv` every run.

| target | specification | revision A | revision B | A ECO 1 | B ECO 1 | checked by |
|---|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty, every mode | 1.111 ns (900 MHz), no negative slack | +0.0125 ns | +0.0171 ns | +0.0198 ns | +0.0206 ns | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty, every mode | no negative slack | +0.0106 ns | +0.0091 ns (+0.0016 ns in run `closure_b2`, before the last pass) | +0.0120 ns | +0.0113 ns | sign-off `slack` |
| slew and capacitance | Liberty's and the SDC's limits | worst slew 0.296 ns (0.32), load 16.9 fF (23.0) | worst slew 0.318 ns (0.32), load 13.4 fF (23.0) | worst slew 0.299 ns, load 18.2 fF | worst slew 0.315 ns, load 15.0 fF | sign-off `electrical` |
| clock skew at port registers, clock slew | 56 ps, 60 ps | 32 ps at SS, 41 ps at TT | 28 ps at SS, 37 ps at TT (70.2 ps in run `closure_b`, before the clock-leaf split) | 33 ps at SS, 41 ps at TT | 28 ps at SS, 37 ps at TT | sign-off `clocks` |
| IR drop, static, typical corner | 2.5% per rail | VDD 1.445%, VSS 1.194% | VDD 1.434%, VSS 1.304% | VDD 1.445%, VSS 1.194% | VDD 1.434%, VSS 1.305% | sign-off `ir` |
| routing, DRC, LVS | no violation | none; DRC beyond the stock classes none; LVS clean | none; DRC beyond the stock classes none; LVS clean | the same | the same | sign-off |
| equivalence with synthesis, with the RTL | proved | pass, pass | pass against revision A's synthesis, pass | pass against the patched synthesis, pass against the patched RTL | pass against the patched synthesis, pass against the patched RTL | sign-off `equiv`, `rtl` |
| frozen logic, ports and pin order against revision A | unchanged | (base) | no change in logic, ports or pin order | | | sign-off `frozen` |
| frozen ports, pins, pin order, outline and placement against the level's base | unchanged but for the listed cells | | | no change but the 154 removed and 17 moved cells listed | no change but the 129 removed and 17 moved cells listed | sign-off `frozen` |
| size of the change: cells added, removed, moved; nets rerouted | at most 900, 160, 40; 2,500 (`doc/plan.rst`, Functional ECO 1) | | | 591, 154, 17; 1,895 | 600, 129, 17; 1,812 | sign-off `goals` |
| copy rate | at most 1,000 cycles per 1,000 copies | 1000.0, but 1039.5 in the empty_polls window and 1011.0 in the old_heads window (open after three trials) | same netlist | 1000.0 with the empty_polls window; 1011.0 in the old_heads window, a run of its own (review R8-9, open) | as A ECO 1 | bench |
| transmit rate | at most 1,000 cycles per 1,000 packets | 1000.0 in its windows; not measured in the old_heads and empty_polls windows, where 39 and none of 2,383 requests are refused | same netlist | 1000.0 in its windows | 1000.0 in its windows | bench |
| arrival rate | at most 1,500 cycles per 1,000 notifications | 1670.0 in the arrival_tails window, where 172 arrivals link into the loaded record bank (review R8-8, open); 1175.5 in the bank_hog window with one record bank loaded; 1000.0 to 1002.5 elsewhere | same netlist | as revision A: 1670.0 in the arrival_tails window (open) | as revision A: 1670.0 in the arrival_tails window (open) | bench |
| arrival and transmit latency, idle engine | at most 13 and 9 cycles | 11 and 5 | same netlist | 11 and 5 | 11 and 5 | bench `+test=latency` |
| size | about 48,000 cells at the chosen GROUPS | 48,064 logic cells at GROUPS = 512 at the first synthesis; 65,593 cells now, 10,464 registers | same netlist | 66,057 cells in the patched synthesis, 10,464 registers | 66,057 cells in the patched synthesis, 10,464 registers | `groups_sizing`, sign-off `size` |
| utilization | 48% (A), 53% (B) | 47.92% | 53.22% | 48.01% | 53.33% | `make target-check` |
| outline | A 1.2:1; B the same width, south edge and origin | core 235.01 x 195.48 um, die 239.33 x 199.80 um (47,818 um2) | core 235.01 x 176.04 um, die 239.33 x 180.36 um (43,165 um2) | as revision A | as revision B | sign-off `goals`, `make target-check` |
| fixed edges of B | west, east and south pins, north pin order and M7 tracks as A's | | 166 pins equal, 114 north pins in order, 1,247 reserved tracks equal; a copy with one pin moved one track is rejected | | the same: 166 pins equal, 114 north pins in order, 1,247 reserved tracks equal | `make fixed-edge-check` |
| SLVT share | at most 32% of cells | 0.31% | 0.71% | 0.74% | 0.99% | `make target-check` |
| scan | eight chains by strip, equal within one flip-flop | 8 chains of 1,308; every chain shifts | revision A's 8 chains of 1,308; every chain shifts | the same; every chain shifts | the same; every chain shifts | `make scan-check` |
| no unknown control output after reset | four-state simulation | 21 outputs known | 21 outputs known | 21 outputs known | 21 outputs known | `make four-state` |
| hand-off views | abstract with the M7 lanes and antenna areas, models per corner with early and late arcs and design rules, pin file | built and checked | built and checked | built, checked and committed (`views/a_eco1/`) | built, checked and committed (`views/b_eco1/`) | `make views-check`, sign-off `rebuilt` |
| M7 lanes usable by a chip router | 64 buses over the block on reserved tracks, no violation | OpenROAD's global router gives the lanes no capacity; with guides along the tracks, 0 violations and 64 of 64 on reserved tracks (committed abstract, `make signoff` at a365837) | same, 0 violations, 64 of 64 | 64 of 64 | 64 of 64 | `make lane-trial` |
| testbench coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | stopped by the failing run (open); 99.56% and 99.16%, 30 of 30 and 20 of 20 with the old_heads and empty_polls windows left out of the copy figure (scratch copy of afb8990) | same netlist | stopped by the listed runs (open); 99.56% and 99.16%, 30 of 30 and 20 of 20 on a scratch copy of the patched sources without the old_heads run; the mutant that reads the bank again is caught (`faults`) | as A ECO 1; the mutant that reads the bank again is caught (`faults`) | sign-off `coverage`, `mutants`, `faults` |
| power (estimate, typical-only SRAM views) | none | 126.8 mW at TT on the workload run | 126.9 mW | 127.0 mW | 127.1 mW | sign-off `power` |

## Status

The block is **not signed off**. `make signoff SIGNOFF_FLAGS=--record` at
a365837 ends `SIGNOFF OPEN` for revision A (25 checks pass) and for revision
B (26 pass). Every layout, timing, clock and power check passes on both. The
four open checks, bench, coverage, mutants and gatesim, are held by one
throughput miss of the RTL in `+test=fanout256 +seed=4` (reviews R8-9 and
R8-10), which three trials did not close (`runs/old_heads.rst`).
`signoff run --release` at the same commit, which allows nothing open,
ends `SIGNOFF FAIL` on both (A 26 passed, B 27 passed), failed only on those
four checks. Every own check passes on both revisions in the same run, the
lane trial among them, and each is seen to fail on its damaged case. The
arrival_tails phase of `+test=bank`, added after that run, fails the arrival
limit (review R8-8), and sign-off has not been run with it. The
release note is `doc/release-1.1.rst`, and
`doc/release-1.0.rst` is the one before.

Release 1.2, functional ECO 1, is **in progress** (`doc/plan.rst`,
Functional ECO 1; `doc/release-1.2.rst`). What stands:

* The patch `eco/eco1_empty_interface.patch` passes the empty_polls window
  on the patched RTL (1,039.5 to 1,000.0 copy cycles per 1,000). The patched
  bench fails only `+test=old_heads +seed=4` (1011.0, review R8-9) and
  `+test=bank +seed=6` (1670.0, review R8-8). Coverage and mutants on a
  scratch copy of the patched sources: 99.56% and 99.16%, 30 of 30 and 20 of
  20.
* Revision A's ECO level (run `eco1_a`, built at 961884a on the bases that
  run `release12_base` rebuilt from an empty build folder at 69ab080) ends
  `SIGNOFF OPEN` with 27 checks passed (run `eco1_a_signoff` at 6d63623):
  open are only bench, coverage, mutants and gatesim, on the two listed
  runs. Setup +0.0198 ns, hold +0.0120 ns; `frozen` passes with its 171
  listed cells; the goals on the change's size are met; every own check of
  the level passes. Its views are in `views/a_eco1/`.
* Revision B's ECO level (run `eco1_b`, built at 7a134f4 on the same
  bases, with two free sites beside each new cell) ends `SIGNOFF OPEN` with 27 checks passed and only bench, coverage, mutants and gatesim open, on the two listed runs; setup +0.0206 ns, hold +0.0113 ns; `frozen` passes with its 146 listed cells and the goals on the change's size are met (run
  `eco1_b_signoff` at 0955cd3). Every own check of the level passes, `make
  fixed-edge-check` against revision A among them. Its views are in
  `views/b_eco1/`.
* A second `make signoff SIGNOFF_FLAGS=--record` from an empty build folder
  started at 961884a rebuilt revision A's base byte for byte again
  (`6_final.v` sha256 78d67139); it was still building revision B's base
  when this state was committed.

Open for release 1.2:

* `make signoff` has not run through all four levels from an empty build
  folder at one commit. On this machine it takes about 7.5 hours (bases
  about 4, ECO levels about 2, four sign-off runs about 1.5), and no run of
  that length has finished yet.
* `signoff run --release` has not been run on any level of release 1.2.
  With the listed runs open it cannot pass.

Release 1.1's databases and views stay the hand-off until these are closed.

RTL freeze: the RTL under `rtl/` is frozen at commit 0027907, after the two
throughput fixes that the closure allowed (records kept out of a bank that the
transmit is loading, and a freed descriptor's queued link dropped); their
reasons are the failing runs `bank_hog` and `+test=workload +seed=8`. The
outline stays as set at the first freeze (a917c88).

Closed:

* Both throughput misses of the earlier freeze (`doc/design_review.rst`, S4
  and S6): the bank_hog window ran at 1640.5 cycles per 1,000 arrivals and
  `+test=workload +seed=8` at 1000.4 copy cycles per 1,000. The workload run
  now gives 1000.0, and 32 workload seeds in `make -f mk/sim.mk regress` give
  at worst 1000.0 copy, 1000.0 transmit and 1004.6 arrival cycles per 1,000.
* IR drop: 1.445% on VDD after the grid was given an M8 strap over every M6
  strap and four times the M6-M8 cuts (`runs/closure_trial.rst`).
* Hold at its causes: scan chains stitched one clock branch after another and
  ten macros clocked two tree levels early cut the misses before repair from
  772 to 162 at macro inputs and from 399 to 60 at scan inputs in mode `func`.
* `make four-state` passes, `scan_out[4]` included.
* Revision B from revision A's netlist, pins, placement and chains, with its
  own sign-off configuration, a frozen check against revision A and the
  fixed-edge check.
* Hand-off views of both outlines, with their check (`doc/integration.rst`).
* Revision B's clock slew: 70.2 ps at TT on 11 register clock pins in run
  `closure_b`, from clock leaves that stood about 75 um from their
  flip-flops. B's ECO now splits such a leaf in two, and run `closure_b2`
  reads 36.9 ps (`runs/closure_b.rst`).
* The arrival rate under one loaded record bank: the bank_hog window now
  places all its hog packets in one bank, which the transmit reads in 1,834
  of 2,351 cycles, and gives 1175.5 cycles per 1,000 (review S4). `make -f
  mk/sim.mk probes` confirms that all 24 hog packets lie there, and the
  sign-off run at 37a558f ran it on the RTL and both netlists. Arrivals that
  link into the loaded bank are still open (below).

* Revision B's hold margin: +1.6 ps at FF in run `closure_b2`, whose ECO
  repaired hold on parasitics extracted before its clock-leaf split. A last
  pass now extracts the routed database again, swaps the data cells of paths
  under 15 ps of setup margin to SLVT and repairs hold to the margin of
  12 ps. Run `closure_b4` reads +9.1 ps of hold and +17.1 ps of setup
  (`runs/closure_b.rst`).
* Hand-off views that a chip team can integrate: early and late
  clock-to-output in every model, with an early model beside each corner's
  model for OpenSTA, design rules and input capacitances, and antenna areas
  on every pin of the abstract (`runs/views_models.rst`).
* The M7 lanes: the abstract obstructs each block track on its own, and 64
  buses cross either outline on the reserved tracks with no detailed-route
  violation (`make lane-trial`, `runs/lane_trial.rst`).

Open, each with its row in `signoff/pending`:

* `+test=fanout256 +seed=4` fails in two windows. In the empty_polls window
  copies run at 1039.5 cycles per 1,000 while requests for 32 empty
  interfaces read their sentinel words in the bank that a run of links goes
  into (review R8-10). In the old_heads window they run at 1011.0 while the
  transmit reads old descriptor words of that bank (review R8-9), and 39 of
  the window's 2,383 transmit requests are refused. In both the bank's link
  queue fills and the copy waits. Three changes were tried and measured
  (`runs/old_heads.rst`): 31 link entries pass the old_heads window at 30%
  more cells but not the empty_polls window (1027.4, scratch), holding
  requests moves the loss to the transmit, and skipping the read for an
  empty interface removes only the empty_polls part. With four single-port
  descriptor macros the copy figure needs a bound on the scheduler that the
  specification does not give, so the miss stays listed. The same run fails
  on both netlists (`gatesim`), and coverage and mutants cannot run while it
  fails.
* `+test=bank +seed=6` fails in the arrival_tails window at 1670.0 cycles per
  1,000 arrivals (review R8-8). The window opens with one notification for
  each of 172 sessions whose tails lie in the record bank that the transmit
  is loading. Each of them links into that bank, a read and a write-back in
  cycles that the transmit leaves free, so the run goes at about 8.7 cycles
  an arrival (`runs/arrival_tails.rst`). The RTL is frozen, and the
  specification bounds neither how many sessions have their tails in the
  loaded bank nor the order of their notifications. The gate-level rows of
  this run are listed without a gate-level run.

Open without a pending row, since no check of the project fails on them:

* OpenROAD's global router gives the reserved M7 lanes no capacity, because
  it widens each obstruction of a block by the layer's largest spacing and
  copies the M6 obstruction onto M7. The lane trial therefore routes the
  buses with guides along the reserved tracks, and a chip built with
  OpenROAD needs such guides (`doc/integration.rst`).
* Revision B keeps revision A's chains on `closure_b2`'s placement, whose
  direct hops add up to 98,065 um against 32,690 um in A. A placement that
  only legalizes A's scaled places kept the hops at 32,358 um and saved 12%
  of the wire, but missed setup after its last pass (-1.6 ps with the whole worst
  path in SLVT) and was dropped (run `closure_b3`, `runs/closure_b.rst`).
* The early clock-to-output arcs reuse the late arcs' transition tables,
  setup and hold at the inputs are single figures, and the antenna areas rest
  on the cell layouts alone, since the kit has no antenna rules.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the Python reference model's tests, the flow through placement, `signoff run
--early` on the placed database, and the project's floorplan check together
with the damaged case that it must reject. Other targets:

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/hessle_mre/`, each redone when the content of its inputs or settings changes (seven threads, `THREADS` in `flow/settings.mk`) |
| `make flow-check`, `make flow-check-bad` | floorplan and scan targets held on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scan`, `make cts`, `make route`, `make eco`, `make gds` | back-end stages after placement; `make eco` repairs setup, hold and slew on the routed database |
| `make scan-check`, `make clock-check` | chain shift check; insertion delay and skew by clock and corner |
| `make target-check`, `make four-state` | utilization, SLVT share, aspect ratio and pin edges; four-state simulation of the final netlist (Icarus) |
| `make views`, `make views-check`, `make views-check-bad` | hand-off views of a routed revision into `build/hessle_mre/views/` (`REVISION=b` for `build/hessle_mre_b/views/`): abstract, pin file, Liberty and SPEF by corner, SDC by mode, netlist, manifest with the GDS; the check of abstract, pin file and models against the database, and its damaged case |
| `make views-commit` | copies the text views to `views/a/` (`views/b/` with `REVISION=b`) |
| `make signoff` | both revisions to GDS and their views, then `signoff run` on each and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make REVISION=b ...` | any target for revision B, in `build/hessle_mre_b/`, from revision A's netlist, pins, placement and chains (`flow/revision_b.mk`) |
| `make outline-b` | revision B's core height for 53% from revision A's final database |
| `make fixed-edge-check`, `make fixed-edge-check-bad` | revision B's west, east and south pins, north pin order and M7 tracks against revision A's final database, and a copy with one pin moved by one track that it must reject |
| `make b-placement-report` | revision B's cells against their scaled places in revision A's placement, and the scan hop wire of both revisions (`B_REPORT_DB` picks B's database, the final one by default) |
| `make lane-trial`, `make lane-trial-bad` | 64 M7 nets routed across the committed abstract (`REVISION=b` for revision B) in a chip database as wide as the block, with guides along the reserved tracks, since OpenROAD's global router gives the lanes no capacity (`runs/lane_trial.rst`); the 1.0 abstract, which it must reject |
| `make -f mk/sim.mk regress` | the twelve testbench runs under Verilator, outside sign-off, then `+test=workload` for seeds 1 to 32 with the worst copy, transmit and arrival figures held to the goals (about 20 s) |
| `make -f mk/sim.mk probes` | eight of the runs with `tb/hessle_mre_probes.sv` bound in, which checks the bank queues against a shadow of every handle and descriptor and confirms that the directed phases reach their cases |
| `make -f mk/model.mk model` | the Murphi models (needs Debian's `rumur`; about six minutes, outside CI) |

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off. It also uses Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout's Python module, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` needs Rumur and `make four-state` needs Icarus Verilog, both from
Debian's packages (`rumur`, `iverilog`).
