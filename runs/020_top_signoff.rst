.. ============================================================================
.. 020_top_signoff.rst : whole sign-off runs of the routed block
.. ============================================================================

==================================
Run 020: Sign-off of Routed Block
==================================

1. Run
======

Run 020 is the whole sign-off of the routed block of run 017, with the GDS
merged from the block's DEF, the kit's cells, the tile's GDS and the SRAMs as
black boxes. It was run from the work tree on top of f4d57dd as ``signoff
run signoff/sft_top.toml --record``, which took 22 minutes, and its figures
were written to ``runs/signoff.csv``.

2. Cause and fix
================

The first whole run found 2,174 markers in two rules of the GDS check, both
in the via stacks that feed the M6 straps from the M9 mesh. The lines below
are taken from its report.

.. code-block:: text

   fail rule/M7.W.2: 179 of 'Max. horizontal width of M7 : 640nm'
        at (140.40, 286.47) in sft_top ...
   fail rule/V6.S.1-2-3: 1995 of 'Min. spacing between V6 : 45nm'
        at (140.24, 286.36) in sft_top ...

The grid generator filled each crossing of an M6 strap (0.288 um) with an M9
strap (1.6 um) with five columns of V6 bar cuts 34 nm apart, and the M7 pad
of each stack was 1.6 um wide. The stacks now take two columns of bar cuts
at a pitch of 0.34 um, which leaves 52 nm between cuts and an M7 pad of
0.628 um. The fewer cuts raised the static drop, as the table shows.

=========================  ==========  ==========
Figure                     First run   Final run
=========================  ==========  ==========
M7.W.2 markers             179         0
V6.S.1-2-3 markers         1,995       0
Static drop                0.85 %      1.05 %
=========================  ==========  ==========

3. Verdict
==========

The verdict was ``SIGNOFF FAIL``, with 23 checks passed and 6 failed. The
lines below are taken from its report.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 349 s
   PASS  clocks       16 of 16 items passed, 817 s
   PASS  routing      6 of 6 items passed, 973 s
   PASS  drc          3 of 3 items passed, 1312 s
   FAIL  equiv        5 of 6 items passed, 126 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL sft_top (not signed off): 23 passed; failed: gatesim, equiv,
     rtl, structure, crossings, levels

The main readings of the checks are listed below.

===========================  ======  ====================================================
Check                        Result  Reading
===========================  ======  ====================================================
slack, corners, electrical   pass    setup 58.2 ps (SS), hold 6.6 ps (FF), both modes
clocks                       pass    latency 488.6 ps, skew 20.0 ps, slew 32.7 ps (TT)
placement, macros, grid      pass    32,801 cells, 4,190 um2 of cells
routing, drc, lvs            pass    no violation, 366,427 um of wire on M2 to M7
power, ir                    pass    85.8 mW, of which 79.5 mW in the macros, drop 1.05 %
bench, coverage, mutants     pass    500 fits per 1,000 cycles
structure                    fail    21 constant outputs not listed
crossings                    fail    1,315 crossings with no entry
equiv, rtl                   fail    32 tile scan inputs differ, 44 registers undecided
gatesim                      fail    final netlist, test reset_both, seeds 1 to 3
levels                       fail    the tile's own run is OPEN and older than its RTL
===========================  ======  ====================================================

4. Later run
============

The same layout was signed off again once the RTL armed its assertions after
eight reset edges, which leaves the synthesized netlist unchanged. The
crossings then passed on their new entries, and the gate-level runs passed,
so the pending row of ``reset_both`` was removed. The verdict lines are
given below.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 35 s
   PASS  crossings    10 of 10 items passed, 82 s
   OPEN  equiv        5 of 6 items passed, 137 s
   FAIL  gatesim      24 of 25 items passed, 271 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL sft_top (not signed off): 25 passed; failed: gatesim,
     structure; open: equiv, rtl, levels

The gatesim item that failed is the stale pending row. The constant result
bits, and the tile scan inputs that the stitching links into the column
chains, have since been given configuration entries, which this run did not
yet read.

A last run read the new entries and passed every check but two, as below.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  rtl          6 of 6 items passed, 166 s
   PASS  gatesim      24 of 24 items passed, 240 s
   PASS  drc          3 of 3 items passed, 1665 s
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
        fail power_mw: 37.995, recorded as 85.841 (within 1.72)
   SIGNOFF FAIL sft_top (not signed off): 28 passed; failed: record;
     open: levels

5. Open items
=============

The tile's own whole run was being made again during the last run, so no
report of it was found. The levels check stayed open on its pending row, and
the eight tiles' power (47.8 mW) dropped out of the block's figure, which
failed the record check against the earlier run. Both need a block run once
the tile's run is final.

6. Not checked
==============

The DRC deck ran on 199 of the die's 992 windows, and 69,593 markers in 16
rules that stock blocks also break were not judged. The SRAMs are black boxes
with no layout. The tiles are timed by their Liberty views, so paths inside the
tiles were timed only by the flat run 019. The layout was built on a copy of
the tile's views, equal in content to ``build/sft_tile/views`` when the runs
were made.
