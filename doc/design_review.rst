Hessle-MRE design review
========================

The plan was reviewed once before any design work, from the requirements and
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
