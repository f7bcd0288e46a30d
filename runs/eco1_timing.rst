Functional ECO 1: timing before the committed run
================================================

The patched copy (patch of 9f02be1, RTL part unchanged since 68d34e5) was
synthesized with the frozen settings (``make REVISION=a ECO=eco1
build/hessle_mre_eco1/1_synth.v``, 66,075 cells against 65,611 for the frozen
RTL). Its difference against revision A's final database is 52 changed
endpoints and 523 new cells (``runs/eco_diff.rst``). Before the committed
run we applied that change to a copy of release 1.1's revision A database,
legalized the new cells with every base cell locked, routed the touched nets
and timed the changed paths on extracted parasitics (trial ``eco1_trial``,
worktree of 5d2d538, four threads, ``scripts/eco_paths.tcl``).

The form
--------

The plan decides the bank read from the request interface's non-empty flag,
which is 256 to 1 from the head stage's interface register and adds no
flip-flop (review ECO1-1). The form of the old_heads trials, the head
descriptor indexing the 1,024-bit successor map, was not synthesized again.
No form with a register was needed, so scan and the clock tree stay as they
are.

First trial: no buffering
-------------------------

The synthesized netlist has no buffers, and the difference copies its gates as
they are. The 256-to-1 select hangs 123 loads on each bit of
``head_interface`` and 122 on the inverter that the database already had
beside it. Every changed endpoint missed by 0.87 to 1.18 ns at SS::

    u_queues/u_transmit/head_interface[2]$_DFF_P_/QN   fanout 123, 83.4 fF, slew 1,052 ps, 468 ps
    _073260_/Y (INVx1)                                 fanout 122, 84.0 fF, slew 1,038 ps, 712 ps
    ... ten gates of the select, eco_cell_377 (fanout 32), eco_cell_379 (fanout 15)
    g_bank[0].u_descriptor_ram/.../addr_in[1]          slack -1,178.9 ps

The logic of the select itself is ten gates of 30 to 45 ps. The miss is the
load on the register, not the depth of the lookup.

Second trial: buffering and sizing before the route
---------------------------------------------------

The route stage (``flow/eco1_route.py``) now repairs the new logic on
placement estimates before it legalizes the new cells. Every net that the
change left alone is held with ``set_dont_touch``, so buffers go only on the
touched nets and only cells on them are sized. Holding the base cells as well
stopped the buffering at their load pins (ODB-1211), and pin swaps had to be
left out, since they disconnect pins of held nets (ODB-0372).

====================================  ===========  =================
step                                  worst setup  change
====================================  ===========  =================
applied, placement estimates          -1,334.5 ps
``repair_design``                     -237.1 ps    31 buffers on 9 nets, 4 cells sized
``repair_timing``, 20 ps margin       +21.1 ps     283 cells sized (214 to SLVT, 69 up), 7 buffers
====================================  ===========  =================

After the buffering the worst path is revision A's own bank grant loop, from
``read_bank_q`` through the bank select to the address and enable of the
descriptor macros. The ECO adds its AND with the flag at the end of that loop
(``eco1_cell_379``, a NOR2 whose output drives the address and enable
selection of bank 0 through two buffers), about 120 ps before sizing. The flag
select from ``head_interface`` arrives early and is not on it.

The committed run's figures after routing, extraction and repair are in
``runs/eco1.rst``.
