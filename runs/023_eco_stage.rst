.. ============================================================================
.. 023_eco_stage.rst : timing repair stage between routing and final
.. ============================================================================

============================================
Run 023: ECO Stage between Routing and Final
============================================

1. Run
======

Run 023 adds a stage between routing and the final stage at both levels
(``make tile-eco``, ``make top-eco``). It times the routed database, repairs
what fails, places and routes only the changed cells and nets, and writes
``eco.odb``, ``eco.def`` and ``eco.rpt``. The final stage now reads
``eco.odb``. The stage was run on copies of the routed tile and block of run
022 and on one planted fault at each level. It was made from the work tree
on top of f03ac8e, with the stage not yet committed, on six threads.

2. Cause and fix
================

2.1 Timing of the sign-off modes
--------------------------------

The stage extracts the routed database, times it under the flow's own
constraints and then under each sign-off SDC (``func`` and ``shift``) at SS
and FF. The two modes were first loaded as two modes of one run. Hold at FF
then read 3.0 to 3.9 ps in the functional mode, where the timing stage and a
run of its own read 5.5 ps. Each mode is therefore timed in a run of its own,
which the stage starts with the same script, the database and the SPEF that
it has just written. The figures of the present layouts equal those of the
timing stage to the tenth of a picosecond.

2.2 What is repaired
--------------------

Slack is judged against zero in the flow's constraints and in both modes,
as sign-off judges it. A setup miss runs setup repair, a hold miss runs hold
repair, and a slew, capacitance or fanout violator runs design repair. Each
repair then aims at the level's margin from its settings (setup 0 ps, hold
12 ps in the tile and 10 ps in the block). The block repairs hold in scan
shift too, as its routing stage does. With nothing to repair, the routed
database and DEF are copied through unchanged and the report says so.

The present tile reads 5.5 ps of hold at FF after extraction, below its
margin of 12 ps. A stage that judged against the margin would pad hold in a
tile that passes sign-off, so the margin only sets the aim of a repair that
a miss has started.

2.3 Placement and routing of the changes
----------------------------------------

Before the repair the stage records every cell (master, origin,
orientation) and every signal net (its pins). After the repair the
unchanged cells are locked for the legalizer and set back to PLACED, so that
only new, resized and moved cells move. The wires are removed from every net
that is new, whose pins changed, or that reaches a changed cell, and these
nets are routed again incrementally between M2 and the level's top layer.
Should the router stop on a pin without access point (DRT-1231), the wires
of every net on that cell are removed too and the route is run again, at
most twice.

2.4 Final stage
---------------

The checks, extraction and reports shared by both final stages are now
procedures of their own, so that each level's script keeps only its
libraries, constraints, chain trace and, in the block, the clock plan. On
the copied-through databases both final stages wrote files byte for byte
equal to those of run 022 (15 files in the tile, 16 in the block), and the
planted faults of ``tile-final-faults`` and ``top-final-faults`` still stop
them with the same messages.

3. Results
==========

3.1 Present layouts
-------------------

The table gives the slacks that the stage read on the routed tile and block.
Neither needed a repair, so both databases were copied through.

=====  ======  ==============  ===========  ==============  ===========
Level  Mode    Setup SS (ps)   Hold SS      Setup FF        Hold FF
=====  ======  ==============  ===========  ==============  ===========
Tile   flow    29.7            18.8         136.2           5.5
Tile   func    29.7            18.8         136.2           5.5
Tile   shift   2,771.7         18.8         2,869.6         5.5
Block  flow    51.5            28.4         252.4           11.4
Block  func    51.5            28.4         252.4           11.4
Block  shift   5,255.0         28.4         5,614.2         11.4
=====  ======  ==============  ===========  ==============  ===========

No mode had a setup or hold miss or a slew, capacitance or fanout violator,
and the router found no violation on either level.

3.2 Planted faults
------------------

In the tile (``make tile-eco-fault``) the four gates of the worst path at SS
that have a smaller drive were set to it (``AND3x4`` and ``OR3x4`` to x1,
``BUFx3`` to x2, ``INVx2`` to x1), and their nets were routed again. In the
block (``make top-eco-fault``) the leaf buffer ``clkbuf_leaf_59_clk_spine``,
which clocks the worst hold endpoint at FF, was set from BUFx12 to BUFx4 and
its nets routed again. Each target then runs the stage on its copy and
passes only if the report shows failing checks before, none after and no
routing violation. The table gives the figures of the sign-off modes.

==============================  ===========  ==========  ============  ===========
Figure                          Tile before  Tile after  Block before  Block after
==============================  ===========  ==========  ============  ===========
Setup WNS at SS (func)          -26.7 ps     2.6 ps      16.2 ps       15.5 ps
Hold WNS at SS                  18.8 ps      18.8 ps     -9.7 ps       30.6 ps
Hold WNS at FF                  5.4 ps       5.4 ps      -4.3 ps       12.8 ps
Failing checks, all modes       32           0           18            0
Cells inserted                               0                         185
Cells resized                                10                        46
Nets routed again                            42                        430
Routing violations              0            0           0             0
Antenna violations                           0                         0
==============================  ===========  ==========  ============  ===========

The tile's 32 failing checks are 16 setup endpoints in the flow's
constraints and 16 in the functional mode. The repair sized two gates up
(``AND3x1`` and ``XNOR2x1`` to x2) and gave eight a faster threshold
voltage. The block's 18 are six hold endpoints in each of the three. Hold
repair there inserted 177 buffers, and 8 more in scan shift, because it
pads every endpoint under the 10 ps margin and not only the six that
missed. The lines below are taken from the block's report.

.. code-block:: text

   result   repaired (hold)

   figure                 before    after
   failing_checks             18        0
   routing_violations          0        0
   antenna_violations          -        0

   phase   mode   setup_ends  hold_ends   slew capacitance fanout
   before  func            0          6      0           0      0
   after   func            0          0      0           0      0

The final stage then passed all its checks on both repaired copies (legal
placement, routing, antennas, supplies, chains and, in the block, the clock
plan), and its timing report equalled the stage's figures after repair.

The check of the fault targets was also seen to fail. It rejects the
report of a copied-through layout (no failing check before), a report with
failing checks left after the repair, one with routing violations after it,
and an empty file.

The table gives the run times.

================================  ======
Step                              Time
================================  ======
Tile stage, nothing to repair     9 s
Block stage, nothing to repair    10 s
Tile final stage                  4 s
Block final stage                 10 s
Tile fault, planted               3 s
Tile fault, stage                 13 s
Block fault, planted              6 s
Block fault, stage                19 s
================================  ======

4. Not checked
==============

The router never stopped on a pin without access point here, so the second
route after DRT-1231 has not run. No planted fault broke a slew,
capacitance or fanout limit, so design repair in this stage is unexercised,
as are hold repair in the tile and setup repair in the block. No repair
moved a cell without resizing it. Sign-off was not run on the repaired
copies, and no GDS was written from them. The flow was not run again from
synthesis. The new procedure files change the stamp of every layout stage,
so the next build runs all stages again.
