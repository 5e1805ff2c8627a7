.. ============================================================================
.. 024_clean_signoff.rst : sign-off of both levels from an empty build
.. ============================================================================

==============================================
Run 024: Sign-off of Both Levels from Scratch
==============================================

1. Run
======

Run 024 is one ``make signoff THREADS=8`` in a fresh checkout of commit
09f3a8a, with ``build/`` linked to an empty folder. It synthesized both
levels, took each through every layout stage (the new ECO stage included)
to GDS and hand-off views, ran the whole sign-off of the tile and then of
the block, and ran every own check of the project. It took 50 minutes, of
which the block's sign-off took 30, set by its DRC. Both
levels read SIGNOFF PASS with the frozen outlines as goals, every own check
passed, and nothing stands in a pending list.

The layout inputs are those of run 022, and the stages wrote the same
databases: every sign-off figure below equals run 022's, and the routed
block picture is byte for byte that of run 020. The commits since run 022
changed the tests, the documents, the ECO stage and the reports, not the
RTL, the constraints or the settings of any stage.

2. Tile
=======

The lines below are taken from the tile's report.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  electrical   13 of 13 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  corners      11 of 11 items passed, 107 s
   PASS  slack        30 of 30 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 114 s
   PASS  equiv        5 of 5 items passed, 116 s
   PASS  crossings    2 of 2 items passed, 128 s
   PASS  routing      6 of 6 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 522 s
   PASS  bench        15 of 15 items passed, 588 s
   PASS  exceptions   3 of 3 items passed, 631 s
   PASS  constrained  19 of 19 items passed, 631 s
   PASS  clocks       10 of 10 items passed, 631 s
   PASS  sdc          20 of 20 items passed, 631 s
   PASS  power        3 of 3 items passed, 658 s
   PASS  drc          3 of 3 items passed, 684 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  rtl          6 of 6 items passed, 773 s
   PASS  gatesim      24 of 24 items passed, 778 s
   PASS  mutants      2 of 2 items passed, 845 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults

The goal is the die area of 6,479.6 um2, under the frozen outline's 6,480
um2. The mutants check caught 28 of 30 and 20 of 20 in control logic. The two
survivors cannot be caught at the block's ports (the ypsilanti-SFT Top-Level
Testbench, section 9).

3. Block
========

The lines below are taken from the block's report.

.. code-block:: text

   PASS  size         2 of 2 items passed, 37 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 242 s
   PASS  bench        16 of 16 items passed, 272 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  placement    4 of 4 items passed, 287 s
   PASS  gatesim      24 of 24 items passed, 394 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  slack        48 of 48 items passed, 450 s
   PASS  corners      11 of 11 items passed, 450 s
   PASS  power        4 of 4 items passed, 492 s
   PASS  lvs          7 of 7 items passed, 501 s
   PASS  crossings    10 of 10 items passed, 580 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  constrained  19 of 19 items passed, 807 s
   PASS  clocks       16 of 16 items passed, 807 s
   PASS  exceptions   3 of 3 items passed, 808 s
   PASS  sdc          21 of 21 items passed, 808 s
   PASS  macros       15 of 15 items passed, 851 s
   PASS  routing      6 of 6 items passed, 1135 s
   PASS  mutants      2 of 2 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 1799 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt,
     faults

The goal is the die area of 96,992.2 um2, under the frozen outline's 96,993
um2. All 30 mutants of the block's draw and all 20 in control logic were
caught. The two that survived in run 022 are now caught: the first
``pclk`` reset synchronizer stage without its reset by run ``reset_apb``,
and the chip enable of template copy 6 stuck at 1 by run ``apb``. The
gate-level runs passed on both netlists of both levels with the new checks
in.

4. Own checks
=============

Every own check of ``make signoff`` passed, and each planted fault failed
as intended. The lines below are taken from the run's output.

.. code-block:: text

   scan shift passed: 1026 bits checked on 4 chains
   broken chain: chain broken at \amp_gain_q[0]$_DFF_P_,   scan shift failed: 256 of 1026 bits wrong
   scan shift passed: 24481 bits checked on 13 chains
   broken chain: chain broken at \u_apb_regs.amp_gain[0]$_DFFE_PP_,   scan shift failed: 5407 of 24481 bits wrong
   ss     1392 arcs, worst error 0.7 ps
   tt     1392 arcs, worst error 0.4 ps
   ff     1392 arcs, worst error 0.2 ps
   4176 passed, 0 failed
       ss     tpl_data[5]                  setup  fall       -93.3      -83.3     +10.0  over 5 ps at 10 ps, 4 fF
   func ss: setup 29.7 ps (TNS 0.0), hold 28.4 ps (TNS 0.0)
   func ff: setup 245.3 ps (TNS 0.0), hold 10.3 ps (TNS 0.0)
   shift ss: setup 5255.0 ps (TNS 0.0), hold 28.4 ps (TNS 0.0)
   shift ff: setup 5614.2 ps (TNS 0.0), hold 10.3 ps (TNS 0.0)
   period: CHECK FAILED: setup slack -9.2 ps in func at ss
   arm: CHECK FAILED: tile clock pins spread over 30.6 ps, more than 10 ps
   XCHECK PASS 400 cycles with every control output known
   WRAP PASS
   sim-wrap-fault: saturating counters found
   5 passed, 0 failed
   6 passed, 0 failed
   planted: 2 strip buffers turned, 1 cell in the keep-out, res_valid on the south edge
   slow: repaired
   late: repaired
   Verdict: EQUIVALENT (exit 0)

The lines give, in order, the scan shift of the tile and of the block with
their broken chains, the tile views against extraction and the view shifted
by 10 ps, flat timing of both modes and its two planted faults, the
four-state check, the wrap testbench and its saturating counters, the
floorplan check of the tile and of the block, the planted floorplan
faults, the ECO stage on its planted setup and hold faults, and the proof
of the placed tile against the RTL. The RTL at two lanes passed every run
but ``workload``, which is left out by design.

5. Figures
==========

The table gives the figures of run 022 (before the changes of this round)
and of run 024 (from the empty build). Sign-off figures come from each
level's report, flat timing and the views check from the project's own
scripts.

==============================  ==================  ==================
Figure                          Run 022             Run 024
==============================  ==================  ==================
Tile setup slack (SS)           33.5 ps             33.5 ps
Tile hold slack (FF)            4.5 ps              4.5 ps
Block setup slack (SS)          58.2 ps             58.2 ps
Block hold slack (FF)           6.6 ps              6.6 ps
Flat setup / hold               29.7 / 7.9 ps       29.7 / 10.3 ps
Block insertion, flat timing    543.3 ps            531.3 ps
Tile clock pins at the block    4.7 ps              3.6 ps
Tile views against extraction   0.7 ps              0.7 ps
Tile / block die area           6,479.6 / 96,992    6,479.6 / 96,992
Static drop, tile / block       0.70% / 1.05%       0.70% / 1.05%
Block power (workload)          85.8 mW             85.8 mW
Block mutants caught            28 of 30            30 of 30
Tile mutants caught             26 of 30            28 of 30
==============================  ==================  ==================

The flat timing and views figures of run 022's column are those of runs 019
and 018, made before the RTL freeze. Run 024 reran both on the frozen
design's final databases. The block's insertion delay is 531.3 ps by flat
timing, the latest ``clk`` arrival at any register of the block, tile
registers included. This is the one figure that the README gives.

6. Hold margin
==============

The timing stage of each level (``make tile-timing``, ``make top-timing``)
now names the ten worst hold endpoints at FF with their path class. The
classes are ``scan`` (a path into a scan input), ``chain`` (a chain
crossing between tiles), ``port`` (a path from or to a port) and
``register``. The stage reads the flow's own extraction, and both modes
give the same list at both levels. The tile's list is given below.

====  ========  =====  ====================================================  ========================
Rank  Slack     Class  Endpoint                                              Startpoint
====  ========  =====  ====================================================  ========================
1     5.5 ps    port   ``pos_gain_q[7]/D``                                   ``cfg_pos_gain[7]``
2     9.1 ps    port   ``win_data_q[7]/D``                                   ``win_data[7]``
3     9.1 ps    scan   ``u_update.amp_step_q[11]/SI``                        ``scan_in[0]``
4     10.3 ps   scan   ``u_result_fifo.g_entry[5].entry_q[0]/SI``            FIFO entry 11
5     10.3 ps   port   ``win_data_q[36]/D``                                  ``win_data[36]``
6     10.5 ps   port   ``tpl_data_q[57]/D``                                  ``tpl_data[57]``
7     10.7 ps   port   ``tpl_data_q[28]/D``                                  ``tpl_data[28]``
8     10.7 ps   scan   ``g_context[0].u_context.g_shower[0].pos_q[1]/SI``    shower 1 of context 0
9     10.8 ps   port   ``tpl_data_q[58]/D``                                  ``tpl_data[58]``
10    10.9 ps   port   ``amp_gain_q[5]/D``                                   ``cfg_amp_gain[5]``
====  ========  =====  ====================================================  ========================

The block's list follows.

====  ========  =====  ===================================================  ===================================
Rank  Slack     Class  Endpoint                                             Startpoint
====  ========  =====  ===================================================  ===================================
1     11.4 ps   scan   ``u_collector.g_bank[0].u_bank.key[0]/SI``           ``g_bank[0].upper_key[0]``
2     11.7 ps   scan   ``u_collector.g_bank[1].u_bank.key[256]/SI``         ``g_bank[1].lower_key[5]``
3     11.7 ps   scan   ``u_collector.g_bank[0].u_bank.key[175]/SI``         ``g_bank[0].lower_key[7]``
4     11.9 ps   scan   ``u_collector.g_bank[0].u_bank.key[4]/SI``           ``g_bank[0].u_bank.key[45]``
5     11.9 ps   scan   ``u_peak_finder.u_scan.item_window[114]/SI``         ``u_dispatcher.east_window[54]``
6     12.6 ps   scan   ``u_collector.g_bank[1].u_bank.key[562]/SI``         ``g_bank[1].lower_key[16]``
7     12.7 ps   scan   ``u_peak_finder.u_receive.planes_received[6]/SI``    ``u_dispatcher.windows_sent[0]``
8     12.7 ps   scan   ``u_collector.g_bank[1].u_bank.key[319]/SI``         ``g_bank[1].lower_key[25]``
9     12.7 ps   scan   ``u_fit_ctrl.ack_data[41]/SI``                       ``u_fit_ctrl.ack_data[44]``
10    12.7 ps   scan   ``u_tile7/scan_in[0]``                               ``scan_in[4]``
====  ========  =====  ===================================================  ===================================

In the tile the margin is at the ports, where the block's drivers meet the
tile's input registers, and on scan shift paths. No chain crossing is among
the ten. In the block every one of the ten is a scan shift path, the last
one into a tile's scan input. The sign-off's own extraction puts the
block's worst hold on such a path too: 6.6 ps from ``scan_in[2]`` into the
scan input of ``u_tile3``, which the flow's extraction reads at 13.2 ps,
because the sign-off's clock reaches ``u_tile3`` 7 ps later. The
tile's worst at sign-off, 4.5 ps, is the first row of its list. An
integrator who adds delay on the clock of a tile, or on a block scan input,
spends this margin first.

7. Not checked
==============

The DRC deck ran on a sample of windows (36 of 77 for the tile, 199 of 992
for the block), and markers in rules that stock blocks also break were not
judged. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
the cells' pins and no device was extracted. The SRAMs are black boxes with
their typical-only timing views, derated by 10%. The ECO stage found
nothing to repair on either level, so its repair path ran only on the
planted faults of run 023.
