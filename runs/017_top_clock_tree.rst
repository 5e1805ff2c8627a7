.. ============================================================================
.. 017_top_clock_tree.rst : block chains, clock tree and routing
.. ============================================================================

=============================================
Run 017: Block Chains, Clock Tree and Routing
=============================================

1. Run
======

Run 017 took the placed block through scan stitching, the clock tree,
routing, fill and extraction (``make top-final``), on the tile views of run
015. The final layout was made from the work tree on top of f4d57dd, with
the new stages not yet committed and with the RTL change that gives the two
reset stages of ``sft_top`` an asynchronous clear. Each stage took under
25 s on four threads, and the GDS merge took about 65 s.

2. Scan chains
==============

The chains are stitched on the placed database. Chains 0 to 7 link the four
tiles of a column from the south tile to the north tile, on the same bit of
each tile's own chains. The spine's scan flops are sorted by the clock port
behind their clock pins. The ``clk`` flops are split by x into four stripes
for chains 8 to 11, and the ``pclk`` flops form chain 12, each ordered in
bands of 3.78 um from the south edge up. Seven flops were found to take
their data straight from a flop of the other clock, and no chain ends on
one of them. The four reset synchronizer flops stay off the chains.

The chains of the final netlist are listed below, tile flops included.

=============  ==========  ==========  =====
Chains         Flops       Inversions  Clock
=============  ==========  ==========  =====
0 and 4        5,464       5,912       clk
1 and 5        5,468       5,532       clk
2 and 6        5,464       5,496       clk
3 and 7        5,468       5,508       clk
8 to 11        895 to 896  895 to 896  clk
12             125         125         pclk
=============  ==========  ==========  =====

The shift simulation of the final netlist, with the tile netlist in every
tile, checked 24,481 bits on the 13 chains without an error. With the first flop
of chain 12 fed from its own output it failed, as it must, with 5,407 wrong
bits.
The final stage traces every chain again and stopped on each of three
planted faults: a ``pclk`` flop clocked from ``clk``, a chain that ends on a
synchronizer first stage, and one tile pair behind slower arm buffers.

3. Cause and fix
================

3.1 Clock gates and SRAMs
-------------------------

The trunk and the arms to the tile clock pins are placed by the script, and
the tree builder was given the spine root and the nets behind the three
clock gates of the peak finder. It built these trees apart, so the gated
registers came about 200 ps after the others, and hold repair needed 2,612
buffers. The SRAM clock pins (25 fF each) had been hung on the nearest leaf
nets, whose clock pin slew then reached 150 ps.

The gates are now moved to the spine root, and each gated tree gets delay
buffers until its mean arrival is nearest to the target. Each SRAM has a
buffer of its own at its pin, fed from the net that feeds the nearest leaf
buffer. The table gives the figures after the clock tree at SS, on the
placement's wire estimates.

==============================  =========  =========
Figure                          Before     After
==============================  =========  =========
Latest register                 779 ps     578 ps
Clock pin slew                  150 ps     50 ps
Hold buffers                    2,612      827
==============================  =========  =========

The mean arrival of the gated registers is now 553.9 ps, against 548.7 ps
for the others and a target of 540.4 ps. The largest gated tree is 13 ps
late even with its gate on the spine root, and the delay buffers of the
others (BUFx2, about 24 ps each) stop at the arrival nearest the target.

3.2 Names of the planted clock nets
-----------------------------------

A first sign-off timing run found 19 clock nets without parasitics. The
buffers of the trunk and arms had the same names as the nets they drove,
and the SPEF node ``clk_arm_west:24`` was then read as a pin of the
instance. The buffers now carry the suffix ``_buffer``.

3.3 Reset removal in shift
--------------------------

Hold was repaired with ``scan_en`` and ``test_mode`` held at 1, but the
functional SDC keeps its hold exception on ``rst_n`` and ``presetn``. In
shift the tester drives them as data, and the removal checks at the four
reset synchronizer flops failed by 54.8 ps at SS. The shift pass of the
clock tree and routing stages now lifts that exception, and the worst hold
slack in shift is that of the functional mode.

3.4 Port buffers
----------------

The same run found 18 input ports that reached logic without a buffer
(``paddr[0]`` and others). The block's detailed placement now calls
``buffer_ports`` before design repair, as the tile's does.

4. Results
==========

The clock arrivals of the final layout at SS are given below. The target of
the spine is the mean arrival at the tile clock pins plus the tile's own
insertion to its port registers (263 ps at SS, from its Liberty view).

==================  =====  ========  ========  ========
Sinks               Pins   Mean      Max       Spread
==================  =====  ========  ========  ========
Tile clock pins     8      249.2 ps  251.3 ps  3.6 ps
Spine registers     2,439  513.3 ps  526.7 ps  23.1 ps
Gated registers     1,147  524.9 ps  529.3 ps  12.1 ps
SRAM clock pins     10     522.9 ps  531.3 ps  16.7 ps
==================  =====  ========  ========  ========

The timing of the final layout in both sign-off modes, with extracted
parasitics, is given below.

======  ==========  ==========  ==========  ==========
Corner  Func setup  Func hold   Shift hold  Shift setup
======  ==========  ==========  ==========  ==========
SS      51.5 ps     28.4 ps     28.4 ps     5,255 ps
TT      186.8 ps    19.5 ps     19.5 ps     5,487 ps
FF      252.4 ps    11.4 ps     11.4 ps     5,614 ps
======  ==========  ==========  ==========  ==========

Global routing ended with 3 gcell edges over the adjusted capacity, all with
free tracks, and none over the real capacity. The overflow of 13 tracks of
run 014 near x = 200 um was not seen again once the clock tree and its
repairs were in. Detailed routing on M2 to M7 finished with no violation,
and no signal wire enters the keep-out. SLVT cells are 7.5 % of the cells.

5. Not checked
==============

The tile insertion is read from the tile's Liberty view, so a change in the
tile needs the block's clock tree again. The clock arrivals of the tiles'
own registers were not timed flat. The arm buffers are sized by hand and
were not tried at other drives.
