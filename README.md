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

![Placed layout, revision A](doc/images/hessle_mre_place.png)

The specification is `doc/interface.rst` (ports, registers, ordering and
performance), the plan `doc/plan.rst` (units, pipeline, memories, floorplan and
clocking), the integration notes `doc/integration.rst`, the design review
table `doc/design_review.rst` and the protocol models `doc/models.rst`.

## Targets and results

Figures come from the runs named beside them; `runs/runs.csv` lists every run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, no negative slack | placed, ideal clocks: WNS -0.032 ns, TNS -0.898 ns (placement goal: no worse than -0.055 ns, 5% of the period); not yet routed and signed off | `ci_308cf89`, 308cf89 |
| hold at FF, 8 ps uncertainty | no negative slack | placed, ideal clocks: -0.010 ns | `ci_308cf89`, 308cf89 |
| copy rate | at most 1,000 cycles per 1,000 copies | 1000.0 in every run that measures it | bench, `ci_308cf89`, 308cf89 |
| transmit rate | at most 1,000 cycles per 1,000 packets | 1000.0 in every run that measures it | bench, `ci_308cf89`, 308cf89 |
| arrival rate | at most 1,500 cycles per 1,000 notifications | at most 1000.4 | bench, `ci_308cf89`, 308cf89 |
| arrival latency, idle engine | at most 13 cycles | 11 | bench `+test=latency`, `ci_308cf89`, 308cf89 |
| transmit latency | at most 9 cycles | 5 | bench `+test=latency`, `ci_308cf89`, 308cf89 |
| size | about 48,000 cells at the chosen GROUPS | 48,064 logic cells at GROUPS = 512 (first synthesis); 55,459 now | `groups_sizing`, a0591a5 and b4b9585 |
| outline | 1.2:1, 48% utilization, set at RTL freeze | estimated 226 x 188 um core, 49.3% placed; RTL not frozen yet | `ci_308cf89`, 308cf89 |
| SLVT share | at most 32% of cells | 0% (LVT only so far) | `ci_308cf89`, 308cf89 |
| testbench coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | `signoff --only coverage`, 308cf89 |
| mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30, 20 of 20 | `ci_308cf89`, 308cf89 |
| pin edges, M7 reservation, macro orientation, keep-outs | as in the plan | held by `make flow-check` | `ci_308cf89`, 308cf89 |
| clock tree | rooted at the south `clk` pin, macros on the register tree | after the tree: mean insertion 369 ps (registers) and 390 ps (macros), skew 77 ps and 57 ps at SS; setup -0.341 ns at clock-gate enables, hold -0.128 ns, not closed | `cts_308cf89`, 308cf89 |
| scan | eight chains by strip, equal within one flip-flop | stitched by position; `scripts/check_scan.py` shifts through every chain | `scan_stitch`, first placement |
| IR drop, DRC, LVS, routed timing, power | as in `signoff/hessle_mre.limits.toml` | not run yet | |

## Status

RTL freeze: the RTL under `rtl/` is frozen at commit a917c88, and the outline
was set with it (core 235.01 x 195.48 um, die 239.33 x 199.80 um, for 48%
utilization on the routed database; `doc/plan.rst`, Outline). From here on an
RTL change needs a reason from a report, a review finding or a failing test,
written in its commit.

The RTL, the testbench, the protocol models and the flow through placement
are complete for revision A, and the back-end stages (scan stitching, clock
tree, repair, routing, GDS) are written and have run through the clock tree on
the present placement. The block is **not signed off**: timing after the tree,
routing, GDS and a whole `signoff run` are still open, as are the RTL freeze,
the outline for 48% and revision B.

Closed:

* RTL of every unit at full size (GROUPS = 512, 18 macros); all twelve
  testbench runs pass on the RTL with every throughput and latency figure
  within its limit.
* Murphi models of the unit messages, the interface-queue pipeline and the
  session pipeline pass (`make -f mk/model.mk model`, about six minutes), and
  each of 13 planted rule breaks is caught.
* Mutation: 29 of 30 and 20 of 20 caught. The survivor (`!core_ready` stuck
  at 0 in `transmit_hold`) cannot change any output, because both
  initialization counters finish on the same edge.
* Constraints by mode pass `signoff run --early` on the placed database.
* Placed setup slack at the slow corner is within 5% of the period.

Open (the sign-off command's own items will go to `signoff/pending` after the
first whole run):

* timing after the clock tree (clock-gate enables of the successor map, hold
  repair), routing, GDS and the whole sign-off run;
* the outline at RTL freeze and revision B with its hand-off views;
* `limits_cells` in `signoff/pending`: the locked limits give `cells = 96000`,
  twice the specification's estimate of about 48,000, and GROUPS was sized
  against 48,000.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the
Python reference model's tests, the flow through placement, `signoff run
--early` on the placed database, and the project's floorplan check together
with the damaged case that it must reject. Other targets:

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/hessle_mre/`, each redone when its inputs change |
| `make flow-check`, `make flow-check-bad` | floorplan and scan targets held on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scan`, `make cts`, `make route`, `make gds` | back-end stages after placement |
| `make scan-check`, `make clock-check` | chain shift check; insertion delay and skew by clock and corner |
| `make target-check`, `make four-state` | utilization, SLVT share, aspect ratio and pin edges; four-state simulation of the final netlist (Icarus) |
| `make signoff` | everything to GDS, then `signoff run signoff/hessle_mre.toml` and the project's own checks |
| `make -f mk/sim.mk regress` | the twelve testbench runs under Verilator, outside sign-off |
| `make -f mk/model.mk model` | the Murphi models (needs Debian's `rumur`; about six minutes, outside CI) |

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off. It also uses Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout's Python module, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` needs Rumur and `make four-state` needs Icarus Verilog, both from
Debian's packages (`rumur`, `iverilog`).
