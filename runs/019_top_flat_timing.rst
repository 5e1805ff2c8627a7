.. ============================================================================
.. 019_top_flat_timing.rst : block timed flat with the tiles' netlists
.. ============================================================================

=====================================
Run 019: Flat Timing of the Block
=====================================

1. Run
======

Run 019 timed the routed block of run 017 flat, with the routed tile of run
015 in each of the eight tile instances (``make top-flat-timing``). It was
made from the work tree on top of 0c1edbf, on the block's final netlist and
SPEF as they stood after run 017. Each mode and corner is timed separately,
in about 7 s on four threads for some 190,000 cells.

2. Method
=========

The block's final netlist and the tile's final netlist are linked with the
hierarchy kept, so that every tile instance holds the tile's cells in place
of its Liberty view. The block's SPEF is read for the block, and the tile's
SPEF once for each tile instance, under its instance path. Each mode is
timed with its sign-off SDC, read after ``::clock_tree_built`` is set, with
propagated clocks and the SDC's derates. Setup is judged at SS and hold at
FF, and both are reported at both corners.

Every driver with a load must have parasitics. Only the 94 unused carry
outputs of full adders, which drive no load, have none.

The clock figures are read at the clock pins of every edge-triggered
register and SRAM, late at SS and early at FF. The limits below are held at
SS.

=======================================  ========
Figure                                   Limit
=======================================  ========
Latest insertion of ``clk``              595 ps
Spread of ``clk`` over the block         100 ps
Spread of the eight tile clock pins      10 ps
=======================================  ========

3. Results
==========

3.1 Slack
---------

Every mode and corner met timing. The slacks are listed below.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
======  ======  ==========  ==========  ==========  ==========
func    SS      29.7 ps     0           26.1 ps     0
func    FF      240.0 ps    0           7.9 ps      0
shift   SS      5,185.8 ps  0           26.1 ps     0
shift   FF      5,586.2 ps  0           7.9 ps      0
======  ======  ==========  ==========  ==========  ==========

The worst setup path at SS lies inside the tiles, to
``u_update.pos_step_q[42]``, with the same 29.7 ps that the tile reads
alone. The block's own final timing on the tile views read 47.9 ps, because
the views hold no path inside the tile. The worst hold path at FF ends on
``scan_out[8]`` with 7.9 ps, where the block on views read 10.4 ps. Its
output budget counts from the mean register arrival that the SDC finds,
and in the flat run that mean includes the tiles' 43,728 registers.

3.2 Paths across the tile edges
-------------------------------

The worst paths through a tile input or output pin are listed below, in the
functional mode.

==================  =========  ===========  ====================================
Paths               Check      Slack        Endpoint
==================  =========  ===========  ====================================
into the tiles      setup, SS  114.3 ps     ``u_tile4/amp_gain_q[5]``
into the tiles      hold, FF   24.8 ps      ``u_tile3/chain_in_data_q[7]`` (SI)
out of the tiles    setup, SS  134.3 ps     ``u_dispatcher.credit[19]``
out of the tiles    hold, FF   52.0 ps      ``u_template_store.u_tpl3.u_ram``
==================  =========  ===========  ====================================

3.3 Clock
---------

The clock arrivals of the functional mode are listed below. The shift mode
gives the same figures.

==========================  ======  ===================  ===================
Group                       Pins    SS, late             FF, early
==========================  ======  ===================  ===================
``clk`` tile registers      43,728  499.4 to 526.8 ps    237.1 to 252.6 ps
``clk`` spine registers     3,596   482.2 to 543.3 ps    227.2 to 252.0 ps
``pclk`` spine registers    127     143.4 to 146.8 ps    66.6 to 68.7 ps
Tile clock pins             8       250.0 to 254.7 ps    121.8 to 124.5 ps
==========================  ======  ===================  ===================

The latest ``clk`` insertion is 543.3 ps, on a gated spine register, and
``clk`` spreads over 61.1 ps across the block. The tile clock pins spread
over 4.7 ps. All three are within their limits.

4. Check of the Check
=====================

The target ``top-flat-timing-fault`` times the functional mode at SS with two
faulty copies of the SDC, and each failed as intended.

.. code-block:: text

   period: CHECK FAILED: setup slack -9.2 ps in func at ss
   arm: CHECK FAILED: tile clock pins spread over 32.1 ps, more than 10 ps

The first copy shortens the period of ``clk`` from 888.9 to 850 ps, and the
second gives the buffer that drives the clock pin of ``u_tile3`` a late
derate of 1.60. A run by hand that left out the SPEF of ``u_tile5`` failed
on 20,955 nets without parasitics, and a tile netlist that was empty
stopped the run when its SPEF was read.

5. Not Checked
==============

The TT corner, pulse widths and the electrical limits (slew, capacitance
and fanout) are not reported. The block's routing was being finished while this
run was made, so the figures hold for the final files of run 017 only.
