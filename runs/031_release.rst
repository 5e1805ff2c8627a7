.. ============================================================================
.. 031_release.rst : release 1.3 from a fresh checkout, start to end
.. ============================================================================

=============================
Run 031: Release 1.3 Sign-off
=============================

1. Run
======

Run 031 is ``make release THREADS=7`` in a fresh checkout of commit
74220ab, with ``build/`` linked to an empty folder, started at 10:44. That
commit adds to the release candidate, f597871, only documents and run
records. The run went from start to end without a stop and exited 0 after
10,529 s (2 h 55 min), with the last line "release: every level and check
ran". As in run 030, the patched RTL of release 1.2 came first; then the
first grade's levels and the 1.25 GHz grade's ran side by side, each in a
serial make with its log in ``build/logs``. The grade's half ended at
12:45, the first half at 13:39, and the targets after both halves
(abstract comparison and its fault, path classes, the grade's power split)
ran at the release bars.

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sft_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN sft_tile_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sft_top_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

``sft_tile``, ``sft_top`` and ``sft_top_eco`` passed at the release bars,
with run 027's figures (tile +33.5 ps setup, +4.5 ps hold, 5.98 mW; block
of release 1.1 +58.2 ps, +6.6 ps, 85.84 mW; changed block +51.9 ps,
+7.0 ps, 59.37 mW, frozen 8 of 8). The grade's two levels read OPEN on the
rows of ``tb/pending`` alone, with run 029's figures (tile +21.3 ps,
+5.9 ps, 6.82 mW; block +16.5 ps, +9.4 ps, 66.99 mW).

The final DEFs of all five levels are equal, byte for byte, to those of the
working build from which runs 028 to 030 were read.

2. Checks
=========

Every own check ran and passed, and every planted fault failed, with the
figures of run 030:

==============================  ====================================================
Check                           Result in run 031
==============================  ====================================================
release 1.1 and 1.2 block       scan shift, flat timing (changed block setup
                                +29.7 ps, hold +10.3 ps), floorplan, final and ECO
                                faults, SRAM clock checker, duty counts, arrivals,
                                paths and power split
release 1.2 hand-off            views 3,312 arcs a corner, worst 1.7 ps; LEF check,
                                corner trial, SDC read-back, every planted fault
grade's checks                  flat timing +7.1 ps / +9.3 ps, views 0.6 ps (tile)
                                and 1.7 ps (block), floorplan, scan shift, final
                                and ECO faults, duty count
grade's hand-off                read back, every planted fault failed
abstracts against release 1.2   351 tile pins and 313 block pins, 0 mismatches,
                                against this run's own release 1.2 hand-off; a
                                moved pin failed
path classes                    every class of both grades positive
power split of the grade        66.99 mW, drop 0.86% + 1.19% = 2.05%
power in sustained fitting      release 1.2 50.38 / 106.13 mW, grade
                                55.77 / 120.65 mW (whole workload / window)
==============================  ====================================================

3. Not run or not checked
=========================

* The grade's four sign-off groups on the ``reset_both`` run at 0.8 ns stay
  open (ypsilanti-SFT Release Notes, section 3.5).
* The frozen check's start is still release 1.1's final DEF; the sign-off
  command's own openroad cannot read the .odb (run 030, section 6).
* CI was not run inside this run; it ran afterwards on the commit of this
  record (README, section 5).
