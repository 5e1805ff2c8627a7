.. ============================================================================
.. 037_release.rst : release 1.5 run and the grade tile's drop
.. ============================================================================

================================================
Run 037: Release 1.5 Run and the Grade Tile Drop
================================================

1. Run
======

Run 037 is ``make release THREADS=5`` in a fresh checkout of commit
a480908, with ``build/`` linked to an empty folder and an empty ``HOME``,
started at 23:02. The changed block's sign-off ran beside the rest of the
first grade, and CI ran beside the release from 23:19 and passed in
1,816 s (function 1,138 s, layout 1,805 s, grade 641 s). The run did not
pass.

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sft_tile_1250 (not signed off): 28 passed; failed: ir; ...
   SIGNOFF FAIL sft_top (not signed off): 29 passed; failed: record; ...
   SIGNOFF FAIL sft_top_eco (not signed off): 30 passed; failed: record; ...

The grade's tile failed on its static drop, which stopped the grade's half
before its block. The first grade's two blocks failed only ``record``, whose
figures were still those of release 1.4's layouts:

.. code-block:: text

   fail cell_area_um2: 4416.6, recorded as 4190.3 (within 83.8)
   fail cell_area_um2: 4419.2, recorded as 4192.9 (within 83.9)
   fail setup_slack_ns: 0.022347, recorded as 0.051931 (within 0.0178)

The spares add 256 um2 to the block. The changed block's setup slack fell
from +51.9 ps to +22.3 ps, and the block's from +58.2 ps to +49.2 ps, with
the new tile and its views.

2. The grade tile's drop
========================

.. code-block:: text

   fail drop/VDD: 1.038 % (at most 1), 7.27 mV at clkbuf_leaf_41_clk (43.578, 25.11)

Three BUFx12 clock buffers (``clkbuf_3_1__f_clk``, ``clkbuf_leaf_40_clk``
and ``clkbuf_leaf_41_clk``) stood within 4 um of each other, midway between
the M5 straps at x = 38.27 and 49.07 um. The tile's power was unchanged
(6.76 mW against 6.82 mW in run 034), so the cause was where its largest
currents entered the rails. After the tree is built, each clock buffer is
now moved to within a reach of the nearest VDD strap, and legalized with
the rest. The sign-off's ``--only power,ir`` gave:

=====================  ========  ========  ===========  ============
Reach                  VDD       VSS       Utilization  Flow SS, FF
=====================  ========  ========  ===========  ============
none (run 037)         1.038%    0.864%    59.4%        5.4, 7.5 ps
2.7 um                 1.022%    --        59.5%        9.3, 6.5 ps
1.0 um                 0.799%    0.790%    59.6%        4.4, 3.9 ps
=====================  ========  ========  ===========  ============

At 2.7 um legalization set the worst buffer back 4 um from the strap. The
reach is a setting of the grade alone (1.0 um), because release 1.2's tile
measured 0.79% and keeps its layout: its final DEF at the new commit
equals run 037's.

The moved tile changed the block's placement. The block's spine then took a
fourth delay buffer (24 ps each) to reach its target and arrived up to
604.5 ps, over the 595 ps insertion limit, because the spine's spread had
grown to 25 ps. A delay buffer that takes the latest register past the
limit is now taken back. The grade's block then took three buffers
(554.6 ps against a target of 571.2 ps) and routed with 11.6 ps of setup
and 9.5 ps of hold in the flow. Release 1.2's block routes to the same DEF
as in run 037.

3. After the run
================

In a fresh checkout of commit 8658d5c, the grade's tile was signed off at
the release bars:

.. code-block:: text

   SIGNOFF PASS sft_tile_1250: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

with setup +10.0 ps, hold +4.9 ps, 6.79 mW and 0.799% of drop. The figures
of ``sft_tile``, ``sft_top`` and ``sft_top_eco`` were renewed by
``--record --only placement,slack`` runs on run 037's layouts.
The grade's block at the same commit passed every check at the release
bars but ``record``, with setup +8.5 ps, hold +11.1 ps, 66.73 mW and
1.18% of drop:

.. code-block:: text

   fail synth_cells: 18665, recorded as 19744 (within 395)
   SIGNOFF FAIL sft_top_1250 (not signed off): 29 passed; failed: record; ...

Its cell area and slacks had been renewed by a ``--record --only
placement,slack`` run beside it, but not its synthesized cell count.

The first grade's own checks then ran on run 037's build. The scan shift
simulations of both levels passed and their broken chains failed, the views
check passed (4,176 arcs, worst within 5 ps) and its fault failed, flat
timing's planted faults failed, the floorplan and spare checks passed on
both levels and every planted fault failed on its item, the placed tile
was proved equal to the RTL, and the SRAM duty count ran. The block's
planted ECO fault ``late`` could not be planted on the new layout, so
``top-eco-fault`` failed. The power in sustained fitting, the drop runs
and the hand-off stopped when the disk filled with the builds of earlier
runs, which were then removed. The changed block's hand-off was then
built and read back, with its planted faults failing, and the grade's
hand-off was built. The abstracts of both grades' hand-offs kept every pin
of release 1.4's (``scripts/compare_lef.py`` against
``tests/reference/release_1.4``, 0 mismatches on each of the four), run by
hand and not through ``make release-lef-compare``.

4. Not checked
==============

No whole ``make release`` has passed on the candidate. ``sft_top`` and
``sft_top_eco`` were not signed off again with the renewed record. The
grade's own checks and the drop in sustained fitting of both grades did not
run.
