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
       forward of link entries it fails. Since the fix of S4 the phase's
       reuse trial no longer takes P's handle again in the busy bank, and
       ``make -f mk/sim.mk probes`` reports it as not reached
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
       keeps the bank busy with packets of 32 copies that are offered only
       where the turn of the banks places them in that bank, and refilled as
       the drain sends them. One notification in three is dropped so that the
       handles last the window of 2,000. Each record bank now keeps a two-bit
       count of transmit reads, and a bank read in most recent cycles is busy.
       The arrival takes a new handle from a bank that is neither busy nor the
       session's previous bank, then from any bank but the session's, then
       from that one. A link into the busy bank waits in the bank's three link
       entries, and a full queue makes the arrival wait in order
       (``doc/plan.rst``, Bank queues). Six link entries gave the same figure
       for 2,786 more cells in ``make synth``.
     - the bank_hog phase of ``+test=bank``: 1,000.0 cycles per 1,000 over
       the window while packets of the hog bank leave in 1,614 of its 2,000
       cycles (1,640.5 on the frozen RTL), and 1,000.0 in seeds 1 to 32. The
       phase fails the run itself when the hog bank's packets leave in half
       of the window's cycles or fewer. ``make -f mk/sim.mk probes`` stops
       earlier, at the reuse trial of link_busy_bank (S2), which no longer
       takes P's handle again in the busy bank, so the probe has not
       confirmed the bank's reads since the fix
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
