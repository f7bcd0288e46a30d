Synthesis of the bank-queue fixes
=================================

Run ``closure_synth``: ``make synth`` (``flow/synth.tcl``, GROUPS = 512, ASAP7
LVT at the slow corner, ABC for delay at 1,111 ps) on the frozen RTL and on
the RTL that fixes the two throughput misses ``bank_hog_stall`` and
``copy_seed_sensitivity`` (review cases S4 and S6), each in its own build
folder. The first version of the fix (commit 9ebdf7a) grew the design by
12.5%, so we synthesized variants of the queue depths and kept the smallest
that passes the bench and the regress sweep.

The cause and fix are in ``doc/plan.rst`` (Bank queues). In short, new
records now keep out of a record bank that the transmit is loading, and a
descriptor's queued link is dropped when the transmit frees the descriptor.
Most of the growth is in the descriptor link queues. Each entry adds about
340 cells over the four banks, because it is shifted, compared with the
freed and the read address, and forwarded.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 14 14

   * - RTL
     - cells
     - logic cells
     - flip-flops
     - area (um2)
     - bench and sweep
   * - frozen, a917c88 (8 descriptor links, 3 record links)
     - 63,571
     - 57,170
     - 10,136
     - 8,118.8
     - fails ``+test=bank +seed=6`` (1,640.5) and ``+test=workload
       +seed=8`` (1,000.4)
   * - 9ebdf7a (12 and 6)
     - 71,491
     - 
     - 11,036
     - 9,106.5
     - passes (bench of bde418f, workload seeds 1 to 64)
   * - 10 and 6
     - 68,379
     - 
     - 
     - 8,748.3
     - not run
   * - 11 and 3
     - 66,964
     - 
     - 
     - 8,552.2
     - not run
   * - 0027907 (10 and 3)
     - 65,593
     - 58,881
     - 10,464
     - 8,410.1
     - passes

Cells are standard cells, macros left out. Logic cells leave out buffers and
tie cells. The kept RTL adds 2,022 cells (3.2%), 1,711 logic cells and 328
flip-flops, and 3.6% of cell area. Timing was not checked beyond the depth of
the new logic: the load counts and the dead-entry flags are registers, and
the transmit's read remains the only late input of the bank multiplexers.
