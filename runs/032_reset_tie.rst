.. ============================================================================
.. 032_reset_tie.rst : the reset sweep's tie at 0.8 ns, corrected
.. ============================================================================

========================================
Run 032: The Reset Sweep's Tie at 0.8 ns
========================================

1. Cause
========

The testbench's reset sweep starts a reset at a series of offsets from the
setup phase of a template read, stepped by the clk period, and checks how
the read ended. The bench's APB master abandons a transfer at the pclk edge
at which it sees ``presetn`` low, and records that edge's time as the
transfer's end. The check failed a read that did not end done if its end
was at or before the reset's start (``access_end <= reset_start``).

At exactly 0.8 ns the offsets of 20 and 40 ns are 25 and 50 steps and fall
on a pclk edge. ``presetn`` then falls in the time step of the edge at
which the master abandons the read, so the read's end equals the reset's
start, and the check counted a read that the reset had cut as one that
ended before it. The check is wrong at every period, and 0.8 ns only puts
the offsets on an edge. A copy of the bench that printed both times for
every sweep point found four ties at 0.8 ns and none at 0.8001 ns or at
0.8889 ns:

.. code-block:: text

   reset         offset   outcome         end (ns)     reset start (ns)
   presetn       20.000   APB_ABANDONED   74323.217    74323.217
   presetn       40.000   APB_ABANDONED   83703.217    83703.217
   both resets   20.000   APB_ABANDONED   112763.217   112763.217
   both resets   40.000   APB_ABANDONED   122143.217   122143.217

In the sweep's ``rst_n`` part the same offsets also put the reset on a pclk
edge, but no read ends there: at 20 ns the read is refused at the third
edge after the reset, and at 40 ns it is done at the next edge. ``rst_n``
reaches the register file only through the synchronized ``fit_reset``
status, so no refusal can come at the reset's own edge, and the check of a
refused read against the reset's start is right as it stands.

2. Fix
======

The check now fails a read that did not end done only if it ended strictly
before the reset started (commit aea5815). The rows of the grade's two
configurations for this run leave ``tb/pending``, which held no other row
and is removed.

.. code-block:: diff

   @@ -1687,11 +1687,12 @@ module sft_tb;
          end
        join

   -    // Outcome of the interrupted read
   +    // Outcome of the interrupted read. A read that ends in the time step in
   +    // which presetn falls was cut by it, but rst_n refuses no read that soon.
        if (outcome == APB_TIMEOUT
            || (outcome == APB_ABANDONED && !apb_domain)
            || (outcome == APB_REFUSED && (!fit_domain || access_end <= reset_start))
   -        || (outcome != APB_DONE && access_end <= reset_start)) begin
   +        || (outcome != APB_DONE && access_end < reset_start)) begin
          fail($sformatf("template read with %s %0.3f ns into it ended %s",
                         kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both resets"), offset, outcome.name()));
        end

The ypsilanti-SFT Interface Specification, section 4.1, now states what a
transfer does when its last pclk edge meets a reset. With ``presetn`` it
may end at that edge or be abandoned, in either order, since ``presetn`` is
asserted asynchronously and ``pready`` falls with it. With ``rst_n`` alone
it ends as it would without the reset. The corrected check follows that
statement: at a tie with ``presetn`` both outcomes pass, while a refused
read that ended at or before the reset's start and an abandoned read under
``rst_n`` alone still fail.

3. Result at 0.8 ns
===================

The committed bench (commit 748f65c) and the corrected one were run with
``signoff run signoff/sft_tile_1250.toml --only bench -j 4``. The first
lines are the committed bench's run ``reset_both``, the last the corrected
bench's.

.. code-block:: text

   BENCH FAIL 74423.217 ns  template read with     presetn 20.000 ns into it ended APB_ABANDONED
   BENCH FAIL 83803.217 ns  template read with     presetn 40.000 ns into it ended APB_ABANDONED
   BENCH FAIL 112863.217 ns  template read with both resets 20.000 ns into it ended APB_ABANDONED
   BENCH FAIL 122243.217 ns  template read with both resets 40.000 ns into it ended APB_ABANDONED
   reset sweep: 300 resets
   BENCH FAIL 4 failures in test reset_both

   reset sweep: 300 resets
   FIGURE cycles 181954
   BENCH PASS

Each failure is printed 100 ns after the reset starts, when the reset ends.
The results of both runs are set side by side below.

=============================  ===================  ===================
Item                           Committed bench      Corrected bench
=============================  ===================  ===================
sweep points                   300                  300
failing sweep points           4                    0
run ``reset_both``             BENCH FAIL           BENCH PASS
bench check                    OPEN, 14 of 15       PASS, 15 of 15
time of the bench check        166 s                147 s
=============================  ===================  ===================

The first grade's bench at 0.8889 ns still passes (``signoff run
signoff/sft_tile.toml --only bench``: PASS, 15 of 15 items, 165 s, 270
sweep points).

4. Planted fault
================

``tests/faults/read_done_abandoned.patch`` makes the bench's APB master
record a template read that completes normally as abandoned, when it
completes within 100 pclk edges of a ``presetn`` release and no request is
queued behind it. In run ``reset_both`` these are the reads of the sweep's
``presetn`` and both-resets parts. Where such a read completes before the
next reset starts, only the corrected comparison can fail it. A first draft
that took every template read with nothing queued behind it was failed
first in the ``rst_n`` part by the other two conditions, and the bench
stops after ten failures, so it never reached the corrected one.

In a scratch copy of the bench the run failed in 3.6 s with exit code 1:

.. code-block:: text

   BENCH FAIL 88873.617 ns  template read with     presetn 50.400 ns into it ended APB_ABANDONED
   BENCH FAIL 89274.417 ns  template read with     presetn 51.200 ns into it ended APB_ABANDONED
   ...
   BENCH FAIL 92480.817 ns  template read with     presetn 57.600 ns into it ended APB_ABANDONED
   BENCH FAIL stopped after 10 failures

The fault is listed in the grade tile's configuration with ``fails =
"bench:run/test=reset_both,period_ns=0.8"``. The sign-off's faults check
passed in 345 s: its clean copy passed the bench, and the patched copy
failed run ``reset_both`` alone (14 of 15 items).

.. code-block:: text

   PASS  faults       1 of 1 items passed, 345 s
           pass read_done_abandoned: caught by bench:run/test=reset_both,period_ns=0.8:
             BENCH FAIL 88873.617 ns  template read with     presetn 50.400 ns into it ended APB_ABANDONED

5. Function checks
==================

The grade's function checks ran in full on both levels, side by side with
``--only bench,gatesim,coverage,mutants -j 4``, on the netlists of the
working build. The tile's run took 30 min 35 s and the block's 20 min 25 s.

==========  =======================================  =======================================
Check       ``sft_tile_1250``                        ``sft_top_1250``
==========  =======================================  =======================================
bench       PASS, 15 of 15, 422 s                    PASS, 16 of 16, 517 s
gatesim     PASS, 24 of 24, 1,788 s                  PASS, 24 of 24, 920 s
coverage    PASS, lines 99.357%, branches            PASS, lines 99.324%, branches
            98.889%, 398 s                           98.844%, 644 s
mutants     PASS, 28 of 30 and 20 of 20, 1,831 s     PASS, 30 of 30 and 20 of 20, 1,221 s
==========  =======================================  =======================================

The two survivors of the tile are those of run 024 (ypsilanti-SFT
Top-Level Testbench, section 9):

.. code-block:: text

   survivor 2 (all): rtl/sft_clock_gate.sv:17: '~rst_n' stuck at 0 in 'enable | ~rst_n',
     in the logic of u_result_fifo.g_entry[10].u_gate.open_gate
   survivor 8 (all): bit 2 of a constant inverted in 'memwr_v2', in the logic of slot_q
     (Yosys's $memwr_v2, pin DATA, bit 2 of 3)

6. Not run or not checked
=========================

* Neither level of the grade was signed off in full here. The block's
  levels check reads the tile's own sign-off report, which still holds the
  verdict of the tile's last full run. With the ``levels`` row gone it
  passes only once the tile's sign-off has run again, which the grade's
  sign-off target does first.
* Nothing was rebuilt, and gatesim ran on the netlists of the working
  build.
* The bench's twelve runs took 40.0 s in all in the corrected bench's
  first run, on a machine loaded by a simulator build, and 31.0 s and
  38.6 s in the function runs. The sign-off notes 40 s as the point past
  which gatesim and mutants slow down.
* No test was added for the two survivors. The entry of the result FIFO
  shows its stale value only while ``chain_out_valid`` is low, and the slot
  counter's reset value is overwritten at every load before it is used.
* Ties were looked for at 0.8, 0.8001 and 0.8889 ns only. No fault was
  planted for a refusal at the reset's own edge, whose check is unchanged.
