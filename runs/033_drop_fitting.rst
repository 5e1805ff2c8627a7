.. ============================================================================
.. 033_drop_fitting.rst : static drop in sustained fitting
.. ============================================================================

=========================================
Run 033: Static Drop in Sustained Fitting
=========================================

1. Cause
========

The sign-off computes the static drop at the power of the whole workload
run. That run spends most of its cycles loading templates, and the block's
own measurement (ypsilanti-SFT Integration Notes, sections 4.3 and 11.3)
shows that it draws about twice as much over the bench's sustained-rate
window, in which every tile fits. The sign-off also counts the SRAMs at
their workload power. Since release 1.2 gates the SRAM clocks, that is
5.35 mW for all ten, a quarter of the 22 mW (2.0 mW per 256x64 and 3.0 mW
per 256x128 macro) that the specification assumes for the drop.

2. Method
=========

The sign-off's own settings express the state, so the drop is measured by
sign-off runs of configurations that include each level's own and change
only the power settings, run with ``--only power,ir``:

=============================  =================================================
Configuration                  Change against the level's own
=============================  =================================================
``sft_tile_fitting``           power counted from 27,222.958 to 31,774.638 ns
``sft_top_eco_fitting``        the same window, each tile at 9.12 mW, each
                               256x128 SRAM 0.86 mW more
``sft_tile_1250_fitting``      power counted from 27,097.6 to 31,189.6 ns
``sft_top_1250_fitting``       the same window, each tile at 10.48 mW, each
                               256x128 SRAM 0.63 mW more
=============================  =================================================

The windows are those of ``make power-fitting``, half a clock period after
the edges that take the last result word of the second and of the last
plane. The tile's sign-off runs the tile in place in the block's bench, so
its window counts ``u_tile0`` in sustained fitting. At the block each tile
counts the highest in-place power of the eight in the window (``u_tile2``,
9.114 mW; ``u_tile6``, 10.474 mW). The least used 256x128 SRAM takes 2.145
mW (2.372 mW in the grade) in the window, so the addition lifts both to
3.0 mW or more. Every 256x64 SRAM takes 2.36 mW or more (2.61 mW), above
its 2.0 mW, and gets nothing. The drop is computed on the grid, feeds and
corner of each level's own sign-off. The block's own sign-off, and the
power goal of the change, keep the whole workload.

``make drop-fitting`` (``make grade-drop-fitting`` for the grade) runs both
levels side by side, and ``scripts/drop_fitting.py`` then checks that the
windows are those of the power measurement, that each tile counts no less
than its run and the hottest tile in place, and that each SRAM counts no
less than the specification's power, and sums the drops on each rail. A
window moved by 1 ns and a block without the SRAM addition each failed
with their reason (``make drop-fitting-fault``).

3. Results
==========

The runs read release 1.2's layouts in run 031's build and the grade's in
a working build whose final DEFs equal run 031's. Each level passed its
share of the plan at sustained fitting, and each rail met the 3% of the
specification. The table sets the sign-off's figures, on the whole
workload, beside those of sustained fitting, as a percentage of the 0.70 V
of the typical corner, VDD first.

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

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1372 s
   SIGNOFF PARTIAL sft_top_1250_fitting (not signed off): 2 passed; ...
   drop/VDD  1.8346 % (at most 2), 12.8 mV at u_tile5 (260.928, 177.12)
   drop/VSS  1.6929 % (at most 2), 11.8 mV at u_tile1 (55.08, 177.12)

   rail    tile_%  block_%  sum_%  budget_%  result
   VDD      0.938    1.835  2.773       3.0  met
   VSS      0.965    1.693  2.658       3.0  met

The drop grew far less than the power. The tile's worst points are at
clock leaf buffers (``clkbuf_leaf_31_clk`` in the grade), whose power the
window hardly changes, and the block's are in the tiles, whose power rose
by half. Scaling the workload's drops in proportion to power would have
given 1.31% for the grade's tile and 3.1 to 3.5% summed.

No level missed, so the grid of neither grade was changed. The margins are
small in the grade: 0.035 points in the tile, 0.165 at the block and 0.227
on VDD summed. The tile's run counts ``u_tile0``, which takes 0.2% less
than the hottest tile in place.

4. Not checked
==============

The activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAM figures rest on the macros' typical-only views, as in
the sign-off. The drop is static; no dynamic drop was computed.
