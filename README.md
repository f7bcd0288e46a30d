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

TARGETS_TABLE

## Status

STATUS_TEXT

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
| `make -f mk/sim.mk regress` | the twelve testbench runs under Verilator, outside sign-off |
| `make -f mk/model.mk model` | the Murphi models (needs Debian's `rumur`; about six minutes, outside CI) |

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off. It also uses Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout's Python module, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` needs Rumur from Debian's packages.
