.. ============================================================================
.. 025_release.rst : release 1.0 from a fresh checkout
.. ============================================================================

==================================
Run 025: Release 1.0 Sign-off
==================================

1. Run
======

Run 025 is one ``make release THREADS=8`` in a fresh checkout of commit
9213fd8, with ``build/`` linked to an empty folder. ``make release`` runs
``make signoff`` with the sign-off's release bars (``--release``), at which
an open item fails. The run synthesized both levels, took each through every
layout stage to GDS, ran the sign-off of the tile and then of the block,
ran every own check of the project, collected the hand-off views and read
them back. It took 47 minutes (2,810 s, exit 0), of which the block's
sign-off took 28, set by its DRC. Both levels read SIGNOFF PASS at the
release bars, every own check passed and each planted fault failed as
intended. Commit 9213fd8 is release 1.0.

The layout inputs are those of runs 022 and 024, and the stages wrote the
same layouts: every sign-off figure equals run 024's, the hand-off LEF,
Liberty, netlist and SPEF of both levels are byte for byte those of run
024, and the routed picture drawn from the release build equals the
committed one. The GDS files differ from run 024's in their time stamps
only. The commits since run 024 added the hand-off read-back, the views
check of the block, the integration and release notes, and
``make release``.

2. Tile
=======

The lines below are taken from the tile's report. The checks that had
nothing to judge are left out (frozen, macros, antenna, rebuilt, levels,
faults).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  parasitics   3 of 3 items passed, 72 s
   PASS  slack        30 of 30 items passed, 72 s
   PASS  corners      11 of 11 items passed, 72 s
   PASS  electrical   13 of 13 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 79 s
   PASS  crossings    2 of 2 items passed, 92 s
   PASS  equiv        5 of 5 items passed, 231 s
   PASS  rtl          6 of 6 items passed, 264 s
   PASS  routing      6 of 6 items passed, 328 s
   PASS  exceptions   3 of 3 items passed, 377 s
   PASS  constrained  19 of 19 items passed, 377 s
   PASS  clocks       10 of 10 items passed, 377 s
   PASS  sdc          20 of 20 items passed, 377 s
   PASS  bench        15 of 15 items passed, 474 s
   PASS  drc          3 of 3 items passed, 556 s
   PASS  coverage     3 of 3 items passed, 613 s
   PASS  power        3 of 3 items passed, 684 s
   PASS  ir           2 of 2 items passed, 710 s
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 745 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The mutants check caught 28 of 30 and 20 of 20 in control logic, over the
release bar of 85% and 70%. The two survivors are those of run 024.

3. Block
========

The lines below are taken from the block's report. The checks that had
nothing to judge are left out (frozen, antenna, rebuilt, faults).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    10 of 10 items passed, 72 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  rtl          6 of 6 items passed, 246 s
   PASS  bench        16 of 16 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  electrical   13 of 13 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 382 s
   PASS  slack        48 of 48 items passed, 383 s
   PASS  corners      11 of 11 items passed, 383 s
   PASS  power        4 of 4 items passed, 395 s
   PASS  placement    4 of 4 items passed, 397 s
   PASS  grid         7 of 7 items passed, 426 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  ir           2 of 2 items passed, 753 s
   PASS  constrained  19 of 19 items passed, 759 s
   PASS  clocks       16 of 16 items passed, 759 s
   PASS  exceptions   3 of 3 items passed, 759 s
   PASS  sdc          21 of 21 items passed, 759 s
   PASS  macros       15 of 15 items passed, 850 s
   PASS  routing      6 of 6 items passed, 1011 s
   PASS  mutants      2 of 2 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1664 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Own checks
=============

Every own check passed, with the figures of run 024: scan shift through
the 4 chains of the tile (1,026 bits) and the 13 of the block (24,481 bits)
and the failure of each broken chain, the tile views within 0.7 ps on 1,392
arcs a corner, flat timing (``func`` at SS setup +29.7 ps, at FF hold +10.3
ps) and its two planted faults, the four-state check, the RTL at two lanes,
the wrap testbench and its fault, the floorplan checks and their planted
faults, the final-stage and ECO faults, and the proof of the placed tile
against the RTL. The hand-off read-back ran for the first time. The lines
below are taken from the run's output.

.. code-block:: text

   ss     3312 arcs, worst error 1.7 ps (prdata[7] from clk, late rise)
   tt     3312 arcs, worst error 0.9 ps (pwdata[10] from pclk, setup fall)
   ff     3312 arcs, worst error 1.0 ps (pwdata[10] from pclk, setup rise)
   9924 passed, 0 failed, 12 listed without comparison
   4 passed, 0 failed
   3 passed, 0 failed, 1 not applicable
   read sft_top func ss: 32819 instances, 34271 nets, setup 51.5 ps, hold 28.4 ps
   read sft_top func ff: 32819 instances, 34271 nets, setup 252.6 ps, hold 11.4 ps
   read sft_tile func ff: 19831 instances, 21310 nets, setup 137.4 ps, hold 2.9 ps
   handoff-check: views, abstracts, timer reads and pin table agree with the layouts
   shifted table: 3307 passed, 1 failed, 4 listed without comparison
   moved pin: FAIL  pins   313 DEF pins (311 signal, 2 supply, 340 shapes) against 313 LEF pins, 2 mismatches
   dropped obstruction: FAIL  keepout ... 1 problem FAIL  layers_inside ... 367445 not covered by OBS or a pin
   edited pin table: lef_pins: FAIL, build/checks/handoff/fault/pins.rst differs from the views, 1 lines out and 1 in
   handoff-check-fault: every damaged view failed the read-back

The lines give the block's views against its flat layout at each corner,
the LEF checks of the block and of the tile, three of the twelve timer
reads, and the planted faults of the read-back. The renamed SPEF net and the
misspelt SDC port each failed the read with a warning of the timer, whose
lines stand in ``tools/logs/handoff_025.txt`` with the warning on tied tile
inputs that the read accepts. The timer reads of the
hand-off views use the flow's extraction and the hand-off SDC with its
driving cells, so their slacks differ from the sign-off's, which extracts
on its own. Only the read's warnings and annotation are judged.

5. Figures
==========

The table gives the main figures of run 024 and of the release run.

==============================  ==================  ==================
Figure                          Run 024             Run 025
==============================  ==================  ==================
Tile setup slack (SS)           33.5 ps             33.5 ps
Tile hold slack (FF)            4.5 ps              4.5 ps
Block setup slack (SS)          58.2 ps             58.2 ps
Block hold slack (FF)           6.6 ps              6.6 ps
Flat setup / hold               29.7 / 10.3 ps      29.7 / 10.3 ps
Block insertion, flat timing    531.3 ps            531.3 ps
Tile views against extraction   0.7 ps              0.7 ps
Block views against extraction  not checked         1.7 ps
Tile / block die area           6,479.6 / 96,992    6,479.6 / 96,992
Static drop, tile / block       0.70% / 1.05%       0.70% / 1.05%
Block power (workload)          85.8 mW             85.8 mW
Tile / block mutants caught     28 / 30 of 30       28 / 30 of 30
Run time                        50 min              47 min
==============================  ==================  ==================

6. Not checked
==============

The sign-off DRC ran on the sampled windows of the default draw (36 of 77
for the tile, 199 of 992 for the block), and LVS traced metal to pins only,
as in run 024. After the run, the DRC alone was run again on the release
build with two other draws of windows (``signoff run ... --only drc --seed
2`` and ``--seed 3``, each with its own output folder). All four passed, the
tile's in about 6 minutes and the block's in about 45 at three threads
each, with no marker outside the rules that stock blocks break. The union
of the windows of the three draws was not computed. The read-back's timer reads judge warnings and annotation,
not slack. What else the release leaves unchecked is listed in the
ypsilanti-SFT Release 1.0 Notes, section 5.
