.. ============================================================================
.. 034_release.rst : release 1.4 from a fresh checkout
.. ============================================================================

=============================
Run 034: Release 1.4 Sign-off
=============================

1. Run
======

Run 034 is ``make release THREADS=7`` in a fresh checkout of commit
1a26ed9, the candidate for release 1.4, with ``build/`` linked to an empty
folder and an empty ``HOME``, started at 16:57. It went from start to end without a stop and
exited 0 after 14,574 s (4 h 03 min), with the last line "release: every
level and check ran". As in runs 030
and 031, the patched RTL of release 1.2 came first, and then the first
grade's levels and the 1.25 GHz grade's ran side by side, each in a serial
make with its log in ``build/logs``. The grade's half ended at 19:42 and
the first half at 20:59, after which the abstract comparison (351 and 313
pins, 0 mismatches) and its fault, the path classes and the grade's power
split ran at the release bars. The run took an hour longer than run 031,
because of the two pairs of drop runs, the tile's planted fault, and CI
running beside it from 19:40. The final DEFs of all five levels equal, byte
for byte, those of run 031.

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sft_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sft_tile_1250: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS sft_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All five levels passed at the release bars. The grade's two levels, open
in runs 029 to 031 on the testbench's tie, now pass with the corrected
check (run 032): bench, gate-level, coverage and mutant checks in full, the
block's check of the tile's own run, and the planted fault of the reset
sweep, which the tile's ``faults`` check saw fail ``reset_both``. The
figures equal those of runs 027 and 029, since the layouts are unchanged:

=================  ==============================  ==============================
Level              Setup at SS, hold at FF         Power in the workload
=================  ==============================  ==============================
``sft_tile``       +33.5 ps, +4.5 ps               5.98 mW
``sft_top``        +58.2 ps, +6.6 ps               85.84 mW
``sft_top_eco``    +51.9 ps, +7.0 ps               59.37 mW
``sft_tile_1250``  +21.3 ps, +5.9 ps               6.82 mW
``sft_top_1250``   +16.5 ps, +9.4 ps               66.99 mW
=================  ==============================  ==============================

2. Drop in sustained fitting
============================

The new targets ran in both halves and gave run 033's figures, to the last
digit. Each level met its share and each rail its 3%.

.. code-block:: text

   grade
   rail    tile_%  block_%  sum_%  budget_%  result
   VDD      0.938    1.835  2.773       3.0  met
   VSS      0.965    1.693  2.658       3.0  met

   release 1.2
   rail    tile_%  block_%  sum_%  budget_%  result
   VDD      0.844    1.597  2.441       3.0  met
   VSS      0.807    1.474  2.281       3.0  met

Both planted faults failed with their reason on both grades, for example:

.. code-block:: text

   window: sft_tile_1250_fitting: window 27098.6 to 31189.6 ns, the measurement gives 27097.6 to 31189.6 ns
   sram: sft_top_1250_fitting: u_peak_finder.u_strip_buf0.u_ram counts 2.372 mW, below the 3.0 mW of a fakeram_256x128

3. Own checks
=============

Every own check of runs 030 and 031 ran again on both grades and passed,
and every planted fault failed: scan shift (13 chains, 24,481 bits at the
grade's block), flat timing, the views against extraction (worst 0.6 ps in
the grade's tile, 1.7 ps in its block), the floorplan checks, the final and
ECO faults, the SRAM clock checker, the duty counts, the arrivals and path
classes, the power split and the measured power, both hand-offs with their
read-back and faults, and the comparison of the grade's abstracts with
release 1.2's. The grade's hand-off now carries release 1.4.

4. CI
=====

.ci/run in a fresh clone of commit e312bbf, with an empty ``HOME``, passed
in 1,709 s (28.5 min), started at 19:40 while the release's first half ran
beside it on 7 threads. The parts took: function 1,086 s, layout 1,695 s,
grade 633 s. That commit holds all that run 034 built, and adds only run
records.

5. Not checked
==============

The two mutant survivors of the tile's draw stay, as in every release since
run 024 (ypsilanti-SFT Top-Level Testbench, section 9). The drop is static,
and the SRAM figures rest on the macros' typical-only views.
