.. ============================================================================
.. 008_tile_die_size.rst : tile die sized from synthesis
.. ============================================================================

================================
Run 008: Tile Die from Synthesis
================================

1. Run
======

Run 008 placed the RTL of run 007 (16,447 cells, 5,466 flops, 2,878.6 um2,
10.5 % SLVT) in a die sized from that synthesis. It was made from the work
tree on top of 120669a, with the tile RTL and the flow not yet committed.
The whole flow took 17 s on four threads, of which synthesis took 2 s,
global placement 6 s and repair with legalization 5 s.

2. Derivation
=============

The routed utilization must be 58 % within 2 points. The core is sized
from the routed cell area, estimated from synthesis as shown below.

==========================  ==============================================  ============
Item                        Derivation                                      Area
==========================  ==============================================  ============
Synthesis                   cells of the netlist                            2,878.6 um2
Scan swap                   5,466 flops, SDFHx1 is 0.0729 um2 larger        +398.5 um2
Scan netlist                                                                3,277.1 um2
Growth to routing           8 % on layouts that meet setup at placement     +262.2 um2
Taps                        868 taps of 0.0292 um2                          +25.3 um2
Routed estimate                                                             3,564.6 um2
Core at 58 %                routed estimate / 0.58                          6,146 um2
==========================  ==============================================  ============

The die keeps the aspect of the plan (119 by 69 um) and a margin of 1.08 um
(four rows) around the core. Its width is a multiple of 0.432 um and its
height a multiple of 2.16 um, so that sites, rows and the M4 and M5 tracks
fall on one grid in both orientations. That gives a die of 107.136 x
60.48 um and a core of 104.976 x 58.32 um (6,122 um2). The plan's own rule,
20 % growth from the synthesis area, gives a routed estimate of 3,480 um2,
which is 56.8 % of this core.

Run 005 had sized the die at 110.16 x 64.8 um from 20 % growth on the scan
netlist. That figure applies to layouts that miss timing, while this tile
meets setup at placement, so its routed utilization would have come to
about 53 %.

3. Results
==========

The table compares the three dies at placement, for the same netlist, at the
slow corner (setup) and the fast corner (hold).

=================  ===========  ===========  ===========  ========  ========
Die (um)           Core (um2)   Placed       Setup WNS    Hold WNS  Overflow
=================  ===========  ===========  ===========  ========  ========
110.16 x 64.8      6,765        50.3 %       37.5 ps      5.4 ps    0
105.84 x 60.48     6,047        56.5 %       30.4 ps      5.8 ps    0
107.136 x 60.48    6,122        55.7 %       13.0 ps      5.7 ps    0
=================  ===========  ===========  ===========  ========  ========

The die of 105.84 um would leave the routed tile near 60 %, so the 107.136 um
die was taken. Its setup TNS is 0, the worst path runs from
``u_lanes.remainder_q[0]`` to ``u_lanes.residual_q[11]`` with 13.0 ps of
slack, and the trial global route has no overflow. The spine edge holds its
251 pins at a pitch of 0.144 um within 36.1 um of the 60.48 um edge.

The block floorplan must take the new outline. The clock tree, the stitched
chains and hold repair are not part of this run, and the utilization after
routing is not yet measured.
