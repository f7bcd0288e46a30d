GROUPS sizing at the first synthesis
====================================

Run ``groups_sizing``: ``flow/synth.tcl`` (yosys with ``read_slang
--ignore-assertions``, ASAP7 LVT at the slow corner, ABC for delay at 1,111 ps)
on the first complete RTL, commit a0591a5, once for each legal GROUPS. The
logic cells leave out buffers and tie cells, as the sign-off command counts a
planned size (its figure ``logic_cells``).

=======  ======  ===========  ===========  ==============
GROUPS   cells   buffers and  logic cells  cell area um2
                 ties
=======  ======  ===========  ===========  ==============
256      50,664  5,054        45,610       6,527
512      53,457  5,393        48,064       6,867
768      57,169  6,152        51,017       7,253
1024     60,469  6,792        53,677       7,583
=======  ======  ===========  ===========  ==============

GROUPS = 512 comes nearest 48,000 logic cells (64 over), so it stays as
planned, with 18 macros. Counted with buffers included, 256 would come
nearer (50,664 against 53,457).

The queues unit grew after this run, when its descriptor pools and link queues
were deepened to hold one copy and one transmit a cycle (commit ada3f92). The
same script at commit b4b9585 gives 62,062 cells (55,459 logic cells) at
GROUPS = 512 and 58,855 (52,926) at 256. On those counts 256 would come nearer
48,000. GROUPS was not changed again, because the rule sets it at the first
synthesis and the growth is function that the throughput needs.
