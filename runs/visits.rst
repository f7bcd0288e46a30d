Visits picked ahead of their copies, readies at the core reset
==============================================================

Runs ``visits_rtl`` and ``reset_edge_rtl``: the bench runs ``+test=visits
+seed=13`` and ``+test=reset_edge +seed=14`` (``make -f mk/sim.mk sim``) on
the RTL before the fix (7117706, release 1.2's RTL with functional ECO 1
applied) and after it (b1144a8, then c08eb05), and ``make -f mk/sim.mk
regress`` on each.

Cause
-----

``mre_visit`` allowed a pick whenever its four-entry batch queue would have
room, and the session head read in the cycle after a pick takes the batch.
The batch then waited in that queue and in the interface picker's next-row
register while the rows ahead of it were copied, and the group picker picked
the same group again as soon as a new packet made it active. A burst of 20
notifications to one group of fan-out 32 became six visits of two to four
packets each:

.. code-block:: text

   ERROR cycle 731: 20 notifications to group 88 (fan-out 32) accepted over 20 cycles made 192 copies,
     6 visits with batches of 2, 4, 4, 4, 4, 2 packets; expected 64 copies, two visits
   ERROR cycle 3325: group 43 (fan-out 1) got its eg_act 194 cycles after its notification was accepted,
     with group 88 (weight 1, fan-out 32) notified every 5 cycles; at most 77 expected
   ERROR cycle 9902: after group 462 the groups were visited in the order 238, 0, 511; expected 511, 0, 238

``arrival_hold`` and ``transmit_hold`` in ``hessle_mre`` took the core's
readiness from ``eg_reset`` alone, which is set on the third ``clk`` edge
after ``rst_n`` falls. The synchronized reset falls one edge earlier, so both
readies were still high on the edge at which the reset cleared the logic
behind them, and a notification and a request were taken and lost at every
core reset:

.. code-block:: text

   ERROR cycle 460: pb_ntf_ready is 1 and eg_req_ready 1 at the third edge after rst_n fell,
     at which the core reset acts, and a notification and a request were taken there
   ERROR cycle 2637: 8 notifications and 8 requests were taken in 8 core resets at the edge at
     which the reset acts or later, neither queued, dropped nor answered

Fix
---

The visit now allows a pick only while at most three copies lie ahead of it:
the copies left in the interface picker's two rows, the queued batches, and
the visits in the pick and head stages. The first fix (b1144a8) counted each
of those two visits as one copy, since its row has not been read yet. A pick
one or two cycles after a long row's pick then found that group inactive (its
packets just taken) and moved the pointer on, so a group of weight 4 made runs
of two visits:

.. code-block:: text

   ERROR cycle 4704: group 0's run starting 48 cycles after the response of its WEIGHT write to 4
     made 2 visits; expected 4

The group picker now keeps a bit per group, learnt from each visit, that
tells whether the group's row has more than three interfaces, and a visit of
such a group counts as four copies until its row lands (c08eb05). The bits are
cleared by a core reset, and a group's first visit sets its bit again.

A batch whose row read found no room at the pick stage waited in the queue
before, which cost a cycle that picks this late can no longer hide (the
fanout256 window fell to 1,003.8 cycles per 1,000 copies). It now reads its
row from the head stage when there is room then.

``core_ready`` now includes the synchronized reset, so both readies, group
accesses and ``STATUS.READY`` fall on edge 2 and rise as before, when
``eg_reset`` falls.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 7117706
     - c08eb05
   * - burst of 20 to one group of fan-out 32: visits, copies
     - 6, 192
     - 2, 64
   * - 20 notifications one every 2 and every 12 cycles: visits
     - 8 and 13
     - 3 and 9
   * - fan-out-1 group behind a group of fan-out 32: cycles to ``eg_act``
     - 194
     - 36, 31 and 22 (at most 77)
   * - weight written to 1 and 4: visits in the next run
     - 4 after a write to 1
     - 1, 4, 1, 4
   * - order after group 462
     - 238, 0, 511
     - 511, 0, 238
   * - readies high at the edge at which the core reset acts
     - 8 of 8 resets
     - none
   * - old_heads window (copies, cycles per 1,000)
     - 1,011.0
     - 1,011.0
   * - arrival_tails window (arrivals, cycles per 1,000)
     - 1,670.0
     - 1,873.0
   * - fanout1, fanout256, empty_polls, workload windows (copies)
     - 1,000.0
     - 1,000.0
   * - 32 workload seeds, worst arrival figure
     - 1,004.6
     - 1,004.6
   * - arrival and transmit latency at an idle engine
     - 11 and 5
     - 11 and 5

Two directed phases lost their cases with the late picks, and the bench now
builds them again (``runs/arrival_tails.rst``). In old_heads the run group was
picked only after the wide groups numbered between it and the first wide
group, so the requests for the old words went out before the run's links. In
arrival_tails only one wide row waits at a time, and the round robin visited
160 tail and holder sessions before their arrivals. The wide groups of both
phases now take consecutive numbers, and the reserve loop's bound is 641
packets. With both cases reached again (``make -f mk/sim.mk probes``, every
precondition confirmed), old_heads gives 1,011.0 as before (review R8-9), and
arrival_tails 1,873.0, higher than before because its 221 links now come in
one unbroken run (review R8-8). Both stay listed misses.

Not checked here: the runs at GROUPS = 1,024 (the bench takes GROUPS from the
design), and the netlists, which sign-off simulates.
