.. ============================================================================
.. 006_tile_scan_enable.rst : scan enable timing in the flow
.. ============================================================================

=======================================
Run 006: Scan Enable Timing in the Flow
=======================================

1. Run
======

Runs 005 and 006 placed the RTL of run 004 (16,567 cells, 5,365 flops) in
the die of 110.16 x 64.8 um. Both were made from the work tree on top of
120669a, with the tile RTL and the flow not yet committed.

2. Cause and fix
================

The flow reads the functional SDC and frees ``scan_en`` from its case
analysis, so that repair buffers its net and the shift paths get hold
repair. In run 005 the freed input kept the port budget of 70 % of the
period. Its tree to the SE pin of every scan flop then had to settle within
267 ps. Of the 400 worst endpoints of the slow corner, the groups below had
the most failures.

======================================================================  =========  ========
Path                                                                    Endpoints  Worst
======================================================================  =========  ========
``scan_en`` to ``g_context[*].u_context.g_group[*].pred_q``             188        -14.9 ps
``scan_en`` to ``u_lanes.derivative_products_q``                        45         -13.0 ps
``u_lanes.residual_derivative_q`` to ``u_lanes.derivative_products_q``  12         -26.7 ps
``u_update.step_scale_q`` to ``u_update.pos_step_q``                    16         -25.1 ps
======================================================================  =========  ========

Setup repair had to work on this tree as well as on the datapath. Since ``scan_en`` is static in functional mode, the flow now times it
from the clock edge (input delay 0). The sign-off SDCs are unchanged and
hold it by case analysis in each mode.

3. Results
==========

The table compares the two runs at the slow corner (setup) and the fast
corner (hold).

===============  ===========  ===========
Figure           Run 005      Run 006
===============  ===========  ===========
Setup WNS        -29.0 ps     27.3 ps
Setup TNS        -5,854 ps    0 ps
Hold WNS         -6.3 ps      -6.3 ps
Placed area      3,458 um2    not kept
===============  ===========  ===========

Whether the scan enable tree also meets the shift-mode timing is checked
only after the clock tree and the chain stitching.
