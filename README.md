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

![Placed layout, revision A: macros grey with their pin edges red, flip-flops green, logic blue](doc/images/hessle_mre_place.png)

The specification is `doc/interface.rst` (ports, registers, ordering and
performance), the plan `doc/plan.rst` (units, pipeline, memories, floorplan and
clocking), the integration notes `doc/integration.rst`, the design review
table `doc/design_review.rst` and the protocol models `doc/models.rst`. A
picture of the routed layout is `doc/images/hessle_mre_routed.png`.

## Targets and results

The figures come from the second pass after its ECO (run `second_pass_eco`:
RTL frozen at a917c88, flow of 5c6645b and 9fd1c28 with the ECO stage of
1ec438c, sign-off at 8bc892c) unless another run is named; `runs/runs.csv` lists every run and `runs/signoff.csv` holds the
sign-off figures.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty, every mode | 1.111 ns (900 MHz), no negative slack | +0.0035 ns, func and shift, SS, TT and FF | `second_pass_eco` sign-off |
| hold at FF and SS, 8 ps uncertainty, every mode | no negative slack | +0.0040 ns | `second_pass_eco` sign-off |
| copy rate | at most 1,000 cycles per 1,000 copies | **1011.0 in the old_heads window of `+test=fanout256` (open, listed)**; 1000.0 in every other run, workload seeds 1 to 32 included | bench and `make -f mk/sim.mk regress` at 0027907 |
| transmit rate | at most 1,000 cycles per 1,000 packets | 1000.0 in every run that measures it | bench, `second_pass_eco` |
| arrival rate | at most 1,500 cycles per 1,000 notifications | 1000.0 in the bank_hog window (1640.5 on the frozen RTL), which no longer loads one record bank (listed); at most 1004.6 elsewhere | bench and `make -f mk/sim.mk regress` at 0027907 |
| arrival latency, idle engine | at most 13 cycles | 11 | bench `+test=latency` |
| transmit latency | at most 9 cycles | 5 | bench `+test=latency` |
| size | about 48,000 cells at the chosen GROUPS | 48,064 logic cells at GROUPS = 512 at the first synthesis; 57,170 logic cells now (63,571 with buffers and ties), 10,136 registers | `groups_sizing`, `second_pass_eco` |
| outline | 1.2:1, 48% utilization, set at RTL freeze | core 235.01 x 195.48 um (1.202), die 239.33 x 199.80 um; 47.37% routed | `make target-check` |
| SLVT share | at most 32% of cells | 0.36% (242 of 67,160) | `make target-check` |
| pin edges | packet buffer west, scheduler east, AXI north, clock, reset and scan south | all 280 pins on their edges | `make target-check` |
| M7 reservation, keep-outs, macro orientation | as in the plan | held | `make flow-check`, CI |
| clock tree | rooted at the south `clk` pin, macros on the register tree | mean insertion 331 ps (registers), 352 ps (macros), skew 60 ps and 22 ps at SS; `clk_axi` 329 ps, skew 10 ps | `make clock-check` |
| scan | eight chains by strip, equal within one flip-flop | 8 chains of 1,267; every chain shifts | `make scan-check` |
| no unknown control output after reset | four-state simulation | all but `scan_out[4]` (listed) | `make four-state` |
| IR drop | 2.5% per rail | **2.52% on VDD (open, listed)**, 2.04% on VSS; macro power is an estimate | `second_pass_eco` sign-off |
| routing, DRC, LVS | no violation | 0 router markers, 0 DRC markers beyond the classes that stock blocks break, LVS clean | `second_pass_eco` sign-off |
| testbench coverage | 90% of lines and branches | not measured on the present bench, which fails `+test=fanout256` (listed); 99.56% of lines and 99.16% of branches with the old_heads window left uncounted in a scratch copy | `signoff run --only lock,design,bench,mutants,coverage` |
| mutants | 26 of 30 overall, 14 of 20 in control | not measured on the present bench (as above); 30 of 30 and 20 of 20 in the same scratch copy | `signoff run --only lock,design,bench,mutants,coverage` |
| power (estimate, typical-only SRAM views) | none | 126.5 mW at TT on the workload run, 107 mW of it in the macros | `second_pass_eco` sign-off |

## Status

The block is **not signed off**. The whole `signoff run` of the second pass
after its ECO ends `SIGNOFF OPEN`: 27 checks pass, among them setup and hold
in both modes at every corner with extracted parasitics, routing, DRC, LVS,
gate-level simulation, equivalence and crossings, and the static IR drop on
VDD (2.52% against 2.5%) is open and listed. The pass was built stage by stage
in a worktree; `make signoff` has not yet been run whole from a clean
checkout.

RTL freeze: the RTL under `rtl/` is frozen again at commit 0027907, after the
two throughput fixes that the closure allowed (records kept out of a bank that
the transmit is loading, and a freed descriptor's queued link dropped); their
reasons are the failing runs `bank_hog` and `+test=workload +seed=8`. The
outline stays as set at the first freeze (a917c88). From here on an RTL change
needs a reason from a report, a review finding or a failing test, written in
its commit.

Closed:

* RTL of every unit at full size (GROUPS = 512, 18 macros). The twelve
  testbench runs of 8bc892c pass on the frozen RTL, on the synthesized
  netlist and on the final netlist (gatesim). All runs of the present bench
  but `+test=fanout256` (`old_heads_copy`) and the regress sweep pass on the
  RTL of 0027907; gatesim has not been run on it.
* Two throughput misses of the frozen RTL, fixed in the RTL after the freeze
  (`doc/design_review.rst`, S4 and S6): arrivals while the transmit reads
  one record bank (`+test=bank +seed=6`, 1640.5 cycles per 1,000, now
  1000.0) and copies when interface tails cluster in one descriptor bank
  (`+test=workload +seed=8`, 1000.4, now 1000.0). The routed figures in the
  table come from the frozen RTL, and the layout has to be rebuilt from the
  changed one, which synthesizes to 65,611 cells against 63,589 (`make
  synth`).
* Murphi models of the unit messages, the interface-queue pipeline and the
  session pipeline (`make -f mk/model.mk model`), with 13 planted rule breaks
  caught.
* The second review's cases (doc/design_review.rst, S1 to S5): `eg_reset`
  added for a core reset with requests outstanding; the `eg_act` order, the
  link race and the M7 rule for the abstract hold or are written down.
* Revision A routed to GDS with the whole sign-off run; every check that
  failed is listed in `signoff/pending`.

Open, each with its row in `signoff/pending`:

* `hessle_mre:ir:drop/VDD`: 2.52% at the session tail register file; the
  next floorplan joins M8 to M6 with more via stacks or tightens the M8 pitch.
* `four_state_scan_out4`: `scan_out[4]` is unknown after reset in the second
  pass; chain ends are chosen by a stricter rule from the next build on.
* `limits_cells`: the locked limits give `cells = 96000`, twice the
  specification's estimate of about 48,000, and GROUPS was sized against
  48,000.
* `old_heads_copy`: `+test=fanout256` fails. Copies run at 1011.0 cycles per
  1,000 while the transmit reads old descriptor words of the bank that a run
  of links goes into (review R8-9), which the plan admits and the
  specification does not exclude.
* `bank_hog_window`: the bank_hog window of `+test=bank` no longer loads one
  record bank, so its 1000.0 does not show the arrival rate under that load,
  and `make -f mk/sim.mk probes` fails on its precondition.

The hand-off views (GDS, LEF, pin file, Liberty and SPEF by corner, SDC by
mode, netlist) are built by `make views` and checked by `make views-check`.
The copies in `views/a/` come from the routed database of the trial build
`trialA` (`runs/views_trialA.rst`), not from the second pass above, and are
rebuilt from the run that is handed over. Revision B is not built yet.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the Python reference model's tests, the flow through placement, `signoff run
--early` on the placed database, and the project's floorplan check together
with the damaged case that it must reject. Other targets:

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/hessle_mre/`, each redone when its inputs change |
| `make flow-check`, `make flow-check-bad` | floorplan and scan targets held on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scan`, `make cts`, `make route`, `make eco`, `make gds` | back-end stages after placement; `make eco` repairs setup, hold and slew on the routed database |
| `make scan-check`, `make clock-check` | chain shift check; insertion delay and skew by clock and corner |
| `make target-check`, `make four-state` | utilization, SLVT share, aspect ratio and pin edges; four-state simulation of the final netlist (Icarus) |
| `make views`, `make views-check`, `make views-check-bad` | hand-off views of a routed revision into `build/hessle_mre/views/` (`REVISION=b` for `build/hessle_mre_b/views/`): abstract, pin file, Liberty and SPEF by corner, SDC by mode, netlist, manifest with the GDS; the check of abstract, pin file and models against the database, and its damaged case |
| `make views-commit` | copies the text views to `views/a/` (`views/b/` with `REVISION=b`) |
| `make signoff` | both revisions to GDS and their views, then `signoff run` on each and the project's own checks |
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
