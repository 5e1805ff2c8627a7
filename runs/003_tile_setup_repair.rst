.. ============================================================================
.. 003_tile_setup_repair.rst : setup repair at placement
.. ============================================================================

==================================
Run 003: Setup Repair at Placement
==================================

1. Run
======

Runs 002 and 003 placed the first synthesis of the tile RTL (18,129 cells,
6,389 flops, 3,233.9 um2, 11.9 % of the cells SLVT) in the planned die of
118.8 x 69.12 um. Both were made from the work tree on top of 4ccf366, with
the tile RTL and the flow not yet committed.

2. Cause and fix
================

Run 002 repaired only slew, capacitance and fanout after global placement.
Its worst path ran through a chain of full adders in the lanes, and 4,416
endpoints missed setup at the slow corner:

.. code-block:: text

   Startpoint: u_lanes.residual_profile_q[2]$_DFF_P_
   Endpoint: u_lanes.profile_products_q[22]$_DFF_P_
       1    1.48   76.23   89.06  388.94 v _23916_/SN (FAx1_ASAP7_75t_R)
       1    1.77   89.32   66.38  455.32 ^ _23917_/CON (FAx1_ASAP7_75t_R)
                                  970.38   data arrival time
                                 -150.71   slack (VIOLATED)

Run 003 adds setup repair (``repair_timing -setup``) between design repair
and legalization. Hold repair is left to the clock tree stage.

3. Results
==========

The table compares the two runs at the slow corner (setup) and the fast
corner (hold).

===============  ===========  ===========
Figure           Run 002      Run 003
===============  ===========  ===========
Setup WNS        -150.7 ps    -78.0 ps
Setup TNS        -59,081 ps   -37,442 ps
Hold WNS         -7.2 ps      -7.2 ps
Placed area      3,935 um2    not kept
===============  ===========  ===========

The worst paths of run 003 were passed to the RTL design. They ran from
``u_update.step_scale_q`` to ``u_update.pos_step_q`` (-78.0 ps) and from
``u_lanes.residual_profile_q`` to ``u_lanes.profile_products_q`` (-77.2 ps).
The next RTL (run 004, 16,567 cells) placed at -15.0 ps in the same die.
