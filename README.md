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

![Placed layout of revision A, run relayout_a: macros grey with their pin edges red, flip-flops green, logic blue](doc/images/hessle_mre_place.png)

The specification is `doc/interface.rst` (ports, registers, ordering and
performance), the plan `doc/plan.rst` (units, pipeline, memories, floorplan and
clocking), the integration notes `doc/integration.rst`, the design review
table `doc/design_review.rst` and the protocol models `doc/models.rst`.
Pictures of the routed layouts are `doc/images/hessle_mre_routed.png`
(revision A, run `relayout_a`) and `doc/images/hessle_mre_b_routed.png`
(revision B, run `relayout_b`), drawn by `flow/layout_picture.py`.
`doc/images/hessle_mre_eco1_routed.png` and
`doc/images/hessle_mre_b_eco1_routed.png` show release 1.2's ECO levels with
their new cells in red.

## Targets and results

Two outlines are built from one netlist. Revision A is the base outline;
revision B lowers the north edge for a larger north neighbour and keeps the
west, east and south edges. Both are laid out from the RTL of 69c25ee, which
contains functional ECO 1 (review R8-10), the visit that picks its group when
its copies are about to start, counting every visit ahead of it
(`runs/visits.rst`, `runs/pick_count.rst`), and the readies that fall with the
synchronized core reset. Setup checks are derated by 5%
on cells and 10% on the SRAM macros, as the timing budget plans
(`doc/plan.rst`, One-cycle loops).

The figures come from `signoff run --record` (`make signoff-a` and `make
signoff-b`) at 7fb9cee on the layouts of runs `pick_count_a` and
`pick_count_b`, and the project's own checks on the same builds.
`runs/pick_count.rst` gives the stages, `runs/signoff.csv` the sign-off figures and `runs/runs.csv`
every run. No setup or hold figure in the table has a worst path that starts
or ends on a macro pin; the power figure rests on the macros' typical-only
timing and power views and is an estimate (`doc/plan.rst`, Estimates).

| target | specification | revision A | revision B | checked by |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV (10% on the macros, checks included), 33 ps uncertainty, every mode | 1.111 ns (900 MHz), no negative slack | +0.0175 ns, flip-flop to flip-flop in the interface picker | +0.0185 ns, flip-flop to flip-flop from the arrival to a record buffer | sign-off `slack` |
| hold at FF, TT and SS, 8 ps uncertainty, every mode | no negative slack | +0.0120 ns at FF, flip-flop to a scan input | +0.0117 ns at FF, flip-flop to flip-flop into the `eg_rsp` register | sign-off `slack` |
| slew and capacitance | Liberty's and the SDC's limits | worst slew 0.276 ns (0.32), load 14.4 fF (23.0) | worst slew 0.307 ns, load 16.2 fF | sign-off `electrical` |
| clock skew at port registers, clock slew | 56 ps, 60 ps | 32 ps at SS, 28 ps at TT | 35 ps at SS, 41 ps at TT | sign-off `clocks` |
| IR drop, static, typical corner | 2.5% per rail | VDD 1.444%, VSS 1.194% | VDD 1.434%, VSS 1.305% | sign-off `ir` |
| routing, DRC, LVS | no violation | none; DRC beyond the stock classes none; LVS clean | the same | sign-off |
| equivalence with synthesis, with the RTL | proved | pass, pass | pass against revision A's synthesis, pass | sign-off `equiv`, `rtl` |
| frozen logic, ports and pin order against revision A | unchanged | (base) | no change in logic, ports or pin order | sign-off `frozen` |
| copy rate | at most 1,000 cycles per 1,000 copies | 1000.0, but 1011.0 in the old_heads window (review R8-9, open) | same netlist | bench |
| transmit rate | at most 1,000 cycles per 1,000 packets | 1000.0 in its windows | same netlist | bench |
| arrival rate | at most 1,500 cycles per 1,000 notifications | 1873.0 in the arrival_tails window, where 221 arrivals link into the loaded record bank (review R8-8, open); 1180.5 in the bank_hog window; 1000.0 to 1005.0 elsewhere | same netlist | bench |
| arrival and transmit latency, idle engine | at most 13 and 9 cycles | 11 and 5 | same netlist | bench `+test=latency` |
| visits and readies at a core reset | a visit takes its group when its copies are about to start, at most eight cycles before its first copy while no copy waits; no transfer taken on the edge at which the reset acts | `+test=visits` (cases 1 to 7) and `+test=reset_edge` pass on the RTL and both netlists; in the probe build no pick comes more than four copies early (at most 7 copies between a pick and its first copy) | same netlist | bench, `gatesim`, `make -f mk/sim.mk probes` |
| size | about 48,000 cells at the chosen GROUPS | 48,064 logic cells at GROUPS = 512 at the first synthesis; 70,112 cells now, 11,010 registers | same netlist | `groups_sizing`, sign-off `size` |
| utilization | 48% (A), 53% (B) | 49.33% | 54.75% | `make target-check` |
| outline | A 1.2:1; B the same width, south edge and origin | core 235.01 x 195.48 um, die 239.33 x 199.80 um (47,818 um2) | core 235.01 x 176.04 um, die 239.33 x 180.36 um (43,165 um2) | sign-off `goals`, `make target-check` |
| fixed edges of B | west, east and south pins, north pin order and M7 tracks as A's | | 166 pins equal, 114 north pins in order, 1,247 reserved tracks equal; a copy with one pin moved one track is rejected | `make fixed-edge-check` |
| SLVT share | at most 32% of cells | 0.74% | 0.97% | `make target-check` |
| scan | eight chains by strip, equal within one flip-flop | 6 chains of 1,376 and 2 of 1,377; every chain shifts | revision A's chains; every chain shifts | `make scan-check` |
| no unknown control output after reset | four-state simulation | 21 outputs known | 21 outputs known | `make four-state` |
| hand-off views | abstract with the M7 lanes and antenna areas, models per corner with early and late arcs and design rules, pin file | built, checked and committed (`views/a/`) | built, checked and committed (`views/b/`) | `make views-check`, sign-off `rebuilt` |
| M7 lanes usable by a chip router | 64 buses over the block on reserved tracks, no violation | OpenROAD's global router gives the lanes no capacity; with guides along the tracks, 0 violations and 64 of 64 on reserved tracks | 0 violations, 64 of 64 | `make lane-trial` |
| testbench coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | stopped by the two failing runs (open); 99.58% and 99.19%, 30 of 30 and 20 of 20 on a scratch copy of 5ffce11 whose bench leaves the old_heads and arrival_tails windows out of the figures (run `coverage_scratch_5ffce11`) | same netlist | sign-off `coverage`, `mutants` |
| planted faults | each caught by the bench | the bank read for every exhausted head, picks ahead of their copies, long-row bits cleared by a core reset and readies that follow `eg_reset` alone, 4 of 4 | 4 of 4 | sign-off `faults` |
| power (estimate, typical-only SRAM views) | none | 128.0 mW at TT on the workload run | 128.2 mW | sign-off `power` |

## Status

The block is **not signed off**. `signoff run` ends `SIGNOFF OPEN` on
revision A (26 checks pass, run `pick_count_a_signoff`) and on revision B
(27 pass, run `pick_count_b_signoff`). Every layout,
timing, clock and power check passes. The four open checks, bench, coverage,
mutants and gatesim, are held by two throughput misses of the RTL, each with
its rows in `signoff/pending`:

* `+test=old_heads +seed=4` copies at 1011.0 cycles per 1,000 while the
  transmit reads old descriptor words of the bank that a run of links goes
  into, so the bank's link queue fills and the copy waits (review R8-9).
  Three changes were tried and measured (`runs/old_heads.rst`). With four
  single-port descriptor macros the figure needs a bound on the scheduler
  that the specification does not give.
* `+test=bank +seed=6` takes arrivals at 1873.0 cycles per 1,000 in the
  arrival_tails window, which opens with one notification for each of 221
  sessions whose tails lie in the record bank that the transmit is loading.
  Each links into that bank, a read and a write-back in cycles that the
  transmit leaves free, so the run goes at about 8.8 cycles an arrival
  (review R8-8, `runs/arrival_tails.rst`). The specification bounds neither
  how many sessions have their tails in the loaded bank nor the order of
  their notifications.

Both fail on the synthesized and the final netlists from every start as on
the RTL (`gatesim`), and coverage and mutants cannot run while they fail.
Every own check passes on both revisions: flow, scan, targets, clock,
four-state, views, the lane trial and, for revision B, the fixed edges, each
also seen to fail on its damaged case. Revision B's utilization, 54.75%, is
close to the top of its band (55%).

The layouts were built stage by stage, and revision A's stages from the last
pass on were run again after that pass was added to its flow
(`runs/pick_count.rst`). A clean clone of 7fb9cee then built both layouts
from an empty build folder, equal byte for byte (`6_final.v` and
`6_final.def`, run `rebuild_7fb9cee`). `signoff run --release` was not run
at this commit.
At 9761956 it ended `SIGNOFF FAIL` on both revisions, failed only on the
checks that the two listed runs hold (runs `release_a`, `release_b`).

Release 1.1 (`doc/release-1.1.rst`) ended `SIGNOFF OPEN` on the old_heads
miss and the empty-interface miss that functional ECO 1 removed. Release
1.2 applied that ECO to release 1.1's routed databases; its two ECO levels,
their flow, patch and sign-off configurations (`signoff/hessle_mre_eco1.toml`,
`signoff/hessle_mre_b_eco1.toml`) run at ffffdf6, outside the build and CI
(`doc/release-1.2.rst`). The views in `views/a/` and `views/b/` are now those
of the layouts above.

Closed:

* Visits picked a row or two ahead of their copies after a core reset, after
  a commit that grew a row, or while a queued row was landing, which left
  later arrivals to the next visit and cut the first round of weights
  (`runs/pick_count.rst`).
* Visits picked up to six visits ahead of their copies, which split a burst to
  one group into small batches, delayed other groups and read weights long
  before the visits they governed (`runs/visits.rst`).
* Readies that took a notification and a request on the edge at which the
  core reset cleared the logic behind them.
* Setup checks derated as the timing budget plans. OpenSTA had left them at
  their library values (`set_timing_derate -cell_check`).
* The empty-interface reads of review R8-10, by functional ECO 1, now in the
  RTL.
* Both throughput misses of the earlier freeze (`doc/design_review.rst`, S4
  and S6), IR drop on the M8 mesh (`runs/closure_trial.rst`), hold at its
  causes (chains by clock branch, ten macros clocked early), revision B from
  revision A's netlist, pins, placement and chains, and the hand-off views
  with their check.

Open without a pending row, since no check of the project fails on them:

* OpenROAD's global router gives the reserved M7 lanes no capacity, because
  it widens each obstruction of a block by the layer's largest spacing and
  copies the M6 obstruction onto M7. The lane trial therefore routes the
  buses with guides along the reserved tracks, and a chip built with
  OpenROAD needs such guides (`doc/integration.rst`).
* The early clock-to-output arcs reuse the late arcs' transition tables,
  setup and hold at the inputs are single figures, and the antenna areas rest
  on the cell layouts alone, since the kit has no antenna rules.
* Of the runs, only `+test=visits +seed=13` was simulated at GROUPS = 1,024,
  on a scratch copy of the RTL; the bench takes GROUPS from the design.
* A visit in flight whose row has two or three interfaces counts as one
  copy, so a take can lead its first copy by up to eight cycles rather than
  four (`doc/interface.rst`, Replication).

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
| `make -f mk/sim.mk probes` | eight of the runs with `tb/hessle_mre_probes.sv` bound in, which checks the bank queues against a shadow of every handle and descriptor, confirms that the directed phases reach their cases, and fails a run in which a pick comes more than four copies ahead of its count |
| `make -f mk/model.mk model` | the Murphi models (needs Debian's `rumur`; about six minutes, outside CI) |

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off. It also uses Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout's Python module, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` needs Rumur and `make four-state` needs Icarus Verilog, both from
Debian's packages (`rumur`, `iverilog`).
