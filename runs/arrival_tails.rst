Arrivals linking into the loaded record bank
============================================

Run ``arrival_tails`` is the new arrival_tails phase of ``+test=bank
+seed=6``, the directed test of review R8-8, on the RTL frozen at 0027907
with the testbench of 2a7240a. It was run with ``make -f mk/sim.mk regress``
and ``make -f mk/sim.mk probes``. The window misses the arrival limit of
1,500 cycles per 1,000 notifications (``bench_max_arrival_cycles_per_k`` in
``signoff/hessle_mre.limits.toml``), so the bank run now ends ``BENCH FAIL``
and is listed in ``signoff/pending``.

The case
--------

The plan (``doc/plan.rst``, Record banks under transmit load) keeps new
records out of a bank that the transmit is loading, but a link goes to the
bank of the session's tail, which the arrival does not choose. Each link is a
read and a write-back of the tail record, two cycles that the transmit leaves
free. With the bank read in three cycles of four, that is one link in eight
cycles, and the bank's three link entries carry a run of three. A longer run
of arrivals whose tails all lie in the loaded bank makes the arrival wait.

The phase builds that run. After a core reset it places 32 hog packets of 128
copies on handles of record bank 0, as the bank_hog phase does, and links
them to their interfaces. A tail stays in bank 0 only while its session
waits for a visit, so we then stop the copy: reserve packets, one batch each,
take every free descriptor, and eight wide groups wait for descriptors in the
interface picker and the visit queue, which stops the picks. Reserve
packets in bank 0 are then requested to make room there, and 172 sessions
get one packet each in bank 0, dealt in turn with holder packets in banks 1
to 3 until those are full. The number of tails is set by the reserve in
banks 1 to 3, whose handles must take the new records of the run. The hog drain then reads bank 0 one interface after
another in 78 of 100 request slots. The rest go to the reserve in banks 1 to
3, whose freed handles take the new records, or stay empty. The window of
2,000 notifications, one offered in every cycle, opens with one notification
for each of the 172 sessions and then goes on with notifications for a
disabled group, because no handle comes back while the visits are stopped.

Results
-------

From the bench and the probe build (``build/sim/probes/bank.log``)::

    INFO arrival_tails: 172 tails placed, 158, 158, 158 holders dealt to banks 1 to 3
    INFO arrival_tails window 127316 to 130656: 2000 arrivals, 1670.0 cycles per 1,000
    INFO arrival_tails window: hog packets sent in 2605 of 3340 cycles (78.0%), at most 918 packets unresolved
    INFO arrival_tails run: the last of 172 tail arrivals accepted 1487 cycles after the first, 8695.9 cycles per 1,000
    ERROR cycle 139281: arrivals took 1670.0 cycles per 1,000, above the limit of 1500
    PROBE arrival_tails tails: 172 packets, 172, 0, 0, 0 in record banks 0 to 3
    PROBE arrival_tails window: 171 links behind a tail in record bank 0, longest run 92, 2 runs of more than three; the bank read by the transmit in 2605 and busy in 3340 of 3340 cycles, its link entries all held in 1365
    PRECONDITION arrival_tails: confirmed, the 172 tails share record bank 0 and the hog packets bank 0; ...

.. list-table::
   :header-rows: 1

   * - window
     - arrivals
     - cycles
     - cycles per 1,000
   * - bank_hog (unchanged)
     - 2,000
     - 2,351
     - 1,175.5
   * - arrival_tails, whole window
     - 2,000
     - 3,340
     - 1,670.0
   * - arrival_tails, the run (171 arrivals after the first)
     - 171
     - 1,487
     - 8,695.9
   * - arrival_tails, the drops after the run
     - 1,829
     - 1,853
     - 1,013.1

One of the 172 arrivals did not link. A freed descriptor completed a wide row
during the run, so one pick got through and took one of the sessions before
its arrival. The run is therefore counted as two runs, of 92 and 79 links.
The rest of the bank run is unchanged: the bank_hog window still gives
1,175.5, and the probe's shadow checks find no error in the whole run.

Cause
-----

The arrivals of the run wait on the record buffer of bank 0
(``rtl/mre_record_buffer.sv``). The record store accepts a record only while
the tail bank has a free link entry (``record_ready`` in
``rtl/mre_record_store.sv``), and the buffer holds three. An entry leaves only
after its read and its write-back, and the bank serves them only in cycles
without a transmit read, which owns the bank in its cycle. Bank 0 had 735
such cycles in the window, and the 171 links needed 342 of them, so the run
went at about one arrival in 8.7 cycles, as the plan estimates. The waiting
arrival holds the enqueue stage in session order, and every notification
behind it waits, drops included. The link entries were all held in 1,365 of
the window's cycles.

Steering cannot help, because each tail was placed before the load began.
Deeper link entries only move the wait later in a run of this length. The
run alone costs 1,487 cycles, so even with every other notification a drop
taken in one cycle, a window of 2,000 arrivals stays at about 1,660. With
such drops around them, the limit allows about 130 of these links in one
window. The specification claims the arrival figure while the scheduler
drains one interface after another, and it bounds neither the number of
sessions with tails in the loaded bank nor the order of their notifications,
so the two disagree. The RTL was not changed.

Bad input
---------

The probe check was run on a scratch copy of 2a7240a whose tails are dealt
to bank 1 instead of bank 0 (one line of the phase changed). It fails, as it
must::

    PROBE arrival_tails tails: 158 packets, 0, 158, 0, 0 in record banks 0 to 3
    PROBE arrival_tails window: 0 links behind a tail in record bank 0, longest run 0, 0 runs of more than three; ...
    PRECONDITION arrival_tails: not reached, the 158 tails share record bank 1 and the hog packets bank 0; ...

The run of that copy took 385 cycles for 157 arrivals after the first, since
its links went to a bank that the transmit was not loading. Its window is not
a valid figure, because the handles ran short in most of its cycles.

Not run
-------

Gate-level simulation, coverage and mutants were not run with the new phase,
and neither was ``make signoff``. The netlists are proved equivalent to the
RTL, so the same miss is expected there, and ``signoff/pending`` lists it for
both levels. Only seed 6, the bank run's seed in ``design.json``, was run.

Preconditions on the RTL of b1144a8
-----------------------------------

Commit b1144a8 lets the visit pick a group only while at most three copies
lie ahead of it. Before, picks ran up to six visits ahead. On that RTL the
bench of b1144a8 no longer reached the arrival_tails case, and the old_heads
phase of ``+test=old_heads +seed=4`` no longer reached its own::

    ERROR cycle 117423: arrival_tails: 512 reserve packets linked, and descriptors are left
    INFO arrival_tails window 129156 to 132113: 2000 arrivals, 1478.5 cycles per 1,000
    PROBE arrival_tails window: 134 links behind a tail in record bank 0, longest run 21, 8 runs of more than three; ...
    PRECONDITION old_heads: not reached, descriptor bank 0's link queue full in 0 cycles of the window; ...

We counted descriptors and visits in a scratch copy of the bench. Two things
had changed in the setup of arrival_tails.

* The hog packets were linked in two batches of 128 copies instead of three,
  because the hog group is picked fewer times while its rows wait for
  descriptors. That left 512 free descriptors, which the 512 reserve packets took
  exactly, so the reserve loop never met the packet that is not linked. The
  descriptors were exhausted, but the bench could not tell.
* The wide groups no longer stopped the picks. Before, all of them were picked
  ahead and waited in the visit queue, so every freed descriptor went to a
  wide row. Now one wide row waits at a time and the other seven stay in the
  active set. Once that row was linked, the round robin went on from its group
  number and took the tail and holder sessions that followed it (160 in the
  window) before their arrivals. Only 134 of the 222 tail arrivals linked into
  bank 0, so 1,478.5 was not a figure of the case.

In old_heads the run group is now picked only as the first wide row ends, when
the twelve other wide groups are active too. The round robin took the wide
groups numbered between the first one and the run group ahead of it, so the
32 requests for the old interfaces, which wait at most 1,000 cycles for the
run, were sent before any of its links.

The fix is in the bench alone. The reserve loop now allows every free
descriptor and one more (641 packets, since at least one hog batch is linked).
The eight wide groups take consecutive group numbers, so the round robin takes
them in turn, and their rows hold about 2,000 copies while the phase can free
no more than the 768 descriptors above the sentinels. The phase now reports
an error if the tail interface sees an ``eg_act`` before the window closes,
which a scratch copy with randomly numbered wide groups triggers (window
1,732.0). The old_heads phase numbers its groups in increasing order as first
wide group, run group, then the other twelve. This also restores the timing of
the empty_polls phase, which shares the code.

Results on the RTL of b1144a8, from ``make -f mk/sim.mk probes`` and
``+test=bank +seed=6``::

    INFO arrival_tails: 221 tails placed, 126, 126, 126 holders dealt to banks 1 to 3
    INFO arrival_tails window 129166 to 132912: 2000 arrivals, 1873.0 cycles per 1,000
    INFO arrival_tails window: hog packets sent in 2922 of 3746 cycles (78.0%), at most 918 packets unresolved
    INFO arrival_tails run: the last of 221 tail arrivals accepted 1941 cycles after the first, 8822.7 cycles per 1,000
    ERROR cycle 141215: arrivals took 1873.0 cycles per 1,000, above the limit of 1500
    PROBE arrival_tails window: 221 links behind a tail in record bank 0, longest run 221, 1 runs of more than three; the bank read by the transmit in 2922 and busy in 3746 of 3746 cycles, its link entries all held in 1770
    PRECONDITION arrival_tails: confirmed, the 221 tails share record bank 0 and the hog packets bank 0; ...
    PRECONDITION old_heads: confirmed, descriptor bank 0's link queue full in 24 cycles of the window; while it held the copy, the bank was read for 0 empty interfaces and 23 linked words

.. list-table::
   :header-rows: 1

   * - window
     - RTL 7117706, bench of b1144a8
     - RTL b1144a8, bench of b1144a8
     - RTL b1144a8, this bench
   * - arrival_tails (limit 1,500)
     - 1,670.0, 171 of 172 linked
     - 1,478.5, 134 of 222 linked, case not reached
     - 1,873.0, 221 of 221 linked
   * - bank_hog
     - 1,175.5
     - 1,177.0
     - 1,177.0
   * - old_heads (limit 1,000)
     - 1,011.0, queue full in 24 cycles
     - 1,001.7, queue at most 9 of 10
     - 1,011.0, queue full in 24 cycles
   * - empty_polls (limit 1,000)
     - 1,000.0, 67 asks
     - 1,000.0, 53 asks
     - 1,000.0, 67 asks

All 14 preconditions of the probes are confirmed, and the probes still count
two failures, the ``BENCH FAIL`` of the bank and old_heads runs. The
arrival_tails window misses the limit by more than before, since its run is
now 221 links long and unbroken. It stays a miss of review R8-8, and the RTL
was not changed. Seeds 1 to 12 of ``+test=bank`` give 1,873.0 in
arrival_tails with no setup error, and 1,175.5 to 1,188.0 in bank_hog. Seeds
1 to 8 of ``+test=old_heads`` give 1,011.0. ``make -f mk/sim.mk regress``
fails only the bank and old_heads runs. Gate-level simulation, coverage,
mutants and ``make signoff`` were not run with this change; the sign-off runs
of ``runs/relayout.rst`` ran them later at 1,873.0.
