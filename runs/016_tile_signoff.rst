.. ============================================================================
.. 016_tile_signoff.rst : whole sign-off runs of the routed tile
.. ============================================================================

==================================
Run 016: Sign-off of Routed Tile
==================================

1. Run
======

Run 016 is the whole sign-off of the routed tile of run 015 (``make
tile-signoff``), from the work tree on top of e4b3706. The last run took 10
minutes and wrote its figures to ``runs/signoff.csv`` (``--record``).

2. Verdict
==========

The verdict was ``SIGNOFF OPEN``, with 25 checks passed and only the
gate-level simulation open. The lines below are taken from its report.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 88 s
   PASS  clocks       10 of 10 items passed, 293 s
   PASS  drc          3 of 3 items passed, 319 s
   PASS  rtl          6 of 6 items passed, 261 s
   OPEN  gatesim      0 of 24 items passed, 307 s
   PASS  ir           2 of 2 items passed, 574 s
   SIGNOFF OPEN sft_tile (not signed off): 25 passed; open: gatesim

The main readings of the checks are listed below.

=============================  ======  ===============================================
Check                          Result  Reading
=============================  ======  ===============================================
slack, corners, electrical     pass    setup 33.5 ps (SS), hold 4.5 ps (FF), both modes
clocks                         pass    latency 242.9 ps, skew 19.6 ps, slew 34.7 ps (TT)
placement                      pass    19,831 cells, utilization 59.5 % with taps
routing, drc                   pass    no violation, 97,505 um of wire on M2 to M5
lvs, grid                      pass
equiv, rtl                     pass    with scan_en held at 0 and scan_out not compared
bench, coverage, mutants       pass    15 bench items, 500 fits per 1,000 cycles
power, ir                      pass    5.98 mW, static drop 0.58 % (limit 1 %)
gatesim                        open    collector assertion at 1 ns, both netlists
=============================  ======  ===============================================

3. Earlier runs
===============

The first whole run on this layout failed 8 checks. The bench failed on the
RTL itself, which was being changed in the work tree, so coverage, mutants,
power and IR drop failed with it. The equivalence checks compared the final
netlist with ``scan_en`` free, because the configuration had no
``[[inserted]]`` entry for the scan yet. Once the bench passed and that
entry held ``scan_en`` at 0, these checks passed on the same layout without
a change to the tile.

4. Open items
=============

The gate-level runs stop at 1 ns on the collector assertion
``a_west_bank_filling``, with the synthesized tile netlist as with the final
one. A random start of the collector's reset leaves the assertion enabled
while the tile's outputs are still random. The two rows in
``signoff/pending`` name this cause.

5. Not checked
==============

The DRC deck ran on 36 of the die's 77 windows, and markers in 9 rules that
the stock blocks also break were not judged. ASAP7 has no antenna rules and
no LVS deck, so the LVS check traced metal and vias to the cells' pins only.
The rtl check rests 393 of its 16,453 compare points
(``u_lanes.derivative_products_q``) on 64 random runs of 20,000 cycles. The
shift mode of the scan chains is tested by the flow's own shift simulation,
because sign-off does not trace chains.
