.. ============================================================================
.. 027_release.rst : release 1.2 from a fresh checkout
.. ============================================================================

=============================
Run 027: Release 1.2 Sign-off
=============================

1. Run
======

Run 027 is one ``make release THREADS=8`` in a fresh checkout of commit
6fa7583, with ``build/`` linked to an empty folder. It synthesized both
levels and took them through every layout stage to GDS as in run 026,
applied the patches of ``eco/`` to a copy of the frozen RTL and testbench,
synthesized the patched RTL, ran the gate stage and the block's own repair
and final stages on release 1.1's final database, signed off ``sft_tile``,
``sft_top`` and ``sft_top_eco`` with the release bars, ran every own check
on both block layouts, and built and read back the hand-off views of the
changed block. It took 88 min 44 s (exit 0), of which the three DRC runs
took 10, 30 and 33 minutes. All three read SIGNOFF PASS at the release bars.
Commit 6fa7583 is release 1.2.

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       8 of 8 items passed, 212 s      (sft_top_eco)
   SIGNOFF PASS sft_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile and the block of release 1.1 came out as in run 026, every figure
of their reports equal.

2. The change
=============

The SRAM views charge 1.345 pJ on each clock edge whatever the chip enable,
so the ten SRAMs took 31.6 of the block's 85.8 mW while they were enabled
in about 13% of the workload's cycles. Each SRAM wrapper now gates its
macro's clock with the chip enable, and the shift enable holds the gate
open.

Before the first run, the duty of each chip enable was counted on release
1.1's final netlist (``make sram-duty``): 12.51% to 13.64% of the 36,303
clock edges of the workload. Each SRAM saves (1 - duty) x 2 x 1.345 pJ x
1.125 GHz, 2.61 to 2.65 mW, which is 26.26 mW over the ten, and the ten
gates add 0.04 mW. The estimate was 59.62 mW, and the goal was set at
61.7 mW, a margin of 2.0 mW for the block's cells, which the change places
and routes again, kept below the 2.61 mW that one gate left open would
cost.

The gate stage wrote the lines below. Each gate stands beside its SRAM's
clock buffer, takes that buffer's tree net and drives the buffer. The
trials behind that choice are in the release notes, section 1.2.

.. code-block:: text

   gate                                           location_um        ram_um buffer_um  clock_net                enable_net test_enable_net
   u_peak_finder.u_strip_buf0.u_clock_gate.u_icg  153.306 88.560        2.9     1.4  clknet_3_0__f_clk_spine  net17787  net258 (0.9 um)
   u_template_store.u_tpl2.u_clock_gate.u_icg     116.478 127.980       2.4     1.1  clknet_3_0__f_clk_spine  net17950  net341 (20.7 um)
   cells inserted: 10, resized: 0, moved: 0, removed: 0; nets rerouted: 35
   routing violations: 0, antenna violations: 0
   eco: nothing to repair, route.odb copied through unchanged

3. Figures
==========

The figures of the block before and after the change are given below, from
the sign-off reports and own checks of this run.

==============================  ==================  ==================
Figure                          Release 1.1         Release 1.2
==============================  ==================  ==================
block setup, SS                 +58.2 ps            +51.9 ps
block hold, FF                  +6.6 ps             +7.0 ps
flat setup and hold             +29.7, +10.3 ps     +29.7, +10.3 ps
latest ``clk`` sink, SS         531.3 ps            557.7 ps
``clk`` spread, SS and FF       34.2, 18.1 ps       60.6, 21.0 ps
SRAM clock pins, SS late        514.6 to 531.3 ps   539.9 to 557.7 ps
SRAM clock pins, FF early       238.5 to 246.2 ps   247.1 to 254.7 ps
power, SRAMs                    31.64 mW            5.35 mW
power, tiles                    47.85 mW            47.85 mW
power, spine cells              6.36 mW             6.17 mW
power, block                    85.84 mW            59.37 mW
static drop, top (VDD)          1.05%, 7.36 mV      1.04%, 7.30 mV
cells added, moved, removed     -                   10, 0, 0
nets rerouted (sign-off)        -                   44
==============================  ==================  ==================

The power met its goal (59.368 at most 61.7) and came 0.25 mW under the
estimate, which left out the switching of the SRAM clock nets (the spine
cells' share fell by 0.19 mW) and took the gates' largest table entries.
The SRAM figures rest on their typical-only views.

The block's worst setup path is now the gate enable of template copy 0,
from ``u_fit_ctrl.tpl_select`` into ``u_template_store.u_tpl0.u_clock_gate.u_icg/ENA``
at 51.9 ps. The enable must settle before the gate's own clock, which comes
ahead of the SRAM's by the delays of the gate and the SRAM buffer, where the
chip enable had 116.6 ps before the SRAM's clock. Release 1.1's worst
path, into ``frame_errors`` (58.2 ps), is no longer the worst. The port
registers' largest distance from the mean clock arrival rose from 8.9 to
11.6 ps at SS, inside the 44.4 ps allowed. The five tree nets that feed the gates were routed again,
and the latest spine register in the final stage's report moved from 526.7
to 531.6 ps.

The paths through the gates were read afterwards on this run's build
(``scripts/sram_paths.tcl``, since merged into ``scripts/sram_timing.tcl``),
worst over the ten SRAMs:

.. code-block:: text

   group        ss_before  ss_after ff_hold_before ff_hold_after
   ce_in            116.6     132.2           18.9          10.9
   addr_in           93.4      93.4           31.1          20.7
   rd_out           107.8      84.7          173.3         182.0
   gate_enable          -      52.2              -         121.1
   negative slacks: 0

4. Own checks
=============

Every own check passed on both block layouts, and every planted fault
failed. The lines of the changed block are below.

.. code-block:: text

   applied eco/sram_clock_gates.patch, applied eco/tb_sram_clock.patch
   scan shift passed: 24481 bits checked on 13 chains
   broken chain: scan shift failed: 5407 of 24481 bits wrong
   func ss: setup 29.7 ps, hold 28.4 ps; func ff: setup 240.5 ps, hold 10.3 ps
   period: CHECK FAILED: setup slack -9.2 ps in func at ss
   arm: CHECK FAILED: tile clock pins spread over 30.6 ps, more than 10 ps
   floorplan of the routed block: 6 passed, 0 failed
   XCHECK PASS 400 cycles with every control output known
   eco-tb-sram-clock: 12 runs pass; eco-tb-fault: every macro is clocked with its chip enable low
   sram-duty, gated: no macro clk edge with ce_in low, and Clocked equals Enabled: PASS
   sram-duty-fault: release 1.1 as gated: 10 of 10 macros clocked with ce_in low
   views: 9924 passed, 0 failed, 12 listed without comparison
   corner trial r0, mx: trial passed: 4 parts; orientation 4 passed
   handoff-check-fault: every damaged view failed the read-back

5. Hand-off
===========

The 31 files of ``build/handoff`` were compared with run 026's. The tile's
Liberty, SPEF, netlist and LEF are byte for byte equal, its GDS differs in
the record dates alone, and its SDC in the release named in the header.
The block's LEF differs in its two header lines. Its GDS, netlist, SPEF
(ten more nets, 34,276 in all) and Liberty carry the change. Its SDC names
other ``clk`` reference pins, because the mean arrival moved by 1 ps.

6. Not checked
==============

The SRAM clock checker is not in the sign-off testbench, which may not
reach inside the block, so the sign-off's gate-level and mutant runs do not
include it. The gates' shift side was seen at RTL only in the random phase
of ``reset_both``. The frozen check could not read release 1.1's database,
whose schema is newer than its own, and compared with the final DEF
instead. Everything else not checked in run 026 stays so.
