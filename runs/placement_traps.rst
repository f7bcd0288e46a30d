Placement traps: instance halos and partial channel blockages
=============================================================

Both were met before the RTL existed, on a development netlist with the
block's ports and its 18 macros, which is not part of the repository. The
fixes are in ``flow/floorplan.py`` and ``flow/place.tcl`` and were then run
on the real RTL (see ``first_place.rst``).

Global placement diverged
-------------------------

The floorplan gave every macro a 2 um instance halo (``dbBox`` on the
instance) on top of the rows that ``tapcell -halo_width_x/y 2`` cuts. Global
placement stalled at an overflow of 0.13 whatever the target density, and
the penalty grew until it stopped::

    2600 |   0.1312 |  6.744223e+05 |   +0.21% |  4.51e+32 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

With the channel blockages removed it still diverged; with the instance
halos removed it converged in 393 iterations. The keep-out is now made by the
row cut alone, and the floorplan check tests that no row and no cell comes
within ``MACRO_HALO`` of a macro.

Detailed placement failed in the channels
-----------------------------------------

The channels between facing macros carry partial placement blockages (60%)
so that global placement leaves room for the macro pins. Detailed placement
treats them as full blockages::

    Total Placement Failures:       2992
    [ERROR DPL-0036] Detailed placement failed.

With the blockages removed from the same database it placed every cell. The
placement stage now deletes the partial blockages after repair_design, and
the floorplan check holds the cell density in each channel to the blockage
value plus 15 points instead.

======================  ===========  =========
case                    GPL          DPL
======================  ===========  =========
halos and blockages     diverged     not run
no instance halos       converged    2,992 failures
no partial blockages    converged    0 failures
======================  ===========  =========

Not checked: whether a larger halo on the pin edge alone would serve the
router better than the channel density limit. That waits for global routing.
