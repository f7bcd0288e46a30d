Trials on the old_heads copy miss
=================================

Branch ``rtl10``: three changes to the RTL that was frozen at 53e82c8 (the RTL
of main at 7b24ec4 is the same), each run with the bench of 7b24ec4 plus a
scratch count of the transmit in the old_heads window. None of them is merged.
The patches against main are in ``runs/old_heads/``.

The miss is review R8-9. In the old_heads phase of ``+test=fanout256
+seed=4`` a run of 32 copies links into descriptor bank 0 while the transmit
reads 32 words of bank 0 written before the run. Bank 0 is one single-port
macro, so it is asked for about two accesses a cycle. Its link queue (10
entries, the copy's room test stops at 9) fills and the copy waits. The window
gives 1,011.0 cycles per 1,000 copies against the limit of 1,000. The scratch
count shows that the transmit also loses in this window, which the bench does
not measure there. The scheduler offers a request in every one of the 2,383
window cycles and 39 are refused, every one by descriptor pool pressure: the
32 freed bank-0 heads overflow bank 0's recycle FIFO, and their list pushes
wait for bank cycles that the transmit and the link queue hold.

Attempts
--------

**1. Deeper link queues** (commit 6fd7caf). ``LINK_DEPTH`` of the descriptor
store was swept, keeping the room test at depth minus 2. The window reaches
1,000.0 at 31 entries, where the probes find bank 0's queue at 29 of 31. The
probes' shadow queue had to grow from 16 to 32 entries to follow it.

.. list-table::
   :header-rows: 1

   * - entries
     - old_heads (cycles per 1,000 copies)
     - requests refused in the window
     - cells (``make synth``)
     - cell area (um2)
   * - 10 (main)
     - 1,011.0
     - 39
     - 65,611
     - 8,410.1
   * - 16
     - 1,008.4
     - 34
     - 70,727
     - 9,112.2
   * - 24
     - 1,005.0
     - 26
     - 78,593
     - 10,166.2
   * - 26, 28, 30
     - 1,004.2, 1,003.4, 1,001.3
     - 24, 23, 14
     - not run
     - not run
   * - 31
     - 1,000.0
     - 11
     - 85,559
     - 11,058.3
   * - 32
     - 1,000.0
     - 11
     - 86,399
     - 11,175.7
   * - 40
     - 1,000.0
     - 11
     - 92,099
     - 12,110.3

An entry costs about 950 cells over the four banks between 10 and 40 entries,
not the 340 that the plan gives (its own figures of 65,611 and 66,982 cells
for 10 and 11 entries are 1,371 for one entry, about 340 a bank). Deeper
queues also leave the 11 refused requests, since the pool pressure does not
depend on the depth.

A depth D covers a run in which up to about D links into bank X meet
transmit reads of older words of X. It covers no bound that the specification
sets. Requests for empty interfaces read their head word (review R8-10), and a
scheduler can send them to heads in X for as long as it likes. Bank X then
never has a free cycle, every link into X stays queued, and no depth is
enough. The scratch plusarg ``+old_heads_polls`` shows it: the 32 old
interfaces take no batch and are asked for three times each, and the window
gives 1,039.5 on main and still 1,027.4 with 31 entries. Without those reads
(attempt 3), the tails of X and the linked words of X waiting for the transmit
are different descriptors among the 256 of bank X, so a run in which every
cycle has both lasts at most 128 cycles. We did not work out a bound for runs
that interleave with other traffic. Sizing for 128 entries would add over
100,000 cells, more than the block has now.

**2. Links ahead of the transmit** (commit 034878a, depth 10). A bank whose
queue holds 4 or more entries lowers ``eg_req_ready`` through
``request_room``, one register later, so that a gap in transmit reads reaches
the banks. The transmit learns the bank of a request only from its head read,
so every request stops. The old_heads window then runs at 1,000.0 with 37
refused requests, and the probes find bank 0's queue at 8 of 10. The loss has
moved to the transmit: workload seeds 14, 19, 20 and 26 fail at 1,000.4
transmit cycles per 1,000. A hold at 6 entries (scratch, bench of 53e82c8)
keeps the sweep passing and leaves old_heads at 1,001.3.

**3. No bank read for an empty interface** (commit 09811f8, depth 10). The
head stage looks up the successor bit of an exhausted head on a third port of
the successor map and reads the bank only when it is set. A bit that a copy
sets in the same cycle reaches the interface stage while its link is still
queued, so the word comes through the existing forward. This removes the
reads of R8-10 but none of the old_heads reads, which are of linked words, and
old_heads stays at 1,011.0. With ``+old_heads_polls`` it gives 1,000.0 and
refuses no request.

Attempts 1 and 3 together (scratch, not committed, not synthesized) pass the
regress and give 1,000.0 in both forms of the window, with 11 refused requests
in old_heads and none with ``+old_heads_polls``.

Other ideas were worked on paper only. A room test per bank would not help,
because every copy of the run links into bank 0. Letting later copies pass a
waiting one needs a buffer of waiting copies that costs about as much per
entry as a link queue entry, and it helps only when work for other banks is
queued behind the run. The allocation cannot help, because the run links
into tails placed before it. A 1R1W descriptor macro would take the link and
the read in one cycle, but the requirements fix the descriptor memories as
four 256x32 macros, and the floorplan is signed off.

Results
-------

``make -f mk/sim.mk regress`` runs every design.json entry and workload seeds
1 to 32. ``make -f mk/sim.mk probes`` checks the directed cases.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - old_heads (copies, refused requests)
     - other runs
     - cells
     - verdict
   * - none (main)
     - 
     - 1,011.0, 39
     - all other runs pass, polls variant 1,039.5
     - 65,611
     - the miss
   * - 1
     - 31 link entries a bank
     - 1,000.0, 11
     - regress and probes pass, polls variant 1,027.4
     - 85,559
     - passes this schedule only, at 30% more cells
   * - 2
     - hold requests at 4 queued links
     - 1,000.0, 37
     - workload seeds 14, 19, 20, 26 fail (transmit 1,000.4), probes miss
       dead_links
     - 65,992
     - moves the loss to the transmit
   * - 3
     - no bank read for an empty interface
     - 1,011.0, 39
     - regress passes apart from old_heads, polls variant 1,000.0, probes miss
       dead_links
     - 67,541
     - removes R8-10 only

Both probe misses are of the dead_links case, whose requests for empty
interfaces must keep bank 0 busy. Attempt 2 drains the bank between them and
attempt 3 does not read it, so that test would need a new way to hold the
bank. A simulator build took 45 to 60 s, a regress about 20 s after it, the
probes about 50 s, and a synthesis 57 to 91 s.

None of the attempts holds for every schedule that the specification allows
at a cost the frozen block can take. Attempt 1 adds about 2,650 um2 of cells
to outlines fixed at 48% and 53% utilization and still fails with requests for
empty interfaces. Attempt 3 is sound on its own and closes the unbounded part
of the argument, but it does not touch R8-9. The miss therefore stays listed.
Closing it needs either a bound in the specification on how many older words
of one bank the scheduler reads during a run of links into that bank, or
descriptor memories with separate read and write ports.

Not run: static timing of any attempt (the deeper queue widens the forward
mux on the descriptor read loop, and attempt 3 puts a 1,024-bit lookup in
front of the bank enable), gate-level simulation, coverage and mutants, the
Murphi models (attempt 3 changes when the successor bit is read), and
synthesis of 26, 28 and 30 entries. The depth sweep, the regress at 32 and 40
entries and the hold at 6 were run with the bench of 53e82c8 (regress passed
at 32 and 40). Its old_heads window gives the same figures as the bench of
7b24ec4 at 10 and 31 entries, but its workload runs differ slightly.
