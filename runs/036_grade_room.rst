.. ============================================================================
.. 036_grade_room.rst : room for the spares in the 1.25 GHz tile
.. ============================================================================

==============================================
Run 036: Room for the Spares in the Grade Tile
==============================================

1. Cause
========

The plan holds the routed tile at 58% utilization within two points. The
1.25 GHz tile stood at 59.9% in run 034, and the 28 spare groups add
29.4 um2, so with the spares alone it routed at 60.5% (3,705.4 um2 of
cells over 6,122.2 um2). The tile's repair sizes every cell for slack and
area together at each stage, and by default keeps the slack that it gains
beyond its target. The grade's placed tile was 30 um2 larger than release
1.2's, and its synthesized netlist 40 um2 (2,919.0 against 2,878.6 um2).

2. Trials
=========

Each trial ran the grade's tile from its stitched placement to the final
stage in a scratch copy, and was judged on the cells' area at the final
stage and on the flow's slack at SS and hold at FF. Setup repair was read
on the placed tile at SS first.

==============================================  ========  ======  ========  ========
Trial                                           Cells     Util.   SS setup  FF hold
                                                um2               ps        ps
==============================================  ========  ======  ========  ========
spares alone                                    3,705.4   60.5%   11.6      7.4
setup repair spends its extra slack on area     3,682.5   60.1%   7.6       5.6
the same, later repairs on failing paths only   3,685.1   60.2%   12.1      4.2
the same, hold repair without BUFx3 to BUFx6    3,682.5   60.1%   7.6       5.6
the same, a lower price of speed (0.5, 0.2)     3,682.5   60.1%   7.6       5.6
spent slack, hold repair with delay cells       3,639.0   59.4%   5.4       7.5
spent slack, delay cells, cells with 60 ps or   3,675.4   60.0%   4.1       7.0
more of placed slack one drive smaller
==============================================  ========  ======  ========  ========

Giving the slack beyond the target back for area (``set_opt_config
-spend_slack 1`` before the placed tile's setup repair) saved 23 um2. A
lower price of speed changed nothing on the placed tile, and barring the
larger buffers from hold repair changed nothing either, because the
BUFx4 hold cells had been sized up later by setup repair. Hold cells were
the largest part of the growth after placement: 1,984 cells and
154.5 um2. With the HB delay cells free for hold repair alone, which give
two to three times a buffer's delay for little more area, hold took 1,775
cells and 113.4 um2.

A pass that gave every logic cell with 60 ps or more of placed slack at SS
its next smaller drive saved 17.0 um2 on the placed tile with the slack
unchanged, but the tree stage then sized 804 cells up and added 396 more
hold cells, and the final tile was 36 um2 larger than without the pass. It
was dropped.

3. Result
=========

The flow keeps the spent slack and the delay cells for hold, on both
grades. The tile's cell area before and after is given below, from the
final stages of runs 034 and 035.

==============  ====================  =====================  =====================
Grade           Run 034, no spares    Spares, before room    Spares, with room
==============  ====================  =====================  =====================
1.125 GHz       3,617.3 um2, 59.1%    3,661.9 um2, 59.8%     3,596.5 um2, 58.7%
1.25 GHz        3,664.5 um2, 59.9%    3,705.4 um2, 60.5%     3,639.0 um2, 59.4%
==============  ====================  =====================  =====================

Partial sign-off runs on these tiles read setup +18.1 ps and hold +0.4 ps
for release 1.2's tile, and +9.7 ps and +6.7 ps for the grade's. The first
tile's hold is the scan input path through an HB1 delay cell, which the
flow read at 5.8 ps. Both are met, with less margin than run 034's +33.5
and +4.5 ps and +21.3 and +5.9 ps.

4. Not checked
==============

Each trial is one run. The flow repeats exactly, but any change moves the
placement, so differences of a few um2 between trials are within that
noise. The room was not tried on the
block, which has rows to spare.
