.. ============================================================================
.. 014_top_tile_views.rst : block placed on the routed tile's views
.. ============================================================================

========================================
Run 014: Block Placed on the Tile Views
========================================

1. Run
======

Run 014 placed the block on the LEF and the SS and FF timing views of the
routed tile (``build/sft_tile/views``), in place of the stand-ins of run 013.
It was made from aa906c8 with the work tree's flow. Synthesis gave 18,604
spine cells with 3,713 registers and 39,503 um2 of cell and macro area.

2. Cause and fix
================

The first placement on the real views missed setup by 527 ps at SS. The
worst path ran from the port ``scan_en`` into ``u_tile0/scan_en``. The block's
placement scripts had released the case analysis on the test inputs, so
``scan_en`` was timed at 888.9 ps into the tile's scan-enable arcs, which
carry the tile's own enable tree. That path only switches at the 10 ns shift
clock, and the sign-off modes hold it constant in both. The stand-in views
had no such arc, so run 013 did not show it.

The block's global and detailed placement now keep the functional case
analysis on ``scan_en`` and ``test_mode``. Repair still buffers the enable's
fanout by its slew, capacitance and fanout limits.

3. Results
==========

The table gives placed timing with ideal clocks and estimated wires.

==================================  ===========  ==========  =========
Run                                 Setup WNS    Setup TNS   Hold WNS
==================================  ===========  ==========  =========
013, stand-in tile views (SS)       +67.3 ps     0           -6.6 ps
014 first try, scan_en free (SS)    -526.9 ps    -3,626 ps   -5.2 ps
014, case analysis kept (SS)        +44.9 ps     0           -5.2 ps
014, case analysis kept (FF)        +269.9 ps    0           -6.1 ps
==================================  ===========  ==========  =========

The floorplan check passed all six items (pin sides, macro orientation,
channels of at most 10.8 um, keep-out, scan flops, layers), and it failed
as expected on the planted faults (strip buffers turned, a cell in the
keep-out, ``res_valid`` on the south edge).

The trial global route left an overflow of 13 tracks, 12 of them on M6
over the east side of the spine at x = 200 um, where the tile column meets
the channel. Hold is not repaired before the clock tree. Both are the next
stage's work.
