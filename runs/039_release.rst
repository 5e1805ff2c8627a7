.. ============================================================================
.. 039_release.rst : release 1.6 run on commit c1c6161
.. ============================================================================

==============================
Run 039: Release 1.6 Sign-off
==============================

1. Changes before the run
=========================

* The run control keeps a flag that the unit reset does not clear. It
  takes the receiving state at the first edge of an ``rst_n`` reset, is
  cleared while both domains are in reset or when the drop starts, and
  makes the next start drop the rest of a plane that the reset cut,
  whatever run did in between (commit 60b5b32). Before, the drop was
  decided only from the run bit in the first cycle out of reset, so a run
  cleared around the reset let the tail of the cut plane through as a
  plane of its own.
* Run ``reset_cut`` of the testbench covers the cut, and run ``reset_clk``
  goes on with its cases, since the sign-off bench takes twelve runs at
  most. On the run control without the flag it fails with a wrong header
  for the tail of the cut plane (``make sim-cut-fault``):

  .. code-block:: text

     BENCH FAIL 27059.826 ns  plane 2 (sequence 0) word 0 is 000000001600c0000, expected 00000000080130000
     sim-cut-fault: the tail of the cut plane was sent as a plane

* New own checks of the routed layouts: the tile's latest register clock
  arrival at SS against 350 ps and the spread of its port registers'
  arrivals against 40 ps at each corner (``make tile-clock-check``), and
  the SLVT share of the tile and the block against 28% (``make
  tile-vt-check``, ``make top-vt-check``), each with planted faults.
* The tiles' sign-off limits hold a goal of at most 80 ps of clock skew.
* The three blocks' recorded excepted endpoints became 3,360 (from 3,356).
  An interrupted ``make release`` on commit 60b5b32, whose layouts equal
  those of this run, failed the ``record`` check on that figure alone, in
  sign-off runs of the groups that give the recorded figures. The flag's
  input comes from the register file through the start of a run, like that
  of the other run control flops, so the crossing exception from ``pclk``
  to ``clk`` covers its endpoints. The figure was renewed with ``signoff
  run --record --only exceptions``.
* Both grades' hand-off views carry release 1.6.

2. Run
======

Run 039 is ``make release THREADS=5`` in a fresh checkout of commit
c1c6161, with ``build/`` linked to an empty folder and an empty ``HOME``.
It started at 16:45 and ended at 18:52 with exit 0, after 2 h 07 min,
without a stop. All five levels passed at the release bars:

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sft_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sft_tile_1250: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS sft_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: every level and check ran

The sign-off figures against run 038 (release 1.5) are given below. The
tiles are built from unchanged sources and give run 038's figures. The
blocks were laid out again with the flag.

=================  =====================  =====================  ====================  ===================
Level              Setup SS, run 038      Setup SS, run 039      Hold FF, 038 / 039    Power, 038 / 039
=================  =====================  =====================  ====================  ===================
``sft_tile``       +18.1 ps               +18.1 ps               +0.4 / +0.4 ps        6.03 / 6.03 mW
``sft_top``        +49.2 ps               +49.4 ps               +5.0 / +8.4 ps        86.23 / 86.20 mW
``sft_top_eco``    +22.3 ps               +12.9 ps               +5.4 / +7.5 ps        59.76 / 59.73 mW
``sft_tile_1250``  +10.0 ps               +10.0 ps               +4.9 / +4.9 ps        6.79 / 6.79 mW
``sft_top_1250``   +8.5 ps                +12.1 ps               +11.1 / +9.6 ps       66.73 / 66.80 mW
=================  =====================  =====================  ====================  ===================

The blocks' cell area rose by about 1% (``sft_top_eco`` 4,462.0 um2
against 4,419.2 um2), and the flow's final report read +14.3 ps at SS for
the changed block, close to the sign-off's +12.9 ps.

The new checks read as follows on both grades. Each planted fault failed
for its own limit.

================================  ============================  ============================
Check                             1.125 GHz                     1.25 GHz
================================  ============================  ============================
latest tile arrival at SS         264.9 ps                      284.9 ps
port-register spread, SS/TT/FF    23.4 / 19.9 / 18.6 ps         25.1 / 20.5 / 18.7 ps
SLVT share, tile and block        8.8%, 7.6%                    11.6%, 12.5%
tile skew (sign-off goal)         24.7 ps                       30.3 ps
fault ``late`` (root buffer)      392.4 ps, failed              451.2 ps, failed
fault ``skew`` (leaf buffer)      69.9 ps at SS, failed         58.9 ps at SS, failed
fault ``slvt`` (cells swapped)    30.0%, failed                 30.0%, failed
================================  ============================  ============================

Every other own check passed and every planted fault failed, on both
grades:

* The tile's views stayed within 0.7 ps (first grade) and 0.6 ps (grade)
  of the extraction on all 1,392 arcs at each corner.
* The floorplan check read 58.7% and 59.6% routed utilization in the
  tiles, and put no cell farther than 14.6 um (tile) and 14.4 um (block)
  from a spare group.
* The block's hold fault ``late`` planted -5.9 ps (BUFx2 on a spine leaf
  buffer, first grade) and -4.9 ps (BUFx4, grade), which the ECO stage
  repaired.
* The drop in sustained fitting summed 2.47% (VDD) in the first grade,
  with the block at 108.24 mW, and 2.75% in the grade at 122.35 mW,
  against 3%.
* ``release-lef-compare`` and ``grade-lef-compare`` found 0 mismatches,
  and both hand-offs were built and read back.

3. Not checked
==============

* The rule of the clock check that no path runs from port to port had no
  planted fault in this run, and the block's SLVT check was not seen to
  fail on a bad block. Both faults were added after the run and fail in
  CI.
* Run ``reset_cut`` cuts planes at beats 64, 128 and 256 only.
* The SRAM figures rest on the macros' typical-only views.
