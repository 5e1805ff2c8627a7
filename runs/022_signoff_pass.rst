.. ============================================================================
.. 022_signoff_pass.rst : whole sign-off of both levels on the frozen RTL
.. ============================================================================

=======================================
Run 022: Sign-off of Both Levels Passes
=======================================

1. Run
======

Run 022 is the whole sign-off of both levels on the frozen RTL, from commit
d780958. The tile was run first (``make tile-signoff``, 14 minutes), then the
block with ``--record`` (20 minutes), each in the background on four
threads a tool. Both verdicts are SIGNOFF PASS, and nothing stands in the
pending list.

2. Tile
=======

The lines below are taken from the tile's report.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  crossings    2 of 2 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 96 s
   PASS  equiv        5 of 5 items passed, 111 s
   PASS  electrical   13 of 13 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  corners      11 of 11 items passed, 124 s
   PASS  slack        30 of 30 items passed, 124 s
   PASS  routing      6 of 6 items passed, 158 s
   PASS  bench        15 of 15 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  exceptions   3 of 3 items passed, 433 s
   PASS  constrained  19 of 19 items passed, 433 s
   PASS  clocks       10 of 10 items passed, 433 s
   PASS  sdc          20 of 20 items passed, 433 s
   PASS  drc          3 of 3 items passed, 510 s
   PASS  rtl          6 of 6 items passed, 585 s
   PASS  power        3 of 3 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 676 s
   PASS  ir           2 of 2 items passed, 693 s
   N/A   levels       no macro is a hardened block with a gds and no netl
   N/A   goals        the design's goal.claimed (500) is not judged; this
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sft_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults

3. Block
========

The lines below are taken from the block's report.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 29 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    10 of 10 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  rtl          6 of 6 items passed, 130 s
   PASS  gatesim      24 of 24 items passed, 215 s
   PASS  placement    4 of 4 items passed, 216 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  macros       15 of 15 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 308 s
   PASS  mutants      2 of 2 items passed, 308 s
   PASS  electrical   13 of 13 items passed, 309 s
   PASS  slack        48 of 48 items passed, 310 s
   PASS  corners      11 of 11 items passed, 317 s
   PASS  power        4 of 4 items passed, 354 s
   PASS  lvs          7 of 7 items passed, 419 s
   PASS  clocks       16 of 16 items passed, 616 s
   PASS  constrained  19 of 19 items passed, 616 s
   PASS  exceptions   3 of 3 items passed, 616 s
   PASS  sdc          21 of 21 items passed, 616 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  routing      6 of 6 items passed, 736 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not co
   SIGNOFF PASS sft_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

4. Figures
==========

The main figures of the two runs are compared below.

=====================  ===========  ===========
Figure                 sft_tile     sft_top
=====================  ===========  ===========
Setup slack (SS)       33.5 ps      58.2 ps
Hold slack (FF)        4.5 ps       6.6 ps
Synthesized cells      16,441       18,526
Cell area              3,617 um2    4,190 um2
Die area               6,480 um2    96,992 um2
Power (workload)       5.98 mW      85.8 mW
Static drop            0.70%        1.05%
=====================  ===========  ===========

5. Not checked
==============

The DRC deck ran on a sample of windows (36 of 77 for the tile, 199 of 992
for the block), and markers in rules that stock blocks also break were not
judged. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
the cells' pins and no device was extracted. The SRAMs are black boxes with
their typical-only timing views, derated by 10%. Paths inside the tiles are
timed by their views at the block and by the flat timing of run 019.
