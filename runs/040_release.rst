.. ============================================================================
.. 040_release.rst : release 1.7 run on commits e72d792 and 0ebf737
.. ============================================================================

==============================
Run 040: Release 1.7 Sign-off
==============================

1. Changes before the run
=========================

* The cut-plane flag of the run control takes the resync pulse as well as
  the receiving state at a reset edge (commit f4f6cf4). The start that
  begins a drop clears the flag and sends the pulse, and reception rises
  one ``clk`` edge later, so an ``rst_n`` whose first edge fell in that
  cycle lost the cut plane. The mend is one gate and adds no flop.
* Run ``reset_cut``, and with it run ``reset_clk``, sweeps a second
  ``rst_n`` over the start of the drop, for a drop begun by a run write and
  for one begun out of reset with run set (commit 75034c3). On the flag of
  release 1.6 each sweep fails at the reset in the drop's first cycle
  (``make sim-cut-fault``):

  .. code-block:: text

     drop begun by a run write: BENCH FAIL 38466.585 ns  plane 4 (sequence 0) word 0 is 000000001780f0000, expected 00000000080130000
     drop begun out of reset: BENCH FAIL 38307.454 ns  plane 4 (sequence 0) word 0 is 000000001780f0000, expected 00000000080130000

* Both grades' hand-off views carry release 1.7.

2. Run
======

Run 040 is ``make release THREADS=5`` in a fresh checkout of commit
e72d792, with ``build/`` linked to an empty folder and an empty ``HOME``,
from 21:40 to 23:32. Four levels passed at the release bars, and the
1.25 GHz block failed the ``record`` check alone:

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sft_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sft_tile_1250: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   fail synth_cells: 19675, recorded as 18665 (within 373)
   SIGNOFF FAIL sft_top_1250 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Synthesis mapped the grade's block into 978 more cells for 0.15% more area
(40,220.3 against 40,160.6 um2), 809 of them inverters, with AO331, AO32
and AO222 cells traded for AO22 and AO332. The first grade's blocks moved by less than 1%.
The figure was renewed with ``signoff run --record --only size`` on this
build (commit 44749a1). The first grade's part of the run, with every own
check and planted fault and the changed block's power and drop, had ended
with no failure.

The grade's part of the release then ran again in the same build at
commit 0ebf737. Its layouts were reused, since their stamps matched, and
the tile's sign-off stood from the first part, whose inputs did not
change. The steps were ``make GRADE=1250 top-signoff
SIGNOFF_FLAGS=--release``, ``make grade-checks grade-handoff``, ``make
grade-power-fitting grade-drop-fitting``, and the checks of both grades
(``grade-lef-compare``, ``grade-lef-compare-fault``,
``release-lef-compare``, ``grade-paths``, ``grade-power``) with
``SIGNOFF_FLAGS=--release``. All exited 0 by 23:51.

.. code-block:: text

   SIGNOFF PASS sft_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grade's checks stopped once on the planted hold fault of the ECO
stage. On the new block the smallest leaf buffer missed hold at FF by
2.7 ps, short of the 3 ps that the fault asked for, so no fault was
planted. A delay cell in its place missed by 64.8 ps and left 98 failing
checks after the stage. The bound became 2 ps (commit 0ebf737), with which
the stage repaired 5 failing checks to 0. The other three blocks of runs
039 and 040 take the same buffer under either bound.

3. Results
==========

The sign-off figures against run 039 (release 1.6) are given below. The
tiles are built from unchanged sources and give run 039's figures.

=================  =====================  =====================  ====================  ===================
Level              Setup SS, run 039      Setup SS, run 040      Hold FF, 039 / 040    Power, 039 / 040
=================  =====================  =====================  ====================  ===================
``sft_tile``       +18.1 ps               +18.1 ps               +0.4 / +0.4 ps        6.03 / 6.03 mW
``sft_top``        +49.4 ps               +56.7 ps               +8.4 / +10.6 ps       86.20 / 86.22 mW
``sft_top_eco``    +12.9 ps               +29.9 ps               +7.5 / +10.4 ps       59.73 / 59.74 mW
``sft_tile_1250``  +10.0 ps               +10.0 ps               +4.9 / +4.9 ps        6.79 / 6.79 mW
``sft_top_1250``   +12.1 ps               +16.3 ps               +9.6 / +9.6 ps        66.80 / 66.67 mW
=================  =====================  =====================  ====================  ===================

The own checks read as follows. Every planted fault failed.

================================  ============================  ============================
Check                             1.125 GHz                     1.25 GHz
================================  ============================  ============================
latest tile arrival at SS         264.9 ps                      284.9 ps
port-register spread, SS/TT/FF    23.4 / 19.9 / 18.6 ps         25.1 / 20.5 / 18.7 ps
SLVT share, tile and block        8.8%, 7.1%                    11.6%, 15.7%
spare distance, tile and block    14.6 um, 14.4 um              14.6 um, 14.3 um
drop in sustained fitting (VDD)   2.47%, block at 108.27 mW     2.75%, block at 122.42 mW
drop in the workload, sum         1.84%                         1.98%
block hold fault for the ECO      -8.9 ps (BUFx2), repaired     -2.7 ps (BUFx2), repaired
================================  ============================  ============================

The tile's views stayed within 0.7 ps (first grade) and 0.6 ps (grade) of
the extraction on all 1,392 arcs at each corner. ``release-lef-compare``
and ``grade-lef-compare`` found 0 mismatches, and both hand-offs were built
and read back. ``make sim-cut-fault`` failed on both planted faults of the
cut-plane flag as above.

4. Not checked
==============

* The grade's part of the release ran at commit 0ebf737, not in the same
  invocation as the first grade's part, and the grade's tile was not
  signed off again at that commit.
* The sweeps of a second ``rst_n`` cut only beat 64 of a normal plane, and
  the phase of the reset within the ``clk`` cycle is not swept.
* The SRAM figures rest on the macros' typical-only views.
