.. ============================================================================
.. 028_grade_closure.rst : closing the 1.25 GHz grade
.. ============================================================================

=====================================
Run 028: Closing the 1.25 GHz Grade
=====================================

1. Starting point
=================

The grade is release 1.2's function, the frozen RTL with
``eco/sram_clock_gates.patch`` applied to a copy, built afresh at a fit clock
of 0.8 ns on release 1.2's outline and pins. Before the first build, release
1.2's routed tile and block (a rebuild equal to run 027) were timed at 0.8 ns
with one corner loaded a session, SS for setup and FF for hold
(``scripts/grade_paths.tcl``), and their worst path to each endpoint within
60 ps of a miss was sorted into classes (``scripts/path_classes.py``). Hold
at FF met in every class.

.. code-block:: text

   layout               class                       endpoints  failing  worst_ps     tns_ps
   tile                 lanes and update                  390      239     -59.2    -6014.4
   tile                 template read and channel          66        0       8.8        0.0
   tile                 ports                             243        0       5.0        0.0
   tile                 clock-gating checks                 1        0      54.1        0.0
   block                template read and channel          71        3      -4.2       -5.7
   block                strip buffer                        2        0      52.1        0.0
   block                ports                              72       24     -39.9     -481.7
   block                clock-gating checks                 7        5     -36.7     -163.9
   block                other                            1627      398     -38.8    -3791.1

The deficit of each class and the fix planned for it were as follows.

==========================  ===========  ===================================================
Class                       Deficit      Planned fix
==========================  ===========  ===================================================
lanes and update (tile)     59.2 ps      synthesis at 0.8 ns with all three threshold
                                         voltages, and repair against the new period; the
                                         path is ``u_update.pos_gained_q`` to
                                         ``pos_step_q``, eight gates deep
template read and channel   4.2 ps       SRAM clock pins balanced with the registers
                                         (release 1.2 clocks them 33 ps after the spine)
ports (block)               39.9 ps      synthesis and repair at 0.8 ns, since the budgets
                                         keep their 400 ps and 360 ps and leave the block
                                         400 ps where it had 489 ps
clock-gating checks         36.7 ps      SRAM clock gates from synthesis, whose enables
                                         are repaired with the gates as endpoints, and gates
                                         placed at their SRAMs
other (block)               38.8 ps      synthesis and repair (32-bit counters of the
                                         receiver and dispatcher, and the collector's banks)
==========================  ===========  ===================================================

No class called for a change of the RTL.

2. Attempts
===========

Each attempt rebuilt the levels from synthesis to GDS and was judged by the
flow's final timing, the flat timing of both levels and the sign-off.

**Attempt 1.** The flow took the period from the grade and the block's
clock tree took the SRAM gates from synthesis: each gate stands beside its
SRAM's clock buffer, taps the tree one level above the nearest leaf, and
gets delay buffers until its SRAM reaches the spine's target. Both levels
met timing in their own flows (tile +19.9 ps setup, +4.5 ps hold; block
+16.3 ps and +10.2 ps), but two checks missed:

.. code-block:: text

   flat func ss: setup -4.0 ps   strip_valid -> u_peak_finder.u_receive.u_write_gate.u_icg/ENA
   flat func ff: hold  -3.7 ps   scan_out[11]
   sign-off sft_tile_1250 hold/func/FF: -0.4 ps   scan_in[1] -> g_context[3]...pred_q[24]/SI

The routed spine registers came at 485.4 ps, 26 ps ahead of the tiles' port
registers, where release 1.2's came 5 ps after them. Flat timing counts the
block's port budgets from the mean over all registers, nearly all of them in
the tiles, so the early spine took about 20 ps from the port paths. The
tile's miss came from the ECO stage, which timed both corners in one session
and so read the port budgets from the slow corner's reference pin: it read
+4.5 ps of hold where the sign-off, one corner a run, read -0.4 ps.

**Attempt 2.** The grade's spine target moved 25 ps later
(``spine_clock_offset`` in ``flow/top/config.tcl``). The spine came to
508.8 ps, the SRAM pins to 520.8 ps, and flat timing to +14.4 ps setup and
+9.5 ps hold. The tile was unchanged.

**Attempt 3.** The ECO stage now times each mode and corner in a run of its
own. On the grade's tile it found the two hold misses and repaired them
(313 cells inserted, hold at FF -1.1 to +6.8 ps in its own timing), with no
routing violation. Releases 1.1 and 1.2 rebuilt to the same final DEFs.
Checking the ECO stage's planted faults at the grade then led to two further
changes: the tile's slow-path fault also takes the slowest threshold voltage,
since its gates were already at their smallest drive, and setup repair in
the ECO stage aims 5 ps past zero, since the block's fault was left at
-0.04 ps.

3. Result
=========

The grade's final layouts, timed as in section 1 (``make grade-paths``, on
the build of commit cdf5f6a), have no failing endpoint in any class:

.. code-block:: text

   layout               class                       endpoints  failing  worst_ps     tns_ps
   grade.tile.ss        lanes and update                  188        0      19.9        0.0
   grade.tile.ss        template read and channel          73        0      16.3        0.0
   grade.tile.ss        ports                             245        0      19.9        0.0
   grade.top.ss         template read and channel           4        0      55.4        0.0
   grade.top.ss         ports                              63        0      22.3        0.0
   grade.top.ss         clock-gating checks                 1        0      30.4        0.0
   grade.top.ss         other                            1057        0       7.1        0.0
   grade.tile.ff        ports                             273        0       6.8        0.0
   grade.top.ff         ports                             272        0      10.7        0.0

The table below sets the worst slack of each class at SS before and after.
This script reads the flow's own extraction, and the sign-off reads the
block at +16.5 ps.

==========================  ===============  ===============
Class                       Release 1.2      Grade
==========================  ===============  ===============
tile lanes and update       -59.2 ps         +19.9 ps
tile template read          +8.8 ps          +16.3 ps
tile ports                  +5.0 ps          +19.9 ps
block template read         -4.2 ps          +55.4 ps
block strip buffer          +52.1 ps         over 60 ps
block ports                 -39.9 ps         +22.3 ps
block clock-gating checks   -36.7 ps         +30.4 ps
block other                 -38.8 ps         +7.1 ps
==========================  ===============  ===============

The last change of the series, a buffer put back on any input that setup
repair left bare, came from the block's first sign-off run, whose
electrical check failed on ``paddr[0]`` and ``paddr[1]``: the clock tree
stage's repair had taken out their input buffers. With the buffers back the
block's sign-off reads +16.5 ps of setup and +9.4 ps of hold at 0.8 ns, and
the electrical check passes (``--only electrical,slack``).

4. Power
========

Before the grade's first sign-off run, its power was estimated from release
1.2's split in run 027, the dynamic part scaled by 1.25/1.125 and the
leakage at TT taken from the grade's first layouts (``report_power`` at TT):
tiles 23.4 to 33.5 uW each, spine cells 29.8 to 57.6 uW, SRAMs 0.13 mW each
unchanged.

================  ===============  ===============  ===============
Part              Release 1.2      Grade, expected  Grade, measured
================  ===============  ===============  ===============
eight tiles       47.85 mW         53.22 mW         54.59 mW
ten SRAMs         5.35 mW          5.80 mW          5.43 mW
spine cells       6.17 mW          6.88 mW          6.97 mW
block             59.37 mW         65.90 mW         66.99 mW
================  ===============  ===============  ===============

The sign-off of run 029 measured 66.99 mW, 1.1 mW (1.7%) over the
estimate. The tiles take 6.82 mW each against 6.65 mW expected, because
their repair at 0.8 ns added cells (cell area 3,617 to 3,665 um2), and the
spine takes 6.97 mW against 6.88 mW. The SRAMs take 5.43 mW against 5.80 mW
expected: they are clocked only in their enabled cycles, and the workload
enables them about as often per ns at either period, since the template
load is paced by the APB clock, so their power did not scale with clk.

5. Reset sweep at 0.8 ns
========================

The sign-off bench's ``reset_both`` run fails at exactly 0.8 ns on every
netlist and on the RTL, in four of its 300 sweep points:

.. code-block:: text

   BENCH FAIL 74433.217 ns  template read with presetn 20.000 ns into it ended APB_ABANDONED
   BENCH FAIL 83823.217 ns  template read with presetn 40.000 ns into it ended APB_ABANDONED
   BENCH FAIL 112913.217 ns  template read with both resets 20.000 ns into it ended APB_ABANDONED
   BENCH FAIL 122303.217 ns  template read with both resets 40.000 ns into it ended APB_ABANDONED

The sweep steps its reset offsets by the clk period, so at 0.8 ns the
offsets of 20 and 40 ns are 25 and 50 steps and fall exactly on a pclk edge.
``presetn`` then falls in the time step of the edge at which the bench's
APB master sees it low and abandons the read, so the access ends at the
reset's start. The bench accepts an abandoned read only when it ended after
the reset started (``access_end <= reset_start`` fails it), and a copy of the
bench that printed both times read them equal in all four points (74333.217
ns, and so on). The RTL behaves as specified. The same run passes at
0.8001 ns, which moves every offset off the pclk edges, and at the first
grade's 0.8889 ns. The bench is locked, so the run stays at 0.8 ns, and its
misses in bench, gatesim, coverage and mutants stand in ``tb/pending`` for
the grade's two configurations.

6. Not checked
==============

* The SRAM clock pins are balanced to the spine's target, not tuned for
  useful skew, because no SRAM path class called for it.
* The grade's own checks of section 5 of the release notes ran in run 029;
  this record's figures come from the working build of the same commit.
