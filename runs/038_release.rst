.. ============================================================================
.. 038_release.rst : release 1.5 run on commit 501e350
.. ============================================================================

==============================
Run 038: Release 1.5 Sign-off
==============================

1. Changes before the run
=========================

Three changes came after run 037 and the grade's sign-off at commit
8658d5c:

* The grade block's synthesized cell count in ``runs/signoff.csv`` was
  renewed by ``signoff run signoff/sft_top_1250.toml --record --only
  size`` on that commit's build: 18,665 against release 1.4's 19,744.
  Synthesis of the block reads the tile's timing views, and the grade's
  tile views changed with the spares and the room made in run 036.
* The block's planted hold fault ``late`` (``flow/top/faults.tcl``) took
  the capture instance of the worst hold path at FF, which on the new
  layout is a tile (``u_tile7/scan_in[1]``), and stopped on its missing
  ``CLK`` pin. It now takes the first spine flop among the 50 worst hold
  endpoints, and sets its leaf clock buffer to the strongest of BUFx4,
  BUFx3 and BUFx2 that makes the block miss hold by more than 3 ps at FF,
  and fails if none does. On run 037's block, BUFx4 left +1.4 ps and
  BUFx2 planted -15.5 ps, with 40 failing checks, which the ECO stage
  repaired.
* The spare stage's repeated code (group creation, its report line and
  the free rows' update, in the grid and the gap filling, and the stage's
  body in both levels) became two procedures of
  ``flow/common/spares.tcl``. On run 037's placements of the tile and the
  block, the spare DEFs and reports are byte-equal to run 037's.

2. Run
======

Run 038 is ``make release THREADS=5`` in a fresh checkout of commit
501e350, with ``build/`` linked to an empty folder and an empty ``HOME``,
started at 04:04. All five levels passed at the release bars:

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sft_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sft_tile_1250: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS sft_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================  =================  ==========  ==========  ===========
Level              Setup SS, hold FF  Power (TT)  Worse rail  Cell area
=================  =================  ==========  ==========  ===========
``sft_tile``       +18.1 ps, +0.4 ps  6.03 mW     0.79%       3,596.5 um2
``sft_top``        +49.2 ps, +5.0 ps  86.23 mW    1.06%       4,416.6 um2
``sft_top_eco``    +22.3 ps, +5.4 ps  59.76 mW    1.05%       4,419.2 um2
``sft_tile_1250``  +10.0 ps, +4.9 ps  6.79 mW     0.80%       3,650.4 um2
``sft_top_1250``   +8.5 ps, +11.1 ps  66.73 mW    1.18%       4,485.5 um2
=================  =================  ==========  ==========  ===========

The final DEFs of the first grade's three levels equal, byte for byte,
those of run 037, and the grade's two those built at commit 8658d5c. The
floorplan check gave the routed tile 58.7% (first grade) and 59.6%
(grade) utilization, cell area over the core as the plan defines it, in
the plan's band of 58% within 2 points. The sign-off's own utilization
figure, on another base, reads 59.2% and 60.0%.

The grade's half ended without a fault. Its own checks passed and their
planted faults failed, including the block's ``late`` fault (BUFx2 on
``clkbuf_leaf_29_clk_spine``, -17.3 ps, repaired), and its hand-off was
built and read back. The first grade's own checks passed and every planted
fault failed, including ``late`` on ``clkbuf_leaf_60_clk_spine`` (-15.5
ps, repaired). The tile's views stayed within 0.7 ps (first grade) and 0.6
ps (grade) of the extraction on all 1,392 arcs at each corner.

The run then stopped at 07:10, after 3 h 06 min, on the first grade's drop
in sustained fitting:

.. code-block:: text

   problem sft_top_eco_fitting: each tile counts 9.120 mW, below u_tile2 in place, 9.122 mW
   result      FAIL

With the spares, the hottest tile of release 1.2 draws 9.122 mW in place in
the window, against 9.114 mW before, and the block's drop run counted each
tile at 9.12 mW. The count is now 9.13 mW (commit 50895f9). The grade's
hottest tile draws 10.424 mW, under its 10.48 mW.

3. The rest of the run
======================

At commit 50895f9, in the same checkout and build, the targets that the
stop left out were run by hand from 07:13, in the release's order:
``drop-fitting``, ``drop-fitting-fault``, ``eco-handoff``, ``eco-power``,
and then ``grade-lef-compare``, ``grade-lef-compare-fault``,
``release-lef-compare``, ``grade-paths`` and ``grade-power`` with
``SIGNOFF_FLAGS=--release``. Their results:

* ``drop-fitting`` passed with each tile at 9.13 mW (the block 108.36 mW)
  and ``drop-fitting-fault`` failed both planted faults with their
  reasons (a window 1 ns off, a 256x128 SRAM left at 2.145 mW).
* ``eco-handoff`` built the changed block's hand-off, read it back
  (views, abstracts, timer reads and pin table, the corner trials at both
  orientations), and its damaged views, trials and SDC all failed.
* ``eco-power`` gave the changed block's split with the tile at 6.030 mW.
* ``release-lef-compare`` found 0 mismatches in all four abstracts against
  release 1.4's (``sft_tile`` 351 pins, ``sft_top`` 313 pins), and
  ``grade-lef-compare`` 0 mismatches between the grades, whose moved-pin
  fault failed on the moved pin alone.
* ``grade-paths`` and ``grade-power`` ran (the grade's tile at 6.787 mW).

The last command ended at 07:35 with exit 0.

The drops in sustained fitting, in percent of 0.70 V, against the plan's
shares (1% tile, 2% block) and the specification's 3% a rail:

==========================  ======================  ==============================
Level                       Sign-off, workload      Sustained fitting
==========================  ======================  ==============================
Release 1.2 tile (1%)       6.03 mW, 0.76 / 0.79%   9.08 mW, 0.87 / 0.84%
Release 1.2 block (2%)      59.76 mW, 1.05 / 0.97%  108.36 mW, 1.60 / 1.48%
Release 1.2, summed (3%)    1.81 / 1.76%            2.47 / 2.32%
Grade tile (1%)             6.79 mW, 0.80 / 0.79%   10.36 mW, 0.91 / 0.87%
Grade block (2%)            66.73 mW, 1.18 / 1.09%  122.36 mW, 1.84 / 1.69%
Grade, summed (3%)          1.98 / 1.88%            2.75 / 2.57%
==========================  ======================  ==============================

4. Not checked
==============

No single ``make release`` has run from start to end on one commit of
release 1.5: run 038 stopped on the drop count and its last targets ran by
hand after the fix, in the same build. CI did not run beside the release;
it ran afterwards on the idle machine, at commit c82013e in a fresh clone
with an empty ``HOME``, and passed in 1,175 s (function 845 s, layout
1,165 s, grade 412 s).
