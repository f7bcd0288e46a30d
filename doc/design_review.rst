Hessle-MRE design review
========================

The plan was first reviewed before any design work, from the requirements and
the plan alone. The review worked concrete cases
through the plan by hand, recomputed its budgets and reported only faults that
it could show with a failing case. The plan in ``doc/plan.rst`` carries each
fix below. A covering run is named by its plusargs in the testbench
(``tb/hessle_mre_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Interface 7 is exhausted at descriptor 300 when a one-packet batch is
       linked behind it. The next request reads slot 300 for the batch and
       slot 301 to learn whether it is the last. With the link write and a
       free that is four accesses per batch, which fills the four descriptor
       banks at one copy a cycle.
     - high
     - A 1,024-bit successor map in flip-flops. The copy sets the bit of the
       descriptor it links behind and clears the bit of the one it allocates.
       The descriptor word has no valid bit and is read only when a successor
       exists, so a batch costs one link write and one read.
     - ``+test=fanout1``, ``+test=same_interface``
   * - R2
     - After a core reset in mid-traffic, descriptor 256 from the never-used
       counter still holds an old link. The transmit follows it, sends stale
       packets and releases pointers twice. Power-up contents and recycled
       descriptors do the same.
     - high
     - The successor map of R1, reset to zero, so a descriptor word is read
       only after a link has written it.
     - ``+test=reset_core``, ``+test=latency``. The gate-level runs from
       random memory contents are not yet run
   * - R3
     - Handle 0 with a fan-out of 256 is sent to interfaces 0 to 255 in
       consecutive cycles and reads record bank 0 in each cycle, while 171
       arrivals need record writes and links in the same bank. The transmit
       or the arrivals fall far below rate.
     - high
     - A record cache in the transmit serves repeated reads of one handle and
       is invalidated when the handle is freed. A new packet takes a
       different bank from its session's previous packet. The budget is
       stated per bank.
     - ``+test=fanout256``, ``+test=bank``
   * - R4
     - In the same run each of the 256 transmits writes back the count of
       handle 0 and each of the 171 arrivals writes a new count, up to 427
       writes in 256 cycles on one write port.
     - high
     - The record holds the fan-out and the count memory holds copies sent,
       so only the transmit reads and writes it. The last copy writes the
       count back to zero. Initialization clears the counts.
     - ``+test=fanout256``
   * - R5
     - With the never-used counter taken before the recycle FIFO, the FIFO
       fills during the first 1,024 allocations and each later free becomes
       a record write, 3.67 accesses a cycle on four banks.
     - medium
     - Allocation takes the recycle FIFO first, then the counter, then the
       free list. Pushes and refills happen only on overflow or underflow and
       are in the budget.
     - ``+test=workload``, ``+test=exhaust``
   * - R6
     - Group 12 is enabled with an all-zero row. Its packets take handles
       that no copy releases, and after 1,024 of them (about 1,536 cycles)
       arrivals stop.
     - high
     - A group with a fan-out count of zero is treated as disabled, and the
       pointer is released at once without a handle.
     - ``+test=drops``
   * - R7
     - Word 1 of group 37's row is written, an arrival takes the count 4, and
       word 0 is refused as busy. Handle 12 is copied to eight interfaces
       with a count of 4, released early and reused. The busy check also
       misses arrivals in the pipeline, and a busy group cannot be
       changed.
     - high
     - A 256-bit staging register filled by eight writes and committed by one
       command that writes the row and its popcount together. The commit is
       refused while the group has queued packets, a visit in progress or an
       arrival in flight. Clearing a group enable is accepted at any time,
       and initialization clears the enables.
     - ``+test=config``, ``+test=exhaust``, and the model cases
       ``commit_arrivals`` and ``commit_visit`` (``doc/models.rst``)
   * - R8
     - With ``pb_rel_ready`` held low, requests are accepted until the
       release queue is full. Each transmit pushes its release three or more
       cycles after acceptance and drops push in parallel, so several
       pointers find no entry and are lost.
     - high
     - The readies fall when the free entries reach the number of releases
       still in flight (both producers, two pushes a cycle, the register
       stages), which the interface specification states as
       ``RELEASE_RESERVE``.
     - ``+test=backpressure``
   * - R9
     - The scheduler tracked ``eg_act`` and ``eg_rsp_last`` as strict
       alternation. A core reset discards a non-empty queue without an
       ``eg_rsp_last``, the next ``eg_act`` then reads as "empty", and the
       interface is not requested again.
     - medium
     - Set-and-clear tracking (``eg_act`` sets, ``eg_rsp_last`` and
       ``eg_rsp_empty`` clear). A core reset empties all interfaces, and a
       stale entry costs one request answered with ``eg_rsp_empty``.
     - ``+test=reset_core``
   * - R10
     - The LEF outlines of the 18 macros add up to 12,047 um2, not the
       11,830 um2 of their Liberty areas, so the core at 48% is nearer
       206 x 172 um.
     - low
     - The plan uses the LEF figure. The outline is computed at RTL freeze
       from the measured cell area.
     - utilization from the placement run, not yet run

The review also worked these through and found them sound: each word fits
its macro, the masked writes on the register files, the sentinel descriptor
that does not free a tail, arrival links only into a live session tail, packet
order per interface within a group, the transmit and copy loops, the 512-bit
and 256-bit pick loops, the latencies of 9 and 4 or 5 cycles (built as 11
and 5), the port budgets
against registered ports, ``clk_axi`` as a generated clock with single-cycle
crossings, scan flip-flops and clock gates in the kit, pin counts per edge,
the fit of revision B, the M7 reservation over the macros and the IR drop of
the macros.

Second round
------------

A second round worked five more cases through the plan once the RTL was
complete. Each case was read against the RTL cycle by cycle and, except for
the abstract, which is not built yet, given a directed testbench run of its
own, added as phases of existing runs. Two of them needed a change then,
and S4 a later one after the RTL freeze. S6 came from failing workload seeds
after the freeze. The run names are again testbench plusargs. ``make -f mk/sim.mk probes`` builds the
same runs with ``tb/hessle_mre_probes.sv`` bound into the design and confirms
that each phase reached its case, which the bench cannot see at the ports.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - 
     - case
     - severity
     - outcome
     - covered by
   * - S1
     - A copy makes interface 9 non-empty while a request for interface 9,
       ordered at the same interface stage or earlier, is still in the
       transmit pipeline. If that request's ``eg_rsp_empty`` or
       ``eg_rsp_last`` left after the copy's ``eg_act``, the scheduler would
       clear the interface after setting it and never ask for the packet.
     - high
     - Holds as built. Both pipelines run at fixed offsets with no stall after
       acceptance. A response leaves two cycles after its interface stage and
       ``eg_act`` two cycles after the copy's, so a response ordered no later
       than the copy leaves in the same cycle or earlier. A packet response
       ordered in the copy's own cycle sees the new successor and is not
       ``eg_rsp_last``. The rule is in the interface specification
       (Transmit).
     - the act_order phase of ``+test=same_interface``, passes. An
       ``eg_act`` one cycle earlier fails it
   * - S2
     - The arrival links a new packet behind a session tail whose record bank
       the transmit reads in every cycle, and the tail's handle is later freed
       and taken again.
     - high
     - Holds as built. The arrival links only in the cycle it sets the active
       bit, so the tail has not been taken by a visit yet. The link waits in
       the bank's record buffer, and every transmit read of the tail takes the
       newer next field from it. Freeing a handle drops its buffer entries and
       its cache entry, and every interface has read the record by then.
     - the link_busy_bank phase of ``+test=bank``, passes. Without the
       forward of link entries it fails. Since the fix of S4 a freed handle
       is taken again in a busy bank only when no other bank has one, so the
       reuse trials first make the stream's bank the only one with free
       handles, and ``make -f mk/sim.mk probes`` confirms that P's handle is
       taken again there
   * - S3
     - The plan had the M7 reservation as an obstruction in the abstract. The
       chip router would then keep its buses off exactly the reserved tracks
       and could route over the block's own M7 wires.
     - high
     - The plan now gives the rule for each view. The flow blocks every third
       track inside the block, and the abstract leaves those tracks open from
       edge to edge and obstructs the other two in three. A check that reads
       the LEF is added to the hand-off checks.
     - ``make views-check`` reads the M7 tracks from the abstract, and
       ``make views-check-bad`` closes one reserved track over 10 um
   * - S4
     - Sixteen packets of fan-out 256 all sit in one record bank, and the
       scheduler drains one interface at a time, so the transmit reads that
       bank in nearly every cycle for thousands of cycles. Every fourth new
       record and every link behind a packet in that bank waits for a free
       cycle, and the in-order arrival stops behind the first one that finds
       the bank's buffer full.
     - high
     - Fixed after the RTL freeze. Sixteen broadcast packets cannot show it
       over a window, because 1,024 descriptors less the 256 sentinels hold
       only 768 of their 4,096 batches at a time. The bank_hog phase instead
       places 24 packets of 128 copies in one bank before its window and
       drains their interfaces one after another. One notification in three
       is dropped so that the handles last the window of 2,000. Each record
       bank now keeps a two-bit count of transmit reads, and a bank read in
       most recent cycles is busy.
       The arrival takes a new handle from a bank that is neither busy nor the
       session's previous bank, then from any bank but the session's, then
       from that one. A link into the busy bank waits in the bank's three link
       entries, and a full queue makes the arrival wait in order
       (``doc/plan.rst``, Bank queues). Six link entries gave the same figure
       for 2,786 more cells in ``make synth``, measured in the earlier form
       of the window, which did not load one bank.
     - the bank_hog phase of ``+test=bank``: 1,175.5 cycles per 1,000 over
       the window of 2,000 arrivals while hog packets leave in 1,834 of its
       2,351 cycles (the earlier form of the phase gave 1,640.5 before
       steering), and 1,171.5 to 1,181.5 in seeds 1 to 12. The phase fails the
       run itself when hog packets leave in fewer than three cycles of four.
       Since steering keeps new records out of the loaded bank, the hog
       packets are placed before the window on handles of bank 0 that are
       the only free ones (``doc/plan.rst``, Record banks under transmit
       load). ``make -f mk/sim.mk probes`` confirms all 24 in bank 0, read
       by the transmit in 1,834 of the 2,351 cycles and busy in all of them.
       The same probe check was not reached on the earlier form of the phase,
       whose 59 hog packets lay 16, 13, 15 and 15 in the four banks
   * - S6
     - ``+test=workload +seed=8`` ran copies at 1,000.4 cycles per 1,000, and
       seeds 16 and 32 at 1,001.3. Earlier traffic left the tails of a run of
       interfaces mostly in one descriptor bank. A broadcast visit linked
       into that bank at nearly one a cycle while the transmit, a few
       interfaces behind, read words of the same bank, so each batch cost
       the bank a queued write and a read. The bank's link queue filled and
       the copy waited.
     - medium
     - Fixed after the RTL freeze. When the transmit frees a descriptor its
       queued link is dropped, and a dead entry leaves the queue without a
       bank access, so a batch read from the queue costs the bank the read
       alone. The queue holds 10 links per bank instead of 8. The allocation
       keeps its rule, because the links of a run go to tails placed before
       it. The plan gives the argument and the schedule that it does not
       bound (``doc/plan.rst``, Bank queues).
     - ``+test=workload +seed=8``: 1,000.0 (1,000.4 on the frozen RTL). The
       sweep of ``make -f mk/sim.mk regress`` over seeds 1 to 32: worst
       copy and transmit figures 1,000.0 (1,001.3 copy on the frozen RTL)
   * - S5
     - A core reset discards requests that the engine has accepted but not
       answered. The scheduler waits for their responses, and it still tracks
       interfaces that the reset emptied.
     - high
     - A new east output ``eg_reset``, high from the edge at which the core
       reset clears the transmit and copy pipelines until the initialization
       ends. Both readies are low under it, and no response or ``eg_act``
       leaves. The scheduler drops its outstanding requests and clears its
       interface set when it sees ``eg_reset`` high. This replaces the one
       empty request per stale interface of R9.
     - the reset_outstanding phase of ``+test=reset_core``, passes. A late ``eg_reset`` and a
       ``transmit_hold`` without it each fail it. The reference model's
       ``eg_reset`` cases pass

Third round
-----------

A third round read the requirements and an earlier version of the bank-queue
change (``doc/plan.rst``, Bank queues): records kept out of a bank that the
transmit is loading, deeper link queues, and a freed descriptor's queued link
dropped. The design that was built differs from that version. It keeps three
record link entries per bank, has ten descriptor link entries, drops a freed
descriptor's link without a bank access, and steers records by a two-bit load
count per bank. Each case below was read against the plan, the specification
and the RTL of 0027907, which was not changed for it.

Most of these cases need state that the ports do not show, so their checks are
in ``tb/hessle_mre_probes.sv``, which ``make -f mk/sim.mk probes`` binds into
the design for eight of the twelve runs. The probe keeps a shadow of every
handle and descriptor from the store ports: the live record of each handle, the
link of each descriptor and a copy of each bank's descriptor link queue. It
fails a run when a record bank is written for a free handle or with a body
other than the live record's, when a free-list push lands on a live handle or
descriptor, when a transmit read returns a pointer or a linked next field
other than the live record's, when a descriptor queue writes an entry that was
dropped or drops one enqueued after its descriptor's last free, and when two
record banks are busy at once. It clears the shadow at each core reset, so a
write left over from before the reset fails too. The directed phases are run
by ``+test=bank`` (link_busy_bank reuse trials, two_bank, arrival_tails)
and ``+test=fanout256`` (old_heads, empty_polls, dead_links).

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 32 27

   * -
     - case
     - severity
     - design
     - covered by
   * - R8-1
     - Handle X waits in a busy bank with its link (X.next = Y) queued. X is
       freed and taken again as X'. A drop that acts late, or a queued
       write-back, lands on X' after its record write.
     - high
     - Holds as built. The release drops the handle's record and link entries
       in the cycle it reaches the bank, a link whose read is done included,
       and the pool gets the handle on the same edge, so X' can be allocated
       two cycles later at the earliest and no newer entry can be dropped
       (``mre_record_buffer``). The plan's queue table gives the drop only for
       link entries, while record entries are dropped too.
     - Reuse trials of link_busy_bank, passes: in trial 1 P is freed with its
       link to Q waiting in a link entry of the busy bank, and in trial 0 R
       takes P's handle there while the bank is busy. The probe finds no
       stale write. With link entries kept past the free (planted in a copy
       of the RTL) the probe fails the bank run. In trial 0 P's record is
       written before P is freed, so the drop of a record entry that holds a
       merged link is not reached, and no later packet links behind R
   * - R8-2
     - Record X is still queued when Y links behind it in the same bank. The
       link read goes to the macro before the record write, or the
       transmit needs fields from two entries.
     - medium
     - Holds as built. A link into a record still queued is merged into its
       record entry, also in the cycle that entry is written, so one address
       is held once and a transmit read takes every field from that entry.
     - Probe read and write checks in every probe run, and the link trials of
       link_busy_bank, pass. A transmit read that ignores a queued link
       (planted) fails the bank run at the first link trial
   * - R8-3
     - The record cache is filled while X's next field waits in a link entry,
       and later copies of X take the old next.
     - medium
     - Holds as built. The cache is filled from the store's read data, after
       the queue forward.
     - Probe checks of the store read and of every packet sent, with the link
       trials reading P while its link waits (24 to 38 cycles of each trial),
       pass. The cache's own next field is checked only through packet order
   * - R8-4
     - A dropped descriptor link races a new allocation and link of the same
       descriptor, and a late drop removes the new link.
     - high
     - Holds as built. The free is registered once and drops the entries
       queued in that cycle, not one enqueued in it. The pool takes the
       descriptor on the same edge, so it is allocated two cycles after the
       free at the earliest (``mre_descriptor_store``).
     - The dead_links phase of ``+test=fanout256`` and the probe's queue copy,
       pass. Requests for empty interfaces whose sentinels lie in bank 0 keep
       that bank read, four links are dropped behind a waiting one, and
       copies by turns to another interface allocate and link three of those
       descriptors again while their dead entries are still queued (probe
       precondition dead_links). A drop acting twelve cycles late (planted)
       fails the fanout256 run, in the probe and in the testbench's
       scoreboard, and writing dead entries (planted) fails the workload run
   * - R8-5
     - X (or d) is freed with its link still queued and spills onto the free
       list, and the dead write lands after the spill or a refill read is
       answered from the queue.
     - high
     - Holds as built. The drop acts before the spill can be issued, and
       refills read the macro only.
     - Reuse trial 1 of link_busy_bank, passes: P is freed into the overflow
       queue with its link dropped, spills and is handed out again. The
       descriptor side is not reached (no descriptor spilled while its dead
       entry was queued)
   * - R8-6
     - A busy bank's recycle FIFO fills with frees, and spills compete with
       links for its few free cycles.
     - medium
     - A release that finds the FIFO full waits in an overflow queue of 16,
       spills have the first free cycle of the bank, and the transmit stops
       taking requests while an overflow queue is nearly full
       (``mre_handle_pool``). With 256 handles a bank the load lasts well
       under the 2,000-event window of the figures.
     - Not tested as a window. Reuse trial 1 fills the FIFO and sends one
       release through the overflow queue
   * - R8-7
     - A drain that reads two banks by turns keeps both below busy, and
       arrivals still go to them at full rate.
     - high
     - Applies. The load count marks a bank busy only when it is read in most
       recent cycles. The specification claims the arrival figure while the
       scheduler drains one interface after another.
     - The two_bank phase of ``+test=bank``, passes: 1,000.0 cycles per 1,000
       notifications (every other one dropped) while the transmit reads banks
       0 and 2 in 1,067 and 1,051 of 2,402 cycles and neither is busy in most
       of them. The stream's 64 packets lie 32 and 32 in banks 0 and 2 (probe
       precondition two_bank). With record writes held back in a cycle after
       a read of their bank (planted) the window rises to 1,091.2, within the
       limit. It fails with the limit tightened to 1,050 in a scratch copy of
       the testbench. The review's model gave 1,830 to 1,970 at two queued
       arrivals in three cycles, and this phase queues one in two
   * - R8-8
     - During the S4 load many sessions whose tails lie in the busy bank
       link into it, one link in eight cycles.
     - high
     - Applies, a miss. The plan admits that a run of more than three such
       links makes the arrival wait, and the specification claims the
       arrival figure for a drain of one interface after another. Each link
       is a read and a write-back in cycles without a transmit read, so a
       long run goes at one arrival in about eight cycles, and the
       specification bounds neither how many sessions have their tails in the
       loaded bank nor the order of their notifications
       (``runs/arrival_tails.rst``).
     - The arrival_tails phase of ``+test=bank`` fails: 1,873.0 cycles per
       1,000 arrivals. With the visits stopped, 221 sessions have one packet
       each in record bank 0, which the hog drain reads in 2,922 of the
       window's 3,746 cycles, and the window opens with one notification for
       each of them, then only drops. The probe confirms the tails in bank 0
       and 221 links behind them in one run. The bank_hog window alone puts
       only 3 links behind a tail in the loaded bank. Listed as a miss on the
       bench, gate-level, coverage and mutant rows
   * - R8-9
     - A scheduler reads old heads in descriptor bank X during a run of links
       into X, and the link queue fills.
     - high
     - Applies, a miss. The plan states that such a schedule can stop the
       copy. The specification gives the copy figure for a backlogged copy
       unit and does not exclude this order, so the two disagree.
     - ``+test=old_heads`` fails: 1,011.0 cycles per 1,000 copies. After a core reset 32 interfaces whose sentinels lie in
       descriptor bank 0 take a batch while the engine is idle, and while a
       group over 32 other such interfaces is linked, those 32 are asked for
       once each. The probe finds bank 0's link queue at 10 of 10. Without
       the 32 requests the same window runs at 1,000.0. The bench's count of
       the transmit in that window finds 39 of 2,383 requests refused. Three
       changes were tried (``runs/old_heads.rst``): 31 link entries (1,000.0
       at 30% more cells, but not with R8-10's requests), holding requests
       while a queue fills (the loss moves to the transmit) and no read for
       an empty interface (R8-10 only). Listed as a miss on the bench,
       gate-level, coverage and mutant rows
   * - R8-10
     - Requests to an empty interface read its sentinel word in bank X.
     - high
     - Applies, a miss. The word is read whenever the head is exhausted and
       used only with the successor bit. A scheduler can send such requests
       to sentinels in X for as long as it likes, so during a run of links
       into X no link queue depth keeps the copy at its rate. Rated high
       because it costs the copy more than R8-9 does (1,039.5 against
       1,011.0 cycles per 1,000). Skipping the read (attempt 3 of
       ``runs/old_heads.rst``) removes it but leaves R8-9.
     - The empty_polls phase of ``+test=fanout256`` fails: 1,039.5 cycles
       per 1,000 copies. It is the old_heads window with the 32 old
       interfaces left empty and asked for three times each while the run
       is linked. The probe finds bank 0's link queue full in 89 cycles,
       held there by 88 reads for empty interfaces and none of linked words.
       Without the 96 requests (scratch) the window runs at 1,000.0. No
       transmit request is refused. The dead_links phase keeps bank 0's
       queue from draining with 400 such requests. Listed as a miss on the
       bench, gate-level, coverage and mutant rows
   * - R8-11
     - An arrival waits in the enqueue stage while its group is picked or
       its session word is written by configuration.
     - medium
     - Holds as built. The enqueue stage takes the active bit and the tail as
       the picker sees them in the cycle it proceeds, and a row commit is
       refused while an arrival is in the pipeline.
     - Partly: in the reuse trials every arrival to the busy bank waits in
       the enqueue stage while picks go on, with the probe and scoreboard
       checks passing. A configuration write during the wait is not tested
   * - R8-12
     - A core reset while the bank queues, recycle FIFOs, cache and load
       counts hold state.
     - medium
     - Holds as built. All of them are reset. The plan does not list them.
     - ``+test=reset_core`` under the probe, passes: its five resets in
       traffic met 4 record entries, 8 link entries (one read) and 6
       descriptor links, and no write from before a reset followed. Link
       entries kept through the reset (planted) fail it. No reset met a busy
       bank, and the four-state run was not repeated
   * - R8-13
     - Every bank busy, or a load count left high.
     - low
     - Holds as built. One transmit read a cycle lets one count at most reach
       2, and the counts are reset.
     - Probe assertion in every probe run, passes. A load count that never
       counts down (planted) fails the workload run
   * - R8-14
     - Pools and queues at their limits.
     - low
     - Holds as built. The queues and pools assert against overflow, and the
       descriptor room test counts the copy in the interface stage.
     - ``+test=exhaust`` and the reuse trials fill the handle pools, and the
       probe reports how often the record and link entries were full and the
       fullest descriptor queue, which the old_heads and empty_polls phases
       fill to 10 of 10.
       No overflow assertion fires and no packet is lost
   * - R8-15
     - Latency and the one-cycle loops with the deeper queues.
     - low
     - 11 and 5 cycles, unchanged.
     - ``+test=latency``, passes. The loop paths were not timed
   * - R8-16
     - No figures after the change.
     - low
     - The plan gives the bank_hog window and workload seed 8 after the
       change.
     - The bank_hog window of ``+test=bank`` under one loaded bank (see S4)

One case has no test of its own. R8-6 cannot fill a window of the
specification's length, because a bank has 256 handles. The probe's checks
run only under ``make -f mk/sim.mk probes``, since the sign-off testbench
does not reach inside the design. Link entries kept past the free (R8-1) are
caught there and not by the testbench alone, which passed the bank run with
that fault before the arrival_tails phase was added.

Functional ECO 1
----------------

The plan of functional ECO 1 (``doc/plan.rst``, Functional ECO 1) was
reviewed before the change was built, and three findings were given, each
with its failing case. Each is answered below with the run that covers it.
The ECO levels' own runs are recorded in ``runs/eco1.rst``. Where a covering
run has not been made yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 32 27

   * -
     - case
     - severity
     - design
     - covered by
   * - ECO1-1
     - The successor-map lookup behind the interface-head read puts about 21
       stages between the head macro and each descriptor bank's enable, about
       1,050 ps against about 820 ps.
     - high
     - Changed before it was built. The read is decided by the non-empty flag
       of the request's interface, selected by the head stage's interface
       register, 256 to 1 beside the head read, with no new flip-flop. The
       new select's first problem was load, not depth: 123 loads on each bit
       of ``head_interface``. The ECO stage buffers and sizes the new logic
       before legalizing it.
     - The synthesis and static timing of part 2 (``runs/eco1_timing.rst``):
       -1.1789 ns copied without buffers, +0.0211 ns after buffering and
       sizing, on placement estimates of revision A. Sign-off ``slack`` of
       both ECO levels at every corner and mode: revision A's level passes
       36 of 36 at +0.0198 ns setup and +0.0120 ns hold (run
       ``eco1_a_signoff``); revision B's level: passes 36 of 36 at +0.0206 ns setup and +0.0113 ns hold (run
       ``eco1_b_signoff``)
       (``runs/eco1.rst``)
   * - ECO1-2
     - Fan-in cones copied by register name duplicate the descriptor read
       loop, about 3,000 cells, and load revision B's worst path; the enable
       cone alone loses a queued link in a skipped read cycle.
     - high
     - Holds as built. ``flow/eco_diff.py`` matches the patched netlist's
       nets to the routed netlist's by simulation signatures with registers,
       macros and ports as cut points, and adds only the logic beyond the
       matched frontier: 523 gates for 52 changed endpoints, among them every
       descriptor macro's ``ce_in``, ``we_in`` and ``addr_in`` and each
       bank's queue pop, spill and refill registers. Gates left without a
       load are removed (154 on A, 129 on B).
     - ``runs/eco_diff.rst``. Per level: the ECO report against the goals on
       cells added, removed and moved and nets rerouted (sign-off ``goals``),
       ``frozen`` with its listed exceptions, ``equiv`` against the patched
       synthesis, ``rtl`` against the patched RTL, ``make eco-check`` (the
       final netlist matched again on other patterns, no changed endpoint;
       the base netlist rejected by ``eco-check-bad``), and gate-level
       simulation of the synthesized and final netlists. Revision A's level
       (run ``eco1_a_signoff``): goals pass (591 added, 154 removed, 17
       moved, 1,895 nets rerouted), ``frozen`` passes with its 171 listed
       cells, ``equiv``, ``rtl`` and ``lvs`` pass, ``make eco-check`` finds 0
       of 12,778 endpoints changed and ``eco-check-bad`` rejects the base,
       and gate-level simulation fails only the two listed runs. Revision
       B's level: goals pass (600 added, 129 removed, 17 moved, 1,812
       nets rerouted), ``frozen`` passes with its 146 listed cells,
       ``equiv``, ``rtl`` and ``lvs`` pass, ``make eco-check`` finds 0 of
       12,778 endpoints changed, and gate-level simulation fails only the
       two listed runs (run ``eco1_b_signoff``) (``runs/eco1.rst``)
   * - ECO1-3
     - Sign-off could not show the fix: the empty_polls and old_heads windows
       share a run, and a configuration that changes only the netlist runs
       the bench and ``rtl`` on the frozen sources.
     - medium
     - Changed. The patched bench runs latency and reset_axi as one run and
       gives the old_heads window a run of its own. Each ECO configuration
       reads ``build/eco1/hessle_mre_eco1.json``, which make writes for the
       patched copy, and adds ``eco/faults/bank_read_on.patch``, which forces
       the bank read back on.
     - The ECO levels' bench: ``+test=fanout256 +seed=4`` passes with the
       empty_polls window at 1000.0, and only ``+test=old_heads +seed=4``
       (1011.0) and ``+test=bank +seed=6`` (review R8-8) are listed
       (``signoff run --only lock,design,bench`` of both ECO configurations
       in CI at 69ab080). The fault brings the empty_polls window back to
       1,039.5 on the patched copy, and sign-off's ``faults`` check sees it
       fail ``+test=fanout256 +seed=4`` on revision A's level (run
       ``eco1_a_signoff``), whose bench fails only the two listed runs.
       Revision B's level: the same, with ``faults`` passing (run ``eco1_b_signoff``). Coverage and
       mutants on a scratch copy without the old_heads run and with the
       arrival_tails window (R8-8) out of the arrival figure: 99.56% and 99.16%,
       30 of 30 and 20 of 20 (``doc/plan.rst``, Functional ECO 1, Results)
