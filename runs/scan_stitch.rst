Scan chains stitched by position
================================

``flow/scan_stitch.py`` on ``3_place.odb`` of the RTL of design.json (the
database of ``first_place.rst``), writing ``3_5_scan_stitch.odb`` in 82 s.
Every scan flip-flop entered the stage with SI on its own QN, as the scan
swap leaves it.

The flip-flops are sorted by x and cut into eight strips of equal count, so
the strips are narrower where the flip-flops are dense. Each strip is cut
again into eight columns, which the chain walks north and south in turn, so
it leaves and returns at the south edge beside its pins. Each synchronizer's
first stage is stitched right in front of its second stage, so its QN still
feeds only the second stage (D and SI) and no chain can end on it.

=====  ======  ===============  ====================  ============
chain  length  x of flops (um)  scan pins x (um)      scan_out
=====  ======  ===============  ====================  ============
0      1,078   2.9 to 18.7      14.5, 15.5            true
1      1,078   18.8 to 46.0     28.7, 29.7            true
2      1,078   46.1 to 73.0     67.9, 68.9            true
3      1,079   73.1 to 88.8     87.5, 88.5            inverted
4      1,079   88.8 to 119.0    125.2, 126.2          inverted
5      1,079   119.0 to 152.6   136.4, 137.4          inverted
6      1,079   152.6 to 191.7   165.2, 166.1          inverted
7      1,079   191.7 to 207.4   196.3, 197.2          inverted
=====  ======  ===============  ====================  ============

SDFH has only QN, so every hop inverts. A flip-flop stores the value at its
SI, and the next one takes its QN. After N shifts, ``scan_out[k]`` shows the
bit that entered at ``scan_in[k]`` N cycles earlier, inverted when N is odd.
The pattern generator must know this polarity for each chain; the stage writes
it to ``scan_chains.json`` beside the database, with the first and last
flip-flop of each chain. The 8,629 flip-flops hold 18.5 mm of hops in all
(Manhattan, cell centres), about 2 um a hop.

Two things the stage adds besides the chains. Each ``scan_in`` gets a BUFx2
at its pin, and the ``scan_out`` buffers that synthesis left take the last QN
instead of the shared tie-low net. ``scan_en`` left placement unbuffered,
8,668 loads at a slew of 36 ns, because buffer_ports skips an input under
case analysis and repair_design leaves a net alone that case analysis holds
constant. The stage puts a BUFx4 at the pin, lifts the case analysis for one
repair_design, and gets a tree of 156 buffers. Detailed placement then moved
no cell more than 0.5 um.

The chain check
---------------

``scripts/check_scan.py`` reads the netlist that OpenROAD writes, traces
every chain back from ``scan_out[k]`` through buffers and inverters to
``scan_in[k]``, checks that every flip-flop is in exactly one chain, that the
lengths differ by at most one, that no chain ends on a synchronizer's first
stage, that every SE comes from ``scan_en`` and every clock pin from ``clk``
through buffers and gates whose test enable is ``scan_en``. It then shifts a
random pattern through all chains at once from random flip-flop contents,
evaluating the netlist's own buffers and inverters cycle by cycle, and
compares each ``scan_out`` with its ``scan_in`` delayed and inverted as above.
On the netlist of ``3_5_scan_stitch.odb`` it passed in 17 s::

    chain  length  scan_out  bits checked
        0    1078      true   1096/1096
        3    1079  inverted   1095/1095

``make scan-check-bad`` applies ``tests/cases/scan_broken.json`` to the same
netlist in memory (a cut SI in chain 2, two swapped SI in chain 5, chain 7
ending on the AXI synchronizer's first stage, one SE off ``scan_en``) and
requires every listed failure. All were reported::

    FAIL chain 2: scan_out[2] does not reach scan_in[2] (net floating_scan_net has no driver)
    FAIL chain 7: scan_out[7] does not reach scan_in[7] (reaches scan_in[3])
    FAIL membership: 2379 flip-flops in no chain, such as [...]
    FAIL chain 7: ends on the synchronizer stage u_axi_reset_sync/stage1$_DFF_P_
    FAIL scan enable: u_release/entry[7][13]$_DFFE_PP_/SE is not driven from scan_en (...)
    FAIL shift: chain 2: 821 of 1596 bits at scan_out[2] differ from scan_in[2] delayed 578 cycles

Not checked here: shift timing (the shift mode's hold is repaired and judged
on the routed database), and capture. The check models SDFH by its scan path
alone and takes the Liberty's word that SE selects SI.
