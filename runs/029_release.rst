.. ============================================================================
.. 029_release.rst : release 1.3 from a fresh checkout
.. ============================================================================

=============================
Run 029: Release 1.3 Sign-off
=============================

1. Run
======

Run 029 is one ``make release THREADS=7`` in a fresh checkout of commit
cdf5f6a, with ``build/`` linked to an empty folder. After the patched RTL
of release 1.2, it ran the first grade's levels and the 1.25 GHz grade's
side by side, each in a serial make with its log in ``build/logs``. It
started at 01:55.

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN sft_tile_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sft_top_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

The figures of ``sft_tile`` and ``sft_top`` equal those of runs 026 and
027 (tile +33.5 ps setup, +4.5 ps hold, 5.98 mW; block +58.2 ps, +6.6 ps,
85.84 mW), so the changed flow rebuilt release 1.1's levels as before. The
grade's two levels read OPEN: every check passed except the rows of
``tb/pending``, which are the testbench's ``reset_both`` run at exactly
0.8 ns and, at the block, the tile's open run (run 028, section 5). The
record check passed on both, within 2% of ``runs/signoff.csv``.

2. Interruptions
================

The grade's own checks stopped at the chip-enable duty count of the gated
netlist. The grade's design description names the workload run
``+test=workload +period_ns=0.8``, and the duty count looked for
``+test=workload``. Commit 1be9d21 passes the grade's run name. The
release checkout was brought to that commit, which changes nothing that the
run had built, and the grade's checks and hand-off were run again in the
same build folder (``make grade-checks grade-handoff``, log
``build/logs/signoff-grade-rest.log``).

The run was stopped when this record was written, to land the release
candidate within the session's time. The first grade's make was then in the
sign-off of ``sft_top_eco``, in which every check that had ended passed
(frozen 8 of 8, slack, power, routing, ir and the rest) and only the DRC
was still running.
``eco-views``, ``eco-checks``, the duty counts, the SRAM arrivals and paths,
``eco-power`` and ``eco-handoff`` had not run, and with them neither had
``grade-lef-compare``, which needs that hand-off. ``grade-paths`` and
``grade-power`` were run in the release checkout once the grade's half had
ended (log ``build/logs/signoff-both-part.log``).

3. Grade's checks
=================

Every own check of the first grade's layouts ran on the grade's and passed,
and each planted fault failed as it should:

==============================  ====================================================
Check                           Result in run 029
==============================  ====================================================
timing of both modes            block +7.1 ps setup at SS, +9.3 ps hold at FF in the
                                flow's extraction
scan shift                      1,026 bits on the tile's 4 chains, 24,481 bits on the
                                block's 13; a broken chain failed on each level
flat timing                     setup +7.1 ps, hold +9.3 ps; a period 39 ps short and a
                                slow arm to tile 3 each failed
views against extraction        tile 1,392 arcs a corner, worst 0.6 ps; block 3,312
                                arcs, worst 1.7 ps; a shifted table failed
floorplan, routed               tile 5 of 5 passed (utilization 59.9%), block 6 of 6
final-stage faults              cut chain, short, mixed domains, chain end on a
                                synchronizer, slow arm: each failed
ECO faults                      tile slow path and block late leaf each repaired
duty of the gated netlist       clocked edges equal enabled cycles, none with the chip
                                enable low, on all ten SRAMs
hand-off read-back              views, LEF against DEF, 2 x 2 x 3 timer reads, pin table,
                                SDC slacks 0.000 ps apart; every planted fault failed
power split and summed drop     66.99 mW, drop 0.86% + 1.19% = 2.05%
path classes                    every class of both grade levels positive
==============================  ====================================================

The grade's hand-off LEFs were compared with release 1.2's hand-off LEFs of
the working build of the same commit (``scripts/compare_lef.py``): 351 and
313 pins, 0 mismatches on either level.

4. Not run or not checked
=========================

* The sign-off of ``sft_top_eco`` and the checks and hand-off of release
  1.2 in this run (section 2). Their inputs are unchanged since run 027, and
  ``sft_top`` rebuilt to run 027's figures, but this run does not show it.
* ``grade-lef-compare`` against this run's own release 1.2 hand-off.
* ``make power-fitting`` is not part of ``make release`` at cdf5f6a. Its
  figures come from working builds of both grades (ypsilanti-SFT
  Integration Notes, sections 4.3 and 11.3).
* CI was run on the candidate commit only up to its ``ci-function`` step,
  beside the release run, and then stopped to give the release the
  processors. An earlier CI run of the same checks passed every step up to
  ``ci-grade``, whose one failure was fixed in commit 05a53a9 and whose
  steps then passed on their own.
