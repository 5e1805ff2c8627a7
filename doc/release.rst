.. ============================================================================
.. release.rst : releases of the block
.. ============================================================================

===========================
ypsilanti-SFT Release Notes
===========================

1. Release 1.1
==============

Release 1.1 is commit b8cedf5 of this repository. Its layouts, and every
sign-off figure of both levels, are those of release 1.0. It gives the chip
a block abstract that leaves the reserved corner to the chip and allows MX,
and hand-off SDC files that stand alone. One ``make release THREADS=8`` in a
fresh checkout of that commit, with an empty ``build/``, rebuilt both levels
to GDS and hand-off views, ran the sign-off of each level with its release
bars and every check of the project, and read the views back. Both levels
read SIGNOFF PASS (run 026). Release 1.0 is commit 9213fd8 and stays
buildable from that commit.

1.1 Changes in the views
------------------------

The views below were written anew, for the reasons given
(ypsilanti-SFT Integration Notes, sections 2 and 6.3).

================  ====================================  ==========================================
View              Release 1.0                           Release 1.1
================  ====================================  ==========================================
block LEF         a rectangle, obstructed on M1 to M9   ``OVERLAP`` footprint of the outline less
                  and the implant layers over the       the northeast corner; obstructions of M1
                  whole outline; no ``SYMMETRY``        to M7 and the implant layers less the
                                                        corner; M8 and M9 obstructed in the
                                                        corner over the mesh alone;
                                                        ``SYMMETRY X``
block and tile    one file a mode, sourcing the         one file a mode and corner, sourcing
SDC               sign-off's SDC library for the mean   nothing, each budget counted from the
                  clock arrival                         register clock pin that the library
                                                        chooses at that corner
``RELEASE``       none                                  names the release
================  ====================================  ==========================================

The corner's reason is the specification's reservation of it for the chip's
monitor, which the 1.0 abstract hid from a chip's placer and router. MX is
stated because the trial of section 1.3 checked it. The SDC is written per
corner because no one register lies within 0.1 ps of the mean clock arrival
at both SS and FF.

1.2 What did not change
-----------------------

The RTL, constraints and layout scripts did not change, and the stages
wrote the layouts of release 1.0. Of the hand-off views, the Liberty files,
netlists and SPEF of both levels and the tile's LEF are byte for byte those
of run 025, and the GDS files differ in their time stamps alone (run 026).

1.3 New checks
--------------

Each new check is part of ``make handoff-check`` and of CI, and was seen to
fail on the damaged inputs of ``make handoff-check-fault``. The figures are
those of run 026.

================================  ======================================  ======================================
Check                             Result                                  Seen to fail on
================================  ======================================  ======================================
block LEF against the final DEF   footprint equal to the outline less     the rectangular LEF of release 1.0
                                  the keep-out, no obstruction of M1 to   (keep-out and footprint), a dropped
                                  M7 in it, 1,267,232 shapes covered      M3 obstruction, a moved pin
corner trial, R0 and MX           stand-in monitor legal against the      monitor moved 1 um into the block
                                  block, two wires across the open        (R0 and MX), the 1.0 LEF, the kit's
                                  edges, 0 routing violations             technology LEF without ``OVERLAP``
orientation                       R0 and MX: 311 pins on M5 tracks, 29    MX 0.024 um off the grid, MY
                                  straps on the M9 grid, 2,710 rows on
                                  the sites, corner where expected
hand-off SDC port slacks          2 levels, 2 modes, SS and FF: every     the APB output budget's reference
                                  port group within 0.000 ps of the       pin dropped (APB setup 130.6 ps
                                  sign-off SDC                            against 255.0 ps)
================================  ======================================  ======================================

A copy of the LEF with the M9 straps moved 0.036 um east, onto M9 tracks,
passed the trial and the orientation check in MY. This is the option for a
derivative that would make MY and R180 usable, and it was not built.

1.4 Open items added
--------------------

* A placer sees the L-shaped footprint only with an ``OVERLAP`` layer in
  the technology LEF, which the ASAP7 kit leaves commented out.
* MY and R180 stay unusable, whatever the width, until the straps move onto
  M9 tracks.
* The hand-off SDC comes in one file a corner.
* The corner trial used a stand-in monitor and the router's own rules.
* The tile's LEF states no ``SYMMETRY``, although the block places the east
  column of tiles in MY.
* The logs of the SDC generation are not held to warnings.

2. Release 1.0
==============

Release 1.0 is the shower-shape template fitter ``sft_top`` as an ASAP7 hard
macro at 1.125 GHz, with its fit tile ``sft_tile`` hardened once and placed
eight times. It is commit 9213fd8 of this repository. One
``make release THREADS=8`` in a fresh checkout of that commit, with an
empty ``build/``, rebuilt both levels from the RTL to GDS and hand-off views
and ran the sign-off of each level with its release bars, at which nothing
may stand open. Both levels read SIGNOFF PASS, and every check of the
project passed (run 025). The RTL has been frozen since run 021, and the
layouts of the release equal those of runs 022 and 024.

3. Deliverables
===============

The release delivers the files below. The hand-off views are built from
the committed files by ``make handoff`` and are not committed.

==========================  =====================================================
Deliverable                 Location
==========================  =====================================================
RTL                         ``rtl/``, one module per file
reference model and cases   ``model/``, ``tests/cases/``
testbench                   ``tb/``
constraints by mode         ``constraints/``
synthesis                   ``tools/synth.tcl`` and ``tools/tools.mk``
layout scripts              ``flow/tile/``, ``flow/top/``, ``flow/common/``
sign-off configurations     ``signoff/``
own checks                  ``scripts/``, ``ci.mk``, ``ci_checks.mk``,
                            ``handoff.mk``, ``sdc.mk``
test inputs of the trial    ``tests/cases/monitor_standin.lef``,
                            ``tests/cases/corner_trial.v``
specification and notes     ``doc/``: plan, interface, algorithm, model, design
                            review, testbench, integration notes, these notes
run records                 ``runs/``
hand-off views              ``build/handoff`` after ``make handoff``: GDS, LEF,
                            Liberty and SPEF at SS, TT and FF, netlist, and SDC
                            of each mode and corner of both levels, with
                            ``RELEASE`` and ``manifest.sha256``
==========================  =====================================================

4. Targets
==========

The targets of the specification are given below against the figures of
the release run. Sign-off figures come from each level's report, the others
from the project's own checks in the same run.

===============================  ===========================  =====================================  ====================
Target                           Limit                        Release runs 025 and 026               Measured by
===============================  ===========================  =====================================  ====================
Fit clock, setup at SS           888.9 ps                     tile +33.5 ps, block +58.2 ps slack    sign-off
Hold at FF                       0 ps                         tile +4.5 ps, block +6.6 ps slack      sign-off
Uncertainty, OCV                 27 ps setup, 8 ps hold, 5%   in every SDC and timing run            constraints
Port budgets                     strip 400 ps, results        in the slack above, worst output       sign-off
                                 360 ps, APB 4.5 ns           +126.3 ps (strip_ready)
Flat timing across the levels    setup and hold met           setup +29.7 ps, hold +10.3 ps          flat timing
Scan shift at 100 MHz            setup and hold met           setup +2.77 ns tile, +5.29 ns block    sign-off
Throughput                       500 fits per 1,000 clk       500                                    sign-off testbench
Die area (frozen outline)        tile 6,480 um2,              tile 6,479.6 um2,                      sign-off goals
                                 block 96,993 um2             block 96,992.2 um2
Template loop                    at most 16 cycles            15 cycles at four lanes                testbench assertion
Tile utilization (routed)        58% within 2 points          59.1%                                  floorplan check
Channels                         at most 12 um                10.8 um                                floorplan check
SLVT share of cells              at most 28%                  tile 8.4%, block 7.5%                  final stage
Layers                           tile M1-M5, top M1-M7,       tile M2-M5, block M2-M7,               floorplan check,
                                 power M8 and M9              supply M8 and M9                       sign-off
Keep-out, 25 x 25 um northeast   no cells or routing          no cell, blockages on M1 to M7         floorplan check,
                                                                                                     LEF check
Tile clock insertion             at most 350 ps               277.1 ps latest, 242.9 ps mean         final stage,
                                                                                                     sign-off
Tile port-register arrivals      within 40 ps                 8.7 ps                                 sign-off
Tile clock pins at the block     within 10 ps (plan)          3.6 ps                                 flat timing
Block insertion delay            at most 595 ps               531.3 ps                               flat timing
Skew                             80 ps tile, 100 ps block     19.6 ps tile, 34.2 ps block            sign-off, flat
                                                                                                     timing
Static IR drop                   1% tile, 2% top, 3% block    tile 0.70%, top 1.05%, sum 1.76%       sign-off
Tile views against extraction    within 5 ps                  0.7 ps worst arc                       views check
===============================  ===========================  =====================================  ====================

5. Estimates
============

The following figures are estimates, for the reasons given.

* The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) have a typical view
  only, at 0.70 V and 25 C. Every path that starts or ends at an SRAM is
  timed with that view at every corner, with a derate of 10% in place of the
  cells' 5%. The SRAM power, and with it the block's power and static drop,
  rests on the same view.
* The power and the static drop come from the activity of the ``workload``
  run without cell delays, so glitch power is left out. The drop is static,
  with ideal supplies on the block's M9 straps and on the tile's M5 straps
  where the block's M6 straps cross them.
* The SRAM views charge their clock energy on every edge whatever the chip
  enable, which overstates their power, so the drop is computed at more
  than the 2.0 mW and 3.0 mW a macro of the specification.
* The static drop of the block adds the tile's share and the top's share at
  their worst points, which lie in different places, so the block's sum is
  an upper bound.

6. Not checked
==============

The following were not checked in release 1.0, and stay unchecked in 1.1
except where an item says otherwise.

* The sign-off DRC ran on a sample of windows (36 of 77 for the tile, 199 of
  992 for the block). Two further draws of each level (seeds 2 and 3) passed
  as well, but the windows that the three draws cover together were not
  counted. Markers in rules that stock ASAP7 blocks also break are not
  judged by the sign-off.
* ASAP7 has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device, and at the block level each tile was
  traced to its pins only.
* The kit has no antenna rules, so no antenna check was made.
* The SRAMs are black boxes. Their layout is not in the GDS, and the chip's
  GDS merge must supply it.
* The three corners share one set of parasitics, since the kit has one set
  of RC rules.
* Capture in ``shift`` mode, test patterns and fault coverage were not
  checked. Scan was simulated by shifting through all 13 chains.
* The block was signed off in R0 alone. Release 1.1 checked MX by a trial
  placement in a chip (section 1.3), not by a sign-off in MX.
* Nothing across the block's boundary in a chip (pin access, the chip's DRC
  and LVS) has been checked, beyond the corner trial of release 1.1.
* The sign-off's equivalence checks compare with ``scan_en`` at 0 and leave
  the scan outputs out. At the tile, 393 of 16,453 compare points (the lane
  products) rest on 20,000 random cycles in the sign-off. The project's own
  proof of the placed tile against the RTL (``make tile-equiv-rtl``) closed
  them in the same run.
* The crossings check judges structure. Gray coding, pulse widths and the
  stability of held data are left to the testbench, and the reset crossing
  from ``rst_n`` into the two reset stages is listed with its reason and not
  verified.
* Nets with a non-default rule (the clock trunks) were held to the LEF's
  spacing, not to the rule's. Neither Liberty nor the SDC limits fanout.

7. Known weaknesses
===================

The following stay open after release 1.0 and 1.1. None of them is a
failing check. Those that release 1.1 added are listed in section 1.4.

* The template loop closes in 15 cycles at the planned four lanes, inside
  its limit of 16. A build at two lanes closes it in 17 cycles and misses
  the limit by one cycle. Its fits stay exact, but it halves the throughput,
  and it is not a supported build.
* Two mutants of the tile's draw survive: the reset term of the clock gate
  of result FIFO entry 10 stuck at 0, and the reset constant of ``slot_q``.
  Neither can be seen at the block's ports (ypsilanti-SFT Top-Level
  Testbench, section 9).
* The wrap of the counters and of the plane sequence number is tested by a
  testbench of its own that presets them, not by the sign-off testbench.
* A run pulse shorter than the synchronizer is not tested.
* The ECO stage found nothing to repair in the release layouts, so its
  repair path has run only on planted faults (run 023).

8. Hand-off read-back
=====================

``make handoff-check`` read the views of the release back as an integrator
would (ypsilanti-SFT Integration Notes, section 9.4), with the results
below.

==============================  ==============================================================
Part                            Result in run 025
==============================  ==============================================================
block Liberty views             3,312 arcs a corner, worst error 1.7 ps at SS (``prdata[7]``
                                from ``clk``), 0.9 ps at TT, 1.0 ps at FF; 12 arcs of the two
                                resets listed without comparison
tile Liberty views              1,392 arcs a corner, worst error 0.7 ps at SS, 0.4 ps at TT,
                                0.2 ps at FF
block LEF                       outline equal, 313 pins (340 shapes) without a mismatch, 8
                                keep-out blockages covered, 1,267,232 shapes on M1 to M9
                                covered by obstructions
tile LEF                        outline equal, 351 pins without a mismatch, every shape on M1
                                to M5 covered, no keep-out at this level
netlist, SPEF and SDC           12 reads (2 levels, 2 modes, 3 corners) without a warning but
                                the accepted one on tied tile inputs, every loaded net
                                annotated
pin table                       equal to the committed table
manifest                        22 files with their SHA-256 checksums
==============================  ==============================================================

``make handoff-check-fault`` failed each part on its damaged view, as
intended: the shifted view table (3,307 arcs passed, 1 failed), the renamed
SPEF net and the misspelt SDC port (each a warning of the timer), the moved
``clk`` pin (2 pin mismatches), the dropped M3 obstruction (the keep-out and
367,445 shapes uncovered) and the edited pin table.
