.. ============================================================================
.. 030_release.rst : release 1.3 from a fresh checkout, whole
.. ============================================================================

=============================
Run 030: Release 1.3 Sign-off
=============================

1. Run
======

Run 030 is ``make release THREADS=7`` in a fresh checkout of commit
7f33d72, with ``build/`` linked to an empty folder, started at 05:32. That
commit adds the measured power of sustained fitting of both blocks to the
release (``power-fitting`` and its fault for release 1.2,
``grade-power-fitting`` for the grade). As in run 029, the patched RTL of
release 1.2 came first, and then the first grade's levels and the 1.25 GHz
grade's ran side by side, each in a serial make with its log in
``build/logs``.

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sft_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN sft_tile_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sft_top_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

``sft_tile``, ``sft_top`` and ``sft_top_eco`` passed at the release bars.
Their figures equal run 027's (tile +33.5 ps setup, +4.5 ps hold, 5.98 mW;
block of release 1.1 +58.2 ps, +6.6 ps, 85.84 mW; changed block +51.9 ps,
+7.0 ps, 59.37 mW, frozen 8 of 8). The grade's two levels were signed off
without the release bars and read OPEN on the rows of ``tb/pending`` alone,
with run 029's figures (tile +21.3 ps, +5.9 ps, 6.82 mW; block +16.5 ps,
+9.4 ps, 66.99 mW). The record check passed on all five.

The final DEFs of all five levels are equal, byte for byte, to those of the
working build of the same flow from which runs 028 and 029 were read.

2. Interruptions
================

The grade's half stopped at 07:30 in ``grade-power-fitting``: the grade's
design description names the workload run ``+test=workload
+period_ns=0.8``, and the measurement looked for ``+test=workload``, the
same fault that the duty count had in run 029. Commit 05197f0 passes the run
as the design file names it, and fails a run whose period differs from the
simulated one. On a working build, the grade's run against a simulated
period of 0.8889 ns failed before any simulation with "the run
'+test=workload +period_ns=0.8' sets a period of 0.8 ns, the simulation
0.8889 ns".

The failure also ended ``make release`` (exit 2 after 7,083 s) without
waiting for the first grade's half. The recipe's shell stops on the first
failing command, so the failed grade half ended it before its ``wait``.
The first half ran on unwatched to its end at 08:55; its log shows every
target passing, but its exit status was not kept. Commit f597871 makes the
two halves wait for each other, whichever fails; with a missing target in
either half, the other still ran to its end, and the recipe failed with
both logs shown.

The release checkout was brought to commit 05197f0, which changes nothing
that the run had built, and the rest of the grade's half was run in the
same build folder (``make grade-power-fitting grade-handoff``, log
``build/logs/signoff-grade-rest.log``, 738 s, exit 0). Once the first half
had ended, the checkout was brought to f597871 and the targets that
follow both halves were run with the release bars (``make
grade-lef-compare grade-lef-compare-fault grade-paths grade-power
SIGNOFF_FLAGS=--release``, log ``build/logs/signoff-both.log``, 31 s,
exit 0).

3. Checks
=========

Every own check ran and passed, and every planted fault failed:

==============================  ====================================================
Check                           Result in run 030
==============================  ====================================================
release 1.1 and 1.2 block       scan shift, flat timing (changed block setup
                                +29.7 ps, hold +10.3 ps), floorplan, final and ECO
                                faults, SRAM clock checker, duty counts, arrivals,
                                paths and power split as in run 027
release 1.2 hand-off            views 3,312 arcs a corner, worst 1.7 ps; LEF check,
                                corner trial, SDC read-back, every planted fault
grade's checks                  as in run 029: flat timing +7.1 ps / +9.3 ps,
                                views 0.6 ps (tile) and 1.7 ps (block), floorplan,
                                scan shift, final and ECO faults, duty count
grade's hand-off                read back, every planted fault failed
abstracts against release 1.2   351 tile pins and 313 block pins, 0 mismatches,
                                against this run's own release 1.2 hand-off; a
                                moved pin failed
path classes                    every class of both grades positive
power split of the grade        66.99 mW, drop 0.86% + 1.19% = 2.05%
==============================  ====================================================

4. Power in sustained fitting
=============================

``make power-fitting`` measured both blocks on this run's signed-off
layouts (TT, flat activity of the block and every tile, SPEF of each
level):

=================  ===========================  ===========================
Part               Release 1.2, whole / window  Grade, whole / window
=================  ===========================  ===========================
eight tiles        39.21 / 72.53 mW             43.79 / 83.28 mW
ten SRAMs          5.35 / 23.74 mW              5.43 / 26.27 mW
spine cells        5.82 / 9.86 mW               6.56 / 11.10 mW
block              50.38 / 106.13 mW            55.77 / 120.65 mW
=================  ===========================  ===========================

Release 1.2's figures equal those of the earlier working build. The
grade's differ from the working build's by at most 0.04 mW. The window
holds 5,120 cycles at 888.9 ps and 5,115 cycles at 800 ps. The
measurement's fault run (a tile without SPEF, a period that the SDC does not
give) failed as it should.

5. Continuous integration
=========================

``.ci/run`` in a fresh clone of 05197f0, with an empty ``build/`` and an
empty HOME, passed in 1,586 s (26.4 min). Its three parts ran side by side:
function 1,079 s, layout 1,574 s, grade 656 s. The release's first half ran
on 7 threads on the same machine the whole time, so the figure is not one
of an idle machine. Once the release had ended, ``.ci/run`` in a fresh
clone of c1e6872, the commit of this record, on an otherwise idle machine,
passed in 1,414 s (23.6 min): function 952 s, layout 1,402 s, grade 539 s.

6. Not run or not checked
=========================

* No single ``make release`` ran from start to end: the grade's rest and
  the targets after both halves were run by hand in the same build, at
  later commits that change nothing built (section 2).
* The first half's exit status was not kept (section 2).
* The grade's four sign-off groups on the ``reset_both`` run at 0.8 ns stay
  open (ypsilanti-SFT Release Notes, section 3.5).
* The frozen check's start is still release 1.1's final DEF: the sign-off
  command's own openroad, tried again on the .odb during this run, still
  reports "incompatible database schema revision 0.139 > 0.129".
