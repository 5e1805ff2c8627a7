.. ============================================================================
.. 010_tile_committed_rtl.rst : committed tile RTL through placement
.. ============================================================================

==========================================
Run 010: Committed RTL and Reset Flop Cell
==========================================

1. Run
======

Run 010 took the tile RTL of 1bac431 through placement in the die of run
008, with the flow from the work tree. The RTL is the same as in run 008.

2. Change
=========

The list of barred cells no longer holds the asynchronous flop
(DFFASRHQNx1). The block's two reset synchronizer flops need it and stay
outside the scan chains, while the tile has no asynchronous register. The
change still moved a few cells of the tile netlist, because synthesis
chooses among a different set of cells.

3. Results
==========

The table compares run 008 with run 010 at the slow corner (setup) and the
fast corner (hold).

=================  ===========  ===========
Figure             Run 008      Run 010
=================  ===========  ===========
Netlist cells      16,447       16,441
Netlist area       2,878.6 um2  2,878.6 um2
SLVT cells         10.5 %       10.6 %
Setup WNS          13.0 ps      34.1 ps
Setup TNS          0 ps         0 ps
Hold WNS           5.7 ps       5.1 ps
Placed area        3,409 um2    3,406 um2
Utilization        55.7 %       55.6 %
Route overflow     0            0
=================  ===========  ===========

The worst path of run 010 runs from ``u_lanes.residual_derivative_q[1]`` to
``u_lanes.derivative_products_q[22]`` with 34.1 ps of slack. The flow took
18 s from RTL to the picture, in at most 770 MB. The 21 ps between the two
runs is the spread that a few changed cells give, not a gain.
