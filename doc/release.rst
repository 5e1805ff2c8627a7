.. ============================================================================
.. release.rst : releases of the block
.. ============================================================================

===========================
ypsilanti-SFT Release Notes
===========================

1. Release 1.7
==============

Release 1.7 keeps the record of a cut plane through a second reset of the
``clk`` domain at the start of the drop, and rebuilds both grades from
synthesis. The pins, the outline and the sign-off limits stay as they
were. Both grades' hand-off views carry release 1.7. The release is commit
0ebf737, signed off in run 040.

1.1 Second reset at the start of a drop
---------------------------------------

The flag that records a cut plane is cleared by the start that begins the
drop, and the same start sends the one-cycle resync pulse. Reception shows
the drop only from the next ``clk`` edge. In release 1.6 the flag sampled
reception alone at a reset edge, so an ``rst_n`` whose first edge fell in
that cycle lost the flag and the pulse, and the next start took the rest of
the cut plane as beat 0 onwards of a plane with a framing error. This held
for a drop begun by the write that sets run and for one begun out of reset
with run set. The flag now takes the resync pulse as well, so every cycle
of a drop that has begun is recorded (ypsilanti-SFT Interface
Specification, section 4.1). The mend is one gate in the spine and adds no
flop.

Run ``reset_cut``, and with it run ``reset_clk``, sweeps a second ``rst_n``
over the start of the drop, one ``clk`` cycle at a time from one edge
before the start to four cycles into the drop, for both ways of starting
it. Run is cleared during the second reset and set after it, and each
point checks that the rest of the cut plane gives no result and that the
next plane comes as sequence 0. On the flag of release 1.6
(``tests/faults/cut_drop_forgotten.patch``) both sweeps fail at the reset
in the drop's first cycle, with the tail sent as header 0x00000001780F0000
(``make sim-cut-fault``).

1.2 Release run
---------------

Run 040 is ``make release THREADS=5`` in a fresh checkout of commit
e72d792 with an empty ``build/`` and ``HOME``. Synthesis mapped the
grade's block into 5% more cells for 0.15% more area, so its ``record``
check failed on the cell count alone, and the figure was renewed. The
planted hold fault of the grade's ECO stage found no buffer that missed
by its 3 ps on the new block, and takes a miss of 2 ps since commit
0ebf737. The grade's block sign-off and the grade's part of the release
then ran again in the same build at that commit. All five levels passed
at the release bars:

=================  ======================  ======================  ==========
Level              Verdict (run 040)       Setup, hold             Power
=================  ======================  ======================  ==========
``sft_tile``       SIGNOFF PASS            +18.1 ps, +0.4 ps       6.03 mW
``sft_top``        SIGNOFF PASS            +56.7 ps, +10.6 ps      86.22 mW
``sft_top_eco``    SIGNOFF PASS            +29.9 ps, +10.4 ps      59.74 mW
``sft_tile_1250``  SIGNOFF PASS            +10.0 ps, +4.9 ps       6.79 mW
``sft_top_1250``   SIGNOFF PASS            +16.3 ps, +9.6 ps       66.67 mW
=================  ======================  ======================  ==========

The tiles give release 1.6's figures, since their sources did not change.
Every own check of both grades passed and every planted fault failed, and
both hand-offs were built and read back. The drops in sustained fitting
summed 2.47% (VDD) for the first grade and 2.75% for the grade, against
3%. The SLVT share of the grade's block rose to 15.7% (limit 28%), and the
hand-off abstracts of both grades keep every pin of release 1.4
(runs/040_release.rst).

1.3 Open items
--------------

* Release 1.2's tile holds by 0.4 ps at FF, on the scan input path through
  an HB1 delay cell.
* The spares are sized for the plan's two changes, but no change has been
  made with them. Both cut-plane mends were laid out in new runs of both
  grades.
* The grade's part of run 040 ran at a later commit than the first
  grade's, in the same build, and the grade's tile was not signed off
  again at that commit.
* Run ``reset_cut`` cuts planes only at beats 64, 128 and 256, and a reset
  within three ``clk`` edges of a beat with ``strip_last`` is not tested.
  The sweeps of a second reset cut only beat 64, on a falling ``clk``
  edge.

2. Release 1.6
==============

Release 1.6 mends the reception after a reset of the ``clk`` domain alone
that cuts a plane, adds the project's own checks of the tile's clock
insertion, the spread of its port registers and the SLVT share, and
rebuilds both grades from synthesis with the spares of release 1.5. The
pins, the outline and the sign-off limits stay as they were, apart from the
tile's new goal of at most 80 ps of clock skew. Both grades' hand-off views
carry release 1.6. The release is commit c1c6161, signed off in run 039.

2.1 Cut plane after rst_n
-------------------------

When ``rst_n`` alone fell while a plane was being received, and run was
cleared around the reset and set again after it, the next start took the
rest of the cut plane as beat 0 onwards of a plane of its own. That plane
was fitted with positions counted from the wrong strip, sent with a
framing error and counted by PLANES, WINDOWS and FRAME_ERRORS. The run
control decided the drop only from the run bit in its first cycle out of
reset. It now keeps a flag that the unit reset does not clear. The flag
takes the receiving state at the first edge of the reset, is cleared while
both domains are in reset or when the drop starts, and makes the next
start drop up to and including the next beat with ``strip_last``
(ypsilanti-SFT Interface Specification, section 4.1).

Run ``reset_cut`` of the testbench cuts planes with ``rst_n`` alone, with
run cleared before, during or by ``presetn``, with ``presetn`` between the
release and the next run, and in the drop after beat 255, and checks that
each start drops the rest and sends the next plane as sequence 0. The
sign-off bench takes at most twelve runs, so run ``reset_clk`` goes on with
these cases. On the run control of release 1.5 the run sends the tail of
the cut plane as plane 0 and fails (``make sim-cut-fault``).

The flag adds one flop and its gates to the spine. Its input is reached
from the register file through the start of a run, like the other run
control flops, so the crossing exception from ``pclk`` to ``clk`` covers
four more endpoints (3,360 against 3,356). The figures of
``runs/signoff.csv`` were renewed for that count with ``signoff run
--record --only exceptions`` on the three blocks.

2.2 Clock and threshold-voltage checks
--------------------------------------

The targets below were measured by the flow's reports but compared with no
limit. They are now failing checks of both grades, in CI and in the
release, and each was seen to fail on its planted fault.

==============================  ========  ==================  ==================  ==============================
Check                           Limit     Release 1.6         Grade               Planted fault
==============================  ========  ==================  ==================  ==============================
latest register clock arrival   350 ps    264.9 ps            284.9 ps            root clock buffer swapped for
in the tile at SS                                                                 a delay cell
spread of the tile's port       40 ps     23.4 ps             25.1 ps             leaf buffer of the most port
registers, worst corner                                                           registers made smaller
SLVT share of cells             28%       tile 8.8%, block    tile 11.6%, block   RVT cells swapped to SLVT
                                          7.6%                12.5%               until 30%
clock skew in the tile          80 ps     24.7 ps             30.3 ps             (the sign-off's goal)
==============================  ========  ==================  ==================  ==============================

The clock check times the final tile one corner at a time with its SPEF,
with the clock port's driving cell and the late derate, and fails on a
register without an arrival, a port that reaches anything but registers,
or a net without parasitics. The SLVT check counts the standard cells of
the level, taps and fill left out and the tiles at their own level.

2.3 Release run
---------------

Run 039 is ``make release THREADS=5`` in a fresh checkout of commit
c1c6161 with an empty ``build/`` and ``HOME``. It ran from start to end
without a stop and exited 0 after 2 h 07 min. All five levels passed at
the release bars:

=================  ======================  ======================  ==========
Level              Verdict (run 039)       Setup, hold             Power
=================  ======================  ======================  ==========
``sft_tile``       SIGNOFF PASS            +18.1 ps, +0.4 ps       6.03 mW
``sft_top``        SIGNOFF PASS            +49.4 ps, +8.4 ps       86.20 mW
``sft_top_eco``    SIGNOFF PASS            +12.9 ps, +7.5 ps       59.73 mW
``sft_tile_1250``  SIGNOFF PASS            +10.0 ps, +4.9 ps       6.79 mW
``sft_top_1250``   SIGNOFF PASS            +12.1 ps, +9.6 ps       66.80 mW
=================  ======================  ======================  ==========

The tiles give release 1.5's figures, since their sources did not change.
Every own check of both grades passed and every planted fault failed, and
both hand-offs were built and read back. The drops in sustained fitting
summed 2.47% (VDD) for the first grade and 2.75% for the grade, against
3%, and the hand-off abstracts of both grades keep every pin of release
1.4 (runs/039_release.rst).

2.4 Open items
--------------

* Release 1.2's tile holds by 0.4 ps at FF, on the scan input path through
  an HB1 delay cell.
* The spares are sized for the plan's two changes, but no change has been
  made with them. The cut-plane mend was laid out in a new run of both
  grades.
* Run 039 did not run two planted faults added after it, an output of
  the tile driven from an input (``make tile-clock-check-fault``) and SLVT
  swapped into the block (``make top-vt-check-fault``). Both fail their
  checks in CI.
* Run ``reset_cut`` cuts planes only at beats 64, 128 and 256, and a reset
  within three ``clk`` edges of a beat with ``strip_last`` is not tested.

3. Release 1.5
==============

Release 1.5 puts spare cells into both levels of both grades as a new base
layout. It changes no RTL and no function, and the pins, the outline and
the sign-off limits stay as they were. The candidate is commit 501e350,
with the drop count of commit 50895f9. In run 038 all five levels read
SIGNOFF PASS at the release bars, but the run stopped before its end
(section 3.3). Release 1.6 carries the spares, and its run 039 ran whole.

3.1 Spare cells
---------------

Each level carries groups of ten tied RVT cells (one scan flop, an AO22,
two AO21, a NAND2, a NOR2, a buffer, two inverters and the tie cell), 28 in
the tile and 244 in the block, so that a change after the base layers are
fixed can be made in the metal layers alone (ypsilanti-SFT Design Plan,
section 5.4; ypsilanti-SFT Integration Notes, section 12). A stage after
global placement places them on a grid and in the gaps that macros leave,
and no cell of either level lies farther than 14.6 um from a group, against
the plan's 17 um. The spare flops have tied clock pins and are on no scan
chain. The sign-off's structure, equivalence and clock checks pass with the
spares in and need no entry for them (runs/035_spare_cells.rst).

3.2 Room in the grade's tile
----------------------------

The spares took the 1.25 GHz tile to 60.5% routed utilization, over the
plan's 60%. Setup repair now gives its slack beyond the target back for
area, and hold repair may use the HB delay cells, which took the tile to
59.4% (3,639.0 um2 of cells) and release 1.2's to 58.7% (3,596.5 um2), from
59.9% and 59.1% in run 034 (runs/036_grade_room.rst).

The grade's tile then read 1.038% of static drop on VDD at sign-off,
against its share of 1%, at three clock buffers clustered midway between
two M5 straps. In the grade, the clock buffers are now kept within 1.0 um
of a VDD strap, which gave 0.799% (VDD) and 0.790% (VSS) at 59.6%
utilization. The moved tile changed the block's placement so that its
spine took a fourth delay buffer and arrived up to 604.5 ps, over the
595 ps limit, so a delay buffer that takes the latest register past the
limit is now taken back. Release 1.2's tile and block route to the same
DEFs as before both changes (runs/037_release.rst).

3.3 Release run
---------------

Run 037, ``make release THREADS=5`` in a fresh checkout of commit a480908,
failed: the grade's tile on its drop (section 3.2), and the first grade's
blocks on the ``record`` check alone, whose figures were those of release
1.4's layouts. The figures were renewed, the grade block's synthesized
cell count with them, since its synthesis reads the grade tile's changed
timing views (18,665 cells against 19,744). The block's planted hold fault
``late`` could not be planted on the new layout, because the worst hold
endpoint is now a tile's scan input: it now takes the first spine flop
among the worst endpoints, and the strongest leaf buffer that makes it
miss by more than 3 ps (runs/037_release.rst, runs/038_release.rst).

Run 038 is ``make release THREADS=5`` in a fresh checkout of commit
501e350 with an empty ``build/`` and ``HOME``. All five levels passed at
the release bars, on layouts equal byte for byte to those of run 037 and
of commit 8658d5c:

=================  ======================  ======================  ==========
Level              Verdict (run 038)       Setup, hold             Power
=================  ======================  ======================  ==========
``sft_tile``       SIGNOFF PASS            +18.1 ps, +0.4 ps       6.03 mW
``sft_top``        SIGNOFF PASS            +49.2 ps, +5.0 ps       86.23 mW
``sft_top_eco``    SIGNOFF PASS            +22.3 ps, +5.4 ps       59.76 mW
``sft_tile_1250``  SIGNOFF PASS            +10.0 ps, +4.9 ps       6.79 mW
``sft_top_1250``   SIGNOFF PASS            +8.5 ps, +11.1 ps       66.73 mW
=================  ======================  ======================  ==========

Every own check of both grades passed and every planted fault failed, and
the grade's hand-off was built and read back. The run stopped after
3 h 06 min on the first grade's drop in sustained fitting: with the spares
the hottest tile of release 1.2 draws 9.122 mW in place in the window,
over the 9.12 mW that the block's drop run counted for each tile. The
count is now 9.13 mW (commit 50895f9), and the targets that the stop left
out (the drop in sustained fitting and its fault, the changed block's
hand-off and power, the abstract comparisons, the path classes and the
grade's power split) then ran in the same build.
All passed, the abstracts of both grades with no pin mismatch against
release 1.4's, and every planted fault among them failed.

The drops in sustained fitting are 2.47% (VDD, summed) for release 1.2 and
2.75% for the grade, against 3% a rail, with the tile at 0.87% and 0.91%
of its 1% share and the block at 1.60% and 1.84% of its 2%.

3.4 New checks
--------------

The checks below are new. Each must fail on its planted fault.

================================  =====================================  ===================================
Check                             Passes when                            Planted fault
================================  =====================================  ===================================
Spares in the floorplan check     group count and mix as planned, every  a group removed, a spare input
                                  cell within 17 um of a group, inputs   left floating
                                  tied, outputs open, none in a chain,
                                  the tree or the keep-out
Pins against release 1.4          both grades' hand-off abstracts keep   the moved-pin fault of the
                                  every pin of release 1.4's             abstract comparison
================================  =====================================  ===================================

3.5 Open items
--------------

* No single ``make release`` has run from start to end on one commit of
  release 1.5. Run 038 stopped on the drop count, and its last targets
  ran by hand after the fix, in the same build. Run 039 of release 1.6 ran
  whole.
* Release 1.2's tile holds by 0.4 ps at FF, on the scan input path through
  an HB1 delay cell, against 4.5 ps in release 1.4.
* The spares are sized for the plan's two changes, but no change has been
  made with them.

4. Release 1.4
==============

The candidate for release 1.4 is commit 1a26ed9 of this repository. It
signs off the 1.25 GHz grade of release 1.3 at the release bars, and
measures the static drop of both grades in sustained fitting, the state
that draws most, with each SRAM at no less than the power that the
specification assumes for the drop. The layouts of both grades are those of
release 1.3, unchanged. Release 1.2 stays the 1.125 GHz hand-off, and the
grade's hand-off views now carry release 1.4. Run 034 is ``make release
THREADS=7`` in a fresh checkout of the candidate with an empty ``build/``
(section 4.3).

4.1 The reset sweep's check
---------------------------

The testbench's reset sweep abandons a template read at the ``pclk`` edge at
which it sees ``presetn`` low and records that edge as the read's end. When
``presetn`` fell in the same time step, the check took the read as one that
had ended before the reset, because it compared the two times with
``<=``. At 0.8 ns the sweep's offsets of 20 and 40 ns land on ``pclk``
edges, so ``reset_both`` failed four of its 300 points there, on RTL and
netlists alike. The check now counts a read whose end is the reset's own
time step as cut by that reset (runs/032_reset_tie.rst). The interface
specification states what a transfer does when its last ``pclk`` edge meets
the assertion of either reset (ypsilanti-SFT Interface Specification,
section 4.1), and the check follows it. The refused case of ``rst_n`` was
reviewed for the same tie and left as it was, since ``rst_n`` refuses no
read before the third ``pclk`` edge after it falls.

A planted fault, ``tests/faults/read_done_abandoned.patch``, makes the
testbench record a completed template read as abandoned. The sign-off's
``faults`` check of ``sft_tile_1250`` must see it fail the ``reset_both``
run. The grade's rows left ``tb/pending``, which is now removed, and the
grade's bench, gate-level, coverage and mutant checks pass in full at
0.8 ns.

4.2 Static drop in sustained fitting
------------------------------------

The sign-off computes the drop at the whole workload's power, in which the
SRAMs of release 1.2 draw 5.35 mW in all against the 22 mW that the
specification assumes. The drop is now also measured by sign-off runs of
each level over the sustained-rate window of the workload (``make
drop-fitting``, ``make grade-drop-fitting``; run 033). At the block each
tile counts the hottest in-place power of the eight in that window (9.12 mW,
grade 10.48 mW), and each 256x128 SRAM is raised to at least 3.0 mW. The
256x64 SRAMs already draw more than their 2.0 mW in the window and are
counted as measured. The window and the counts are checked against the power
measurement of ypsilanti-SFT Integration Notes, section 4.3. The drops are
given below as a percentage of 0.70 V, VDD first, against the plan's shares
and the specification's 3% per rail.

==========================  ======================  ==============================
Level                       Sign-off, workload      Sustained fitting
==========================  ======================  ==============================
Release 1.2 tile (1%)       5.98 mW, 0.70 / 0.67%   9.08 mW, 0.84 / 0.81%
Release 1.2 block (2%)      59.37 mW, 1.04 / 0.96%  108.18 mW, 1.60 / 1.47%
Release 1.2, summed (3%)    1.75 / 1.63%            2.44 / 2.28%
Grade tile (1%)             6.82 mW, 0.81 / 0.86%   10.42 mW, 0.94 / 0.96%
Grade block (2%)            66.99 mW, 1.19 / 1.10%  122.35 mW, 1.83 / 1.69%
Grade, summed (3%)          2.05 / 1.96%            2.77 / 2.66%
==========================  ======================  ==============================

Every level meets its share and every rail its 3%, so the grid of neither
grade was changed. The grade's margins are small: 0.035 points in the
tile, 0.165 at the block and 0.227 on VDD summed.

4.3 Sign-off
------------

Run 034 is ``make release THREADS=7`` in a fresh checkout of commit 1a26ed9
with an empty ``build/`` and an empty ``HOME``. It ran from start to end
without a stop and exited 0 after 4 h 03 min. All five levels read SIGNOFF
PASS at the release bars, with the figures of runs 027 and 029, since no
layout changed: ``sft_tile`` (+33.5 ps setup, +4.5 ps hold, 5.98 mW),
``sft_top`` (+58.2 ps, +6.6 ps, 85.84 mW), ``sft_top_eco`` (+51.9 ps, +7.0
ps, 59.37 mW, frozen 8 of 8), ``sft_tile_1250`` (+21.3 ps, +5.9 ps, 6.82 mW)
and ``sft_top_1250`` (+16.5 ps, +9.4 ps, 66.99 mW). The drop in sustained
fitting gave run 033's figures on both grades. Every own check of release
1.3 ran again on both grades and passed, every planted fault failed, and
both hand-offs were built and read back (runs/034_release.rst). Besides the
layout checks of section 5.6, these include the four-state check, the wrap
testbench, the SRAM clock checker, and the corner trial, orientation check
and SDC port slacks of the hand-off read-back.

4.4 New checks
--------------

Each check below is part of ``make release``, and each was seen to fail on
the input given.

================================  ======================================  ======================================
Check                             Result                                  Seen to fail on
================================  ======================================  ======================================
reset sweep of the testbench      ``reset_both`` passes at 0.8 ns         a completed read recorded as
                                                                          abandoned (sign-off ``faults``)
drop in sustained fitting         section 4.2                             a window 1 ns off, a block without
                                                                          the SRAM addition
================================  ======================================  ======================================

4.5 Open items
--------------

The open item of release 1.3 on the reset sweep is closed. No item is
added. The sustained-fitting power and the tile counts of the drop runs
rest on the project's own measurement of the window, and the SRAM figures
on the macros' typical-only views.

5. Release 1.3
==============

The candidate for release 1.3 is commit f597871 of this repository. It adds
a 1.25 GHz speed grade of release 1.2, ``sft_tile_1250`` and
``sft_top_1250``: the same function, outline and pins, built afresh from
synthesis at a fit clock of 0.8 ns, with every other target unchanged.
Release 1.2 stays the 1.125 GHz hand-off, and its layouts and sign-off
figures are unchanged. Run 031 is ``make release THREADS=7`` in a fresh
checkout of commit 74220ab, which adds to the candidate only documents and
run records, with an empty ``build/``, in which the two grades ran side by
side. It ran from start to end without a stop and exited 0 after 2 h 55 min.
It signed off ``sft_tile``, ``sft_top`` and ``sft_top_eco`` at the release
bars, all three SIGNOFF PASS with run 027's figures, and the grade's two
levels without them, both SIGNOFF OPEN on the rows of ``tb/pending`` alone,
with run 029's figures. It ran every own check on the layouts of both
grades, measured both blocks' power in sustained fitting, built and read
back both hand-offs, and compared the grade's abstracts with release 1.2's.
The final DEFs of all five levels equal, byte for byte, those of the working
build that run 030 also matched. Run 030, the same make at commit 7f33d72,
had stopped once, in the grade's power measurement, whose run name lacked
the grade's period; the rest had been run by hand in the same build, and
both faults that it showed are fixed (commits 05197f0 and f597871; run 030,
section 2).

The grade is not signed off. Every timing, layout, power and logic check of
both levels passes, but the sign-off testbench's ``reset_both`` run fails at
exactly 0.8 ns on a tie in the locked testbench (section 5.5), so bench,
gatesim, coverage and mutants stand open in ``tb/pending`` and the grade's
verdict is SIGNOFF OPEN. An open item fails the release bars, so the grade
was signed off without them.

5.1 The grade
-------------

The fit clock's period is now a setting. ``constraints/grade.tcl`` gives the
period of each grade (888.9 ps and 800 ps), both functional SDCs take it
from there through ``SFT_GRADE``, and every other figure of the constraints
is derived from it as before. The port budgets of the block keep their
values in ns, as the chip keeps its own delays at the ports, and the tile's
budgets stay 70% of the period outside the tile. ``make GRADE=1250`` builds
the levels in folders of their own (``build/sft_tile_1250``,
``build/sft_top_1250``), and ``grade.mk`` runs the grade's build, sign-off,
checks and hand-off in a make of its own. The sign-off configurations of the
grade include the locked limits of the grade and share the rest of each
level's configuration with the first grade.

The block is synthesized from release 1.2's patched RTL, so its ten SRAM
clock gates come from synthesis. The block's clock tree now handles such a
gate: the gate stands beside its SRAM's clock buffer, takes the tree net one
level above the nearest leaf, and is brought to the spine registers' target
by delay buffers, so the SRAM clock pins are balanced with the rest of
``clk``.

5.2 Closure
-----------

Release 1.2's routed layouts, timed at 0.8 ns, missed setup by 59.2 ps in
the tile (the lane and update registers) and by 39.9 ps in the block (the
port paths, the SRAM gate enables, the receiver's counters and the
collector's banks). Synthesis and repair at the new period closed every
class without a change of the RTL. Three changes were needed after the
first build, each justified by its paths (run 028):

=========================================  =================================================
Change                                     Reason
=========================================  =================================================
spine's clock target 25 ps later at the    the routed spine came 26 ps ahead of the tiles'
grade (``spine_clock_offset``)             port registers, which cost the block's port
                                           paths 20 ps in flat timing (-4.0 ps setup,
                                           -3.7 ps hold)
ECO stage times each mode and corner in a  with both corners loaded the port budgets took
run of its own                             the slow corner's reference pin, so the stage
                                           read +4.5 ps of tile hold where the sign-off read
                                           -0.4 ps
ECO setup repair 5 ps past zero            the block's planted fault was left at -0.04 ps
=========================================  =================================================

Releases 1.1 and 1.2 rebuilt to the same final DEFs with the changed flow.

The grade's figures from run 030 are given below against the limits, which
are those of release 1.2 but for the period.

===============================  ===========================  =====================================
Target                           Limit                        1.25 GHz grade, run 030
===============================  ===========================  =====================================
Fit clock, setup at SS           800 ps                       tile +21.3 ps, block +16.5 ps slack
Hold at FF                       0 ps                         tile +5.9 ps, block +9.4 ps slack
Flat timing across the levels    setup and hold met           setup +7.1 ps, hold +9.3 ps
Scan shift at 100 MHz            setup and hold met           setup +2.78 ns tile, +5.34 ns block
Throughput                       500 fits per 1,000 clk       500
Template loop                    at most 16 cycles            15 cycles, the RTL of release 1.2
Tile utilization (routed)        58% within 2 points          59.9%
SLVT share of cells              at most 28%                  tile 12.4%, block 15.0%
Tile clock insertion             at most 350 ps               277.3 ps latest, 245.9 ps mean
Tile port-register arrivals      within 40 ps                 12.9 ps
Block insertion delay            at most 595 ps               546.1 ps
Skew                             80 ps tile, 100 ps block     32.7 ps tile, 62.9 ps block
Static IR drop                   1% tile, 2% top, 3% block    tile 0.86%, top 1.19%, sum 2.05%
Tile views against extraction    within 5 ps                  0.6 ps worst arc
===============================  ===========================  =====================================

The outline, channels, layers and keep-out are release 1.2's, and the
floorplan check of both routed levels passed.

5.3 Outline and pins against release 1.2
----------------------------------------

``make grade-lef-compare`` compares the grade's hand-off LEF of each level
with release 1.2's (``scripts/compare_lef.py``): outline, every pin's
layer, shapes and order, obstructions and layers. Both levels agree with no
mismatch (351 tile pins and 313 block pins), in run 030 against that run's
own release 1.2 hand-off. The check failed on a tile pin
moved by one pitch (``make grade-lef-compare-fault``). The pin table of the
integration notes, held to the hand-off views, is unchanged.

5.4 Power
---------

Before the grade's first sign-off run, its power was estimated from release
1.2's split, with the dynamic part scaled by 1.25/1.125 and the leakage at
TT taken from the grade's first layouts: 65.9 mW. The sign-off measured
66.99 mW (tiles 8 x 6.82 mW, SRAMs 5.43 mW, spine cells 6.97 mW), so the
estimate fell short by 1.1 mW (1.7%), mostly in the tiles, whose repair
added cells. The drop summed over tile and top is 2.05%, within the 3% of
the specification (``make grade-power``).

``make power-fitting`` now measures the block's power over the whole
workload and over the bench's sustained-rate window, from the activity of
the final netlists of the block and of every tile (ypsilanti-SFT
Integration Notes, sections 4.3 and 11.3), and ``make release`` runs it on
the signed-off layouts. In run 030, in sustained fitting, release 1.2 drew
106.1 mW and the grade 120.7 mW, well above the 77.7 mW that release 1.2's
notes estimated.

5.5 The reset sweep at 0.8 ns
-----------------------------

The testbench's ``reset_both`` run sweeps the start of a reset over a
template read in steps of one clk period. At exactly 0.8 ns the offsets of
20 and 40 ns fall on a pclk edge, so ``presetn`` falls in the time step of
the edge at which the bench's APB master abandons the read, and the access
ends at the very time the reset starts. The bench accepts an abandoned
read only when it ended after the reset started, so it fails four of its
300 points. The RTL abandons the read as specified. The run passes at
0.8001 ns and at 0.8889 ns. The bench is locked, so the run stays at 0.8 ns,
and its misses stand in ``tb/pending`` for the grade's configurations only.

5.6 New checks
--------------

Each check below is part of ``make signoff`` unless marked, and each was
seen to fail on the input given.

================================  ======================================  ======================================
Check                             Result in run 030                       Seen to fail on
================================  ======================================  ======================================
abstracts against release 1.2     0 mismatches on both levels             a tile pin moved by one pitch
path classes                      every class of the grade positive       a table without its header, an
                                                                          unparsed slack
summed drop                       2.05%, within 3%                        a tile drop of 2.5%
grade's design description        period of the limits and of the         the 1.125 GHz limits against the
                                  constraints agree                       1.25 GHz grade
measured power                    section 5.4                             a tile without SPEF, a period the
                                                                          SDC does not give, a run whose
                                                                          period differs from the simulated
                                                                          one (once, on a working build)
================================  ======================================  ======================================

Every own check of the first grade's layouts also ran on the grade's:
scan shift through the 13 chains and its broken chain, flat timing and its
two faults, the views against extraction and their fault, the floorplan
checks, the final-stage and ECO faults, the chip-enable duty count of the
gated netlist, and the hand-off read-back with its faults.

5.7 Open items added
--------------------

* The grade's sign-off stands open on the ``reset_both`` run at 0.8 ns,
  which the locked testbench fails on a tie (section 5.5).
* The sustained-fitting power is a measurement of the project's own, with
  the tiles' activity in place, while the sign-off counts each tile at its
  own run's power. Over the whole workload the two differ by about 15%,
  almost all in the tiles.
* The grade's SRAM figures rest on the same typical-only views as release
  1.2's.

6. Release 1.2
==============

Release 1.2 is commit 6fa7583 of this repository. It is the block of
release 1.1 with a clock gate in front of each of its ten SRAMs, added as an
engineering change on the routed block, and it draws 59.4 mW in the
workload at TT where release 1.1 drew 85.8 mW. The tile is that of release
1.1. One ``make release THREADS=8`` in a fresh checkout of that commit, with
an empty ``build/``, rebuilt the tile, the block of release 1.1 and then the
change, ran the sign-off of ``sft_tile``, ``sft_top`` and ``sft_top_eco``
with the release bars and every check of the project on both block
layouts, and built and read back the hand-off views of the changed block.
All three read SIGNOFF PASS (run 027). Release 1.1 (commit b8cedf5) and
release 1.0 (commit 9213fd8) stay buildable from their commits.

6.1 The change
--------------

The SRAM views charge 1.345 pJ on each clock edge whether the chip enable is
high or not, so holding a template copy's chip enable low outside its reads
(ypsilanti-SFT Interface Specification, section 6.5) saved no power. Each
SRAM wrapper now clocks its macro through the project's clock gate, enabled
by the macro's chip enable and held open by the shift enable in scan shift.
The macro keeps its chip enable pin.

The frozen RTL and testbench stay as released. The change is a patch
(``eco/sram_clock_gates.patch``) that make applies to a copy of ``rtl/``
(``make eco-rtl``), and the changed design is synthesized again from that
copy for the equivalence proof. A second patch (``eco/tb_sram_clock.patch``)
adds a checker on the macros' clock pins to a copy of ``tb/``.

The layout change is a stage of its own (``flow/top/eco_sram_gates.tcl``,
``make top-eco-sram``) on the final database of release 1.1. Its steps are
given below.

==============  ==========================================================
Step            Action
==============  ==========================================================
fill            removed, and placed again by the final stage
gates           ten ``ICGx1_ASAP7_75t_R`` beside the SRAMs' own clock
                buffers, legalized with every other cell locked, 2.2 to
                3.0 um from each macro's clock pin
clock           each gate takes the tree net that fed the SRAM's clock
                buffer and drives that buffer, which still drives the pin
enables         ``ENA`` on the net of the macro's chip enable, ``SE`` on
                the nearest net that carries ``scan_en`` through buffers
                alone, 0.4 to 20.7 um away
routing         the 35 nets whose pins changed, 0 routing violations
repair          the block's own ECO stage timed both modes at SS and FF
                and found nothing to repair
final           the block's own final stage: fill, extraction, reports
==============  ==========================================================

The flow scripts and constraints of release 1.1 did not change, and make
rebuilds release 1.1's routed block as before. The block's repair and final
stages run unchanged in the change's own folder (``build/sft_top_eco``).

6.2 Clock arrival at the SRAMs
------------------------------

The tap point of each gate was chosen to keep the SRAM clock arrivals near
those of release 1.1 without touching the tree above the SRAMs' own
buffers. Trials on placement estimates, before the first run, gave the mean
changes below.

=======================================================  ===========  ============
Gate                                                     SS late      FF early
=======================================================  ===========  ============
behind the SRAM buffer, ``ICGx2``, driving the pin       +89.7 ps     +34.1 ps
behind the SRAM buffer, ``ICGx4``, driving the pin       +54.4 ps     +21.9 ps
in front of the SRAM buffer, on the buffer's tree net    +22.3 ps     +8.7 ps
in front of the SRAM buffer, one tree level higher       -24.7 ps     -12.3 ps
=======================================================  ===========  ============

Behind the buffer the gate must drive the 25 fF pin itself. One level higher
takes a tree buffer out of the path and adds a branch to a net shared by
many registers. The gate was placed in front of the buffer, on the same
tree net. The routed result (``make eco-sram-arrivals``, run 027) is a
change of +24.0 to +27.9 ps at SS (mean +25.7 ps) and +8.0 to +10.6 ps at
FF (mean +9.0 ps), per SRAM as given in the integration notes, section 5.2.

6.3 Paths through the gates
---------------------------

Every path that the gates touch was read in both layouts
(``scripts/sram_timing.tcl``, one corner loaded at a time). The figures
below were read on the build of run 027 after it ended, with the script of
the next commit, and ``make eco-sram-paths`` now repeats them in ``make
signoff``. The
worst slack over the ten SRAMs is given below in ps, setup at SS and hold at
FF.

=================================  =========  =========  ===========  ===========
Paths                              SS before  SS after   FF before    FF after
=================================  =========  =========  ===========  ===========
into the chip enables              116.6      132.2      18.9         10.9
into the write enables             183.2      198.5      41.2         31.9
into the addresses                 93.4       93.4       31.1         20.7
into the write data                129.6      129.6      31.7         20.3
out of the SRAMs                   107.8      84.7       173.3        182.0
into the gates' enables            no gate    52.2       no gate      121.1
=================================  =========  =========  ===========  ===========

The later SRAM clock gives the paths into the macros more setup margin and
less hold margin, and the read paths less setup margin. The template reads
into the tiles and the strip buffer reads in the peak finder are among the
paths out of the SRAMs, whose worst is the read of a template word into the
APB answer register. The worst setup of the addresses and write data comes
from the APB domain, whose paths are bounded by ``set_max_delay`` without
clock latency and carry no hold check, so it does not move. Their hold
figures are those of the ``clk`` paths, the tiles' template addresses and
the strip buffers' write data. Each gate's enable has the clock-gating check
of the ICG's Liberty view against the gate's own clock, which arrives ahead
of the SRAM's by the delays of the gate and the SRAM buffer. The enable of
template copy 0's gate, from ``u_fit_ctrl.tpl_select``, is now the block's
worst setup path at SS (51.9 ps in the sign-off, against 58.2 ps on another
path in release 1.1). No path needed repair, and no target or budget was
relaxed.

6.4 Sign-off of the change
--------------------------

``signoff/sft_top_eco.toml`` includes the block's limits, locked unchanged,
and adds two items. Its ``[frozen]`` table starts from the final DEF of
release 1.1 and keeps the ports, the pins' shapes and order, the outline
and the placement of every start cell, and the wires and vias of M8 and
M9. The netlist, logic and clock tree are left out, because the change adds
ten cells to the tree, and the routing layers M1 to M7 because the changed
nets are routed again. The design's RTL is the patched copy, and
``files.synth`` is its synthesized netlist, so the equivalence check proves
the changed layout against the changed RTL. Its goal bounds ``power_mw`` at
61.7 mW (section 6.5). The figures of the frozen check in run 027 are given
below.

============================  ======
Figure                        Value
============================  ======
cells added                   10
cells removed                 0
cells resized                 0
cells moved                   0
nets rerouted                 44
============================  ======

The sign-off counts 44 rerouted nets against the stage's 35, because it
also counts nets whose wires the router moved beside the changed ones.

6.5 Power
---------

Each SRAM's chip-enable duty in the workload was counted on release 1.1's
final netlist before the first run (``make sram-duty``). It lies between
12.5% and 13.6% of the run's clock edges. At 1.345 pJ on each of the two
edges of a cycle, at 1.125 GHz, gating saves 26.26 mW over the ten SRAMs,
and the gates add 0.04 mW, which estimates the block at 59.62 mW. The goal
of 61.7 mW adds a margin of 2.0 mW for the block's own cells, which the
change places and routes again, and stays below the 2.61 mW that the least
used SRAM saves, so that one gate left open fails it. The sign-off measured
the power below (``make eco-power``, run 027).

===========  ============  ============
Part         Release 1.1   Release 1.2
===========  ============  ============
ten SRAMs    31.64 mW      5.35 mW
eight tiles  47.85 mW      47.85 mW
spine cells  6.36 mW       6.17 mW
block        85.84 mW      59.37 mW
static drop  1.05%         1.04%
===========  ============  ============

The SRAM figures, and with them the block's power and drop, rest on the
SRAMs' typical-only views and are estimates. The drop hardly moves, because
its worst point lies in a tile in both layouts. The workload run includes
the template load, in which the copies are written in turn. Over the run's
measured part of sustained fitting alone, the same count estimates 77.7 mW.

6.6 New checks
--------------

Each check below is part of ``make signoff``, and those marked CI also of
``make ci``. Each was seen to fail on the input given, except the
four-state check, for which no fault was planted. The path table joined
``make signoff`` after commit 6fa7583 (section 6.3).

===============================  ======================================  ======================================
Check                            Result in run 027                       Seen to fail on
===============================  ======================================  ======================================
patches on a clean copy (CI)     both apply without fuzz or offset       a patch with a changed context line
SRAM clock checker (CI)          12 runs of the bench on the patched     the frozen RTL: every SRAM clocked
                                 RTL, no stray or missing edge           with its chip enable low
duty of the gated netlist (CI)   clocked edges equal enabled cycles,     release 1.1's netlist: every SRAM
                                 none with the chip enable low           clocked over 31,000 times with its
                                                                         enable low
four-state check (CI)            ``XCHECK PASS`` on the patched RTL      none planted
SRAM clock arrivals              table of section 6.2                    a table without ten SRAMs
SRAM paths                       table of section 6.3, no negative       a negative slack
                                 slack
===============================  ======================================  ======================================

The checks of the block layout ran on the changed block as on release
1.1's: scan shift through all 13 chains (24,481 bits) and its broken chain,
flat timing (setup +29.7 ps, hold +10.3 ps) and its two faults, the
floorplan check of the routed block, the hand-off read-back and its faults.

6.7 Hand-off files against release 1.1
--------------------------------------

``make eco-handoff`` collects the views of release 1.2 in ``build/handoff``,
and ``make handoff`` alone still collects those of release 1.1's block. Each
of the 31 hand-off files of run 027 was compared with that of run 026, with
the results below.

==============================  ======================================================
Files                           Against release 1.1
==============================  ======================================================
tile Liberty, SPEF, netlist     equal
and LEF
tile GDS                        equal but for the record dates
tile SDC, six files             the release named in the header, nothing else
block LEF                       the release and the source named in the header; pins,
                                footprint and obstructions equal
block GDS                       the ten gates, their wires and the fill around them
block netlist                   the ten gates and their connections
block SPEF, three files         ten more nets, and the name map numbered on from the
                                first of them
block Liberty, three files      the timing of the changed block
block SDC, six files            the header, and the reference pins of ``clk``, which
                                follow the mean arrival (ypsilanti-SFT Integration
                                Notes, section 6.3)
``RELEASE``                     release 1.2
==============================  ======================================================

6.8 Open items added
--------------------

* The SRAM clock checker runs in a testbench top of its own, because the
  sign-off testbench may not reach inside the block, so the sign-off's own
  bench, gate-level and mutant runs do not include it.
* The bench raises the shift enable only in the random phase of
  ``reset_both``, so the gates' shift side is seen at RTL in about 250
  cycles a macro, and at the layout by the scan shift simulation, which
  does not look at the SRAMs.
* The SRAM clocks arrive 24 to 28 ps later at SS and 8 to 11 ps later at FF
  than in release 1.1. The latest ``clk`` sink is now an SRAM clock pin at
  557.7 ps, inside the limit of 595 ps.
* The power goal rests on the whole workload run, whose template load keeps
  most SRAMs disabled. In sustained fitting the block draws more.

7. Release 1.1
==============

Release 1.1 is commit b8cedf5 of this repository. Its layouts, and every
sign-off figure of both levels, are those of release 1.0. It gives the chip
a block abstract that leaves the reserved corner to the chip and allows MX,
and hand-off SDC files that stand alone. One ``make release THREADS=8`` in a
fresh checkout of that commit, with an empty ``build/``, rebuilt both levels
to GDS and hand-off views, ran the sign-off of each level with its release
bars and every check of the project, and read the views back. Both levels
read SIGNOFF PASS (run 026). Release 1.0 is commit 9213fd8 and stays
buildable from that commit.

7.1 Changes in the views
------------------------

The views below were written anew, for the reasons given
(ypsilanti-SFT Integration Notes, sections 2 and 6.3).

================  ====================================  ==========================================
View              Release 1.0                           Release 1.1
================  ====================================  ==========================================
block LEF         a rectangle, obstructed on M1 to M9   ``OVERLAP`` footprint of the outline less
                  and the implant layers over the       the northeast corner; obstructions of M1
                  whole outline; no ``SYMMETRY``        to M7 and the implant layers less the
                                                        corner; M8 and M9 obstructed in the
                                                        corner over the mesh alone;
                                                        ``SYMMETRY X``
block and tile    one file a mode, sourcing the         one file a mode and corner, sourcing
SDC               sign-off's SDC library for the mean   nothing, each budget counted from the
                  clock arrival                         register clock pin that the library
                                                        chooses at that corner
``RELEASE``       none                                  names the release
================  ====================================  ==========================================

The corner's reason is the specification's reservation of it for the chip's
monitor, which the 1.0 abstract hid from a chip's placer and router. MX is
stated because the trial of section 7.3 checked it. The SDC is written per
corner because no one register lies within 0.1 ps of the mean clock arrival
at both SS and FF.

7.2 What did not change
-----------------------

The RTL, constraints and layout scripts did not change, and the stages
wrote the layouts of release 1.0. Of the hand-off views, the Liberty files,
netlists and SPEF of both levels and the tile's LEF are byte for byte those
of run 025, and the GDS files differ in their time stamps alone (run 026).

7.3 New checks
--------------

Each new check is part of ``make handoff-check`` and of CI, and was seen to
fail on the damaged inputs of ``make handoff-check-fault``. The figures are
those of run 026.

================================  ======================================  ======================================
Check                             Result                                  Seen to fail on
================================  ======================================  ======================================
block LEF against the final DEF   footprint equal to the outline less     the rectangular LEF of release 1.0
                                  the keep-out, no obstruction of M1 to   (keep-out and footprint), a dropped
                                  M7 in it, 1,267,232 shapes covered      M3 obstruction, a moved pin
corner trial, R0 and MX           stand-in monitor legal against the      monitor moved 1 um into the block
                                  block, two wires across the open        (R0 and MX), the 1.0 LEF, the kit's
                                  edges, 0 routing violations             technology LEF without ``OVERLAP``
orientation                       R0 and MX: 311 pins on M5 tracks, 29    MX 0.024 um off the grid, MY
                                  straps on the M9 grid, 2,710 rows on
                                  the sites, corner where expected
hand-off SDC port slacks          2 levels, 2 modes, SS and FF: every     the APB output budget's reference
                                  port group within 0.000 ps of the       pin dropped (APB setup 130.6 ps
                                  sign-off SDC                            against 255.0 ps)
================================  ======================================  ======================================

A copy of the LEF with the M9 straps moved 0.036 um east, onto M9 tracks,
passed the trial and the orientation check in MY. This is the option for a
derivative that would make MY and R180 usable, and it was not built.

7.4 Open items added
--------------------

* A placer sees the L-shaped footprint only with an ``OVERLAP`` layer in
  the technology LEF, which the ASAP7 kit leaves commented out.
* MY and R180 stay unusable, whatever the width, until the straps move onto
  M9 tracks.
* The hand-off SDC comes in one file a corner.
* The corner trial used a stand-in monitor and the router's own rules.
* The tile's LEF states no ``SYMMETRY``, although the block places the east
  column of tiles in MY.
* The logs of the SDC generation are not held to warnings.

8. Release 1.0
==============

Release 1.0 is the shower-shape template fitter ``sft_top`` as an ASAP7 hard
macro at 1.125 GHz, with its fit tile ``sft_tile`` hardened once and placed
eight times. It is commit 9213fd8 of this repository. One
``make release THREADS=8`` in a fresh checkout of that commit, with an
empty ``build/``, rebuilt both levels from the RTL to GDS and hand-off views
and ran the sign-off of each level with its release bars, at which nothing
may stand open. Both levels read SIGNOFF PASS, and every check of the
project passed (run 025). The RTL has been frozen since run 021, and the
layouts of the release equal those of runs 022 and 024.

9. Deliverables
===============

The release delivers the files below. The hand-off views are built from
the committed files by ``make handoff`` and are not committed.

==========================  =====================================================
Deliverable                 Location
==========================  =====================================================
RTL                         ``rtl/``, one module per file
reference model and cases   ``model/``, ``tests/cases/``
testbench                   ``tb/``
constraints by mode         ``constraints/``
synthesis                   ``tools/synth.tcl`` and ``tools/tools.mk``
layout scripts              ``flow/tile/``, ``flow/top/``, ``flow/common/``
sign-off configurations     ``signoff/``
own checks                  ``scripts/``, ``ci.mk``, ``ci_checks.mk``,
                            ``handoff.mk``, ``sdc.mk``, ``power.mk``
engineering change of 1.2   ``eco/`` (patches of the RTL and testbench),
                            ``eco.mk``, ``eco_tb.mk``,
                            ``flow/top/eco_sram_gates.tcl``,
                            ``signoff/sft_top_eco.toml``,
                            ``designs/sft_top_eco.json``
1.25 GHz grade of 1.3       ``constraints/grade.tcl``, ``grade.mk``,
                            ``lef_compare.mk``, ``signoff/sft_*_1250.toml``,
                            ``signoff/*.shared.toml``, ``tb/pending``
test inputs of the trial    ``tests/cases/monitor_standin.lef``,
                            ``tests/cases/corner_trial.v``
specification and notes     ``doc/``: plan, interface, algorithm, model, design
                            review, testbench, integration notes, these notes
run records                 ``runs/``
hand-off views              ``build/handoff`` after ``make handoff``: GDS, LEF,
                            Liberty and SPEF at SS, TT and FF, netlist, and SDC
                            of each mode and corner of both levels, with
                            ``RELEASE`` and ``manifest.sha256``
==========================  =====================================================

10. Targets
===========

The targets of the specification are given below against the figures of
the release run of 1.2, for the tile and the changed block. Sign-off figures
come from each level's report, the others from the project's own checks in
the same run. Release 1.1's figures are those of run 026, and release
1.7's are given in section 1 and in the README.

===============================  ===========================  =====================================  ====================
Target                           Limit                        Release run 027                        Measured by
===============================  ===========================  =====================================  ====================
Fit clock, setup at SS           888.9 ps                     tile +33.5 ps, block +51.9 ps slack    sign-off
Hold at FF                       0 ps                         tile +4.5 ps, block +7.0 ps slack      sign-off
Uncertainty, OCV                 27 ps setup, 8 ps hold, 5%   in every SDC and timing run            constraints
Port budgets                     strip 400 ps, results        in the slack above, worst output       sign-off
                                 360 ps, APB 4.5 ns           +122.4 ps (strip_ready)
Flat timing across the levels    setup and hold met           setup +29.7 ps, hold +10.3 ps          flat timing
Scan shift at 100 MHz            setup and hold met           setup +2.77 ns tile, +5.29 ns block    sign-off
Throughput                       500 fits per 1,000 clk       500                                    sign-off testbench
Die area (frozen outline)        tile 6,480 um2,              tile 6,479.6 um2,                      sign-off goals
                                 block 96,993 um2             block 96,992.2 um2
Template loop                    at most 16 cycles            15 cycles at four lanes                testbench assertion
Tile utilization (routed)        58% within 2 points          59.1%                                  floorplan check
Channels                         at most 12 um                10.8 um                                floorplan check
SLVT share of cells              at most 28%                  tile 8.4%, block 7.5%                  final stage
Layers                           tile M1-M5, top M1-M7,       tile M2-M5, block M2-M7,               floorplan check,
                                 power M8 and M9              supply M8 and M9                       sign-off
Keep-out, 25 x 25 um northeast   no cells or routing          no cell, blockages on M1 to M7         floorplan check,
                                                                                                     LEF check
Tile clock insertion             at most 350 ps               277.1 ps latest, 242.9 ps mean         final stage,
                                                                                                     sign-off
Tile port-register arrivals      within 40 ps                 8.7 ps                                 sign-off
Tile clock pins at the block     within 10 ps (plan)          3.6 ps                                 flat timing
Block insertion delay            at most 595 ps               557.7 ps, at an SRAM clock pin         flat timing
Skew                             80 ps tile, 100 ps block     19.6 ps tile, 60.6 ps block with the   sign-off, flat
                                                              SRAM pins                              timing
Static IR drop                   1% tile, 2% top, 3% block    tile 0.70%, top 1.04%, sum 1.74%       sign-off
Power of the change (goal)       at most 61.7 mW              59.37 mW in the workload at TT         sign-off goal
Tile views against extraction    within 5 ps                  0.7 ps worst arc                       views check
===============================  ===========================  =====================================  ====================

11. Estimates
=============

The following figures are estimates, for the reasons given.

* The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) have a typical view
  only, at 0.70 V and 25 C. Every path that starts or ends at an SRAM is
  timed with that view at every corner, with a derate of 10% in place of the
  cells' 5%. The SRAM power, and with it the block's power and static drop,
  rests on the same view.
* The power and the static drop come from the activity of the ``workload``
  run without cell delays, so glitch power is left out. The drop is static,
  with ideal supplies on the block's M9 straps and on the tile's M5 straps
  where the block's M6 straps cross them.
* The SRAM views charge their clock energy on every edge whatever the chip
  enable. In release 1.1 every SRAM was clocked in every cycle, which put it
  at 3.16 mW, above the 2.0 mW and 3.0 mW a macro of the specification. In
  release 1.2 a macro is clocked only in its enabled cycles, and the ten
  take 5.35 mW in the workload.
* The static drop of the block adds the tile's share and the top's share at
  their worst points, which lie in different places, so the block's sum is
  an upper bound.

12. Not checked
===============

The following were not checked in release 1.0, and stay unchecked in 1.1
and 1.2 except where an item says otherwise. The block of release 1.2 was
checked as that of release 1.1, with the checks of section 6.6 added.

* The sign-off DRC ran on a sample of windows (36 of 77 for the tile, 199 of
  992 for the block). Two further draws of each level (seeds 2 and 3) passed
  as well, but the windows that the three draws cover together were not
  counted. Markers in rules that stock ASAP7 blocks also break are not
  judged by the sign-off.
* ASAP7 has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device, and at the block level each tile was
  traced to its pins only.
* The kit has no antenna rules, so no antenna check was made.
* The SRAMs are black boxes. Their layout is not in the GDS, and the chip's
  GDS merge must supply it.
* The three corners share one set of parasitics, since the kit has one set
  of RC rules.
* Capture in ``shift`` mode, test patterns and fault coverage were not
  checked. Scan was simulated by shifting through all 13 chains.
* The block was signed off in R0 alone. Release 1.1 checked MX by a trial
  placement in a chip (section 7.3), not by a sign-off in MX.
* Nothing across the block's boundary in a chip (pin access, the chip's DRC
  and LVS) has been checked, beyond the corner trial of release 1.1.
* The sign-off's equivalence checks compare with ``scan_en`` at 0 and leave
  the scan outputs out. At the tile, 393 of 16,453 compare points (the lane
  products) rest on 20,000 random cycles in the sign-off. The project's own
  proof of the placed tile against the RTL (``make tile-equiv-rtl``) closed
  them in the same run.
* The crossings check judges structure. Gray coding, pulse widths and the
  stability of held data are left to the testbench, and the reset crossing
  from ``rst_n`` into the two reset stages is listed with its reason and not
  verified.
* Nets with a non-default rule (the clock trunks) were held to the LEF's
  spacing, not to the rule's. Neither Liberty nor the SDC limits fanout.

13. Known weaknesses
====================

The following stay open after releases 1.0 to 1.2. None of them is a
failing check. Those that releases 1.2 and 1.1 added are listed in sections
6.8 and 7.4.

* The template loop closes in 15 cycles at the planned four lanes, inside
  its limit of 16. A build at two lanes closes it in 17 cycles and misses
  the limit by one cycle. Its fits stay exact, but it halves the throughput,
  and it is not a supported build.
* Two mutants of the tile's draw survive: the reset term of the clock gate
  of result FIFO entry 10 stuck at 0, and the reset constant of ``slot_q``.
  Neither can be seen at the block's ports (ypsilanti-SFT Top-Level
  Testbench, section 9).
* The wrap of the counters and of the plane sequence number is tested by a
  testbench of its own that presets them, not by the sign-off testbench.
* A run pulse shorter than the synchronizer is not tested.
* The ECO stage, between routing and the final stage, times each level in
  both modes at SS and FF, repairs a miss with sized or inserted cells and
  reroutes only the changed nets. It found nothing to repair in the release
  layouts, so its repair path has run only on planted faults, a setup fault
  in the tile and a hold fault in the block, which it closed with no routing
  violation left (run 023). Release 1.2 put a functional change through the
  stages after routing (the gate stage, then the repair and final stages),
  with no timing repair needed.

14. Hand-off read-back
======================

``make handoff-check`` read the views of the release back as an integrator
would (ypsilanti-SFT Integration Notes, section 9.4), with the results
below. In release 1.2 the block's views are those of the changed block
(``make eco-handoff``), and its results are those of run 027 where they
differ from run 025.

==============================  ==============================================================
Part                            Result in run 025
==============================  ==============================================================
block Liberty views             3,312 arcs a corner, worst error 1.7 ps at SS (``prdata[7]``
                                from ``clk``), 0.9 ps at TT, 1.0 ps at FF; 12 arcs of the two
                                resets listed without comparison
tile Liberty views              1,392 arcs a corner, worst error 0.7 ps at SS, 0.4 ps at TT,
                                0.2 ps at FF
block LEF                       outline equal, 313 pins (340 shapes) without a mismatch, 8
                                keep-out blockages covered, 1,267,232 shapes on M1 to M9
                                covered by obstructions (1,267,637 in run 027)
tile LEF                        outline equal, 351 pins without a mismatch, every shape on M1
                                to M5 covered, no keep-out at this level
netlist, SPEF and SDC           12 reads (2 levels, 2 modes, 3 corners) without a warning but
                                the accepted one on tied tile inputs, every loaded net
                                annotated
pin table                       equal to the committed table
manifest                        22 files with their SHA-256 checksums (31 with the SDC of
                                each corner and ``RELEASE``, from release 1.1)
==============================  ==============================================================

``make handoff-check-fault`` failed each part on its damaged view, as
intended: the shifted view table (3,307 arcs passed, 1 failed), the renamed
SPEF net and the misspelt SDC port (each a warning of the timer), the moved
``clk`` pin (2 pin mismatches), the dropped M3 obstruction (the keep-out and
367,445 shapes uncovered) and the edited pin table.
