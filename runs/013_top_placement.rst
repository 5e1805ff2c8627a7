.. ============================================================================
.. 013_top_placement.rst : block floorplan and first spine placement
.. ============================================================================

=============================================
Run 013: Block Floorplan and Spine Placement
=============================================

1. Run
======

The spine RTL was synthesized and placed by ``make top-place`` from the work
tree on top of ea36f49, with the block flow not yet committed. The tile
views were stand-ins: the abstract of the placed tile of run 008 (107.136 x
60.48 um), written with every layer up to M5 blocked, and a Liberty view
with 190 ps of setup and 200 ps from clock to output on every port.
Synthesis gave 19,479 cells with 3,713 flops. The six steps took 29 s on
four threads, of which global placement took 11 s and repair with
legalization and a trial global route 11 s.

2. Floorplan
============

Positions snap to 0.432 um across and 2.16 um up, so that sites, rows, M4
tracks and M5 tracks stay in step with the die origin. The sizes follow from
the tile outline, the 10 um channel and the 82 um spine as shown below.

=================  =============================================  ===================
Size               Derivation                                     Value (um)
=================  =============================================  ===================
Die width          2 x 107.136 + 2 x 10 + 82, to 0.432            316.224
Tile pitch         60.48 + 10, up to 2.16                         71.28
Tile channel       tile pitch less tile height                    10.8
South margin       room for the column scan port buffers          4.32
Column top         4.32 + 3 x 71.28 + 60.48                       278.64
Die height         278.64 + 28, up to 2.16                        306.72
North strip        die height less column top                     28.08
Core               die less one row at north and south            0.27 to 306.45 up
Spine              tile and channel in from each side             117.136 to 199.088
Central band       between the template SRAM columns              133.856 to 182.368
Peak finder band   12 um centred on the spine                     152.112 to 164.112
Keep-out           25 x 25 at the northeast corner                291.224 to 316.224,
                                                                  281.72 to 306.72
=================  =============================================  ===================

The macros are placed as follows. A template SRAM stands 8.64 um above the
foot of its tile, which centres it within 0.6 um, and its pins face the
tile's spine edge.

================  ====================  ======  =====================================
Instance          Place (um)            Orient  Reason
================  ====================  ======  =====================================
``u_tile0..3``    0, 218.16 to 4.32     R0      west column, spine edge faces east
``u_tile4..7``    209.064, same rows    MY      mirrored, spine edge faces west
``u_tpl0..3``     117.136, tile + 8.64  R0      pins (west edge) face the tile, 10 um
``u_tpl4..7``     182.368, tile + 8.64  MY      pins face the tile, 9.976 um
``u_strip_buf0``  135.392, 4.32         MY      pins face east, to the peak finder
``u_strip_buf1``  164.112, 4.32         R0      pins face west, to the peak finder
================  ====================  ======  =====================================

The east tiles were asked for at 209.088 um. ``place_macro`` moved them
0.024 um west, where the mirrored M5 pins of the tile fall on the block's
M5 tracks. The south edge holds the APB from 117.6 um, the strip input
around ``clk`` at 158.12 um, then the resets, test inputs and spine chains.
The result port and the spine chains sit at the north end of the spine, and
each column chain port stands on the track of its tile's scan pin.

The first stand-in abstract of the tile blocked M1 to M5 only under its own
shapes. The block's M5 straps then ran over the tiles, between the tile's
wires. The floorplan script now refuses a tile view that does not block
M1 to M5 over the whole tile, and stopped on that abstract with ``the tile
abstract does not block M1 over the whole tile``.

3. Results
==========

Timing after legalization is given below, with ideal clocks and the
estimated wires of the placement.

======  =========  =========  ========  =========
Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
======  =========  =========  ========  =========
SS      67.3 ps    0          -5.8 ps   -369.5 ps
FF      271.0 ps   0          -6.6 ps   -495.2 ps
======  =========  =========  ========  =========

The worst setup paths lie inside the collector's banks, for example::

  Startpoint: u_collector.g_bank[1].lower_key[5]$_DFF_P_
  Endpoint: u_collector.g_bank[1].u_bank.key[252]$_DFFE_PP_
                                 67.31   slack (MET)

The tightest crossing runs from the APB template word to
``u_template_store.u_tpl4.u_ram``, in the east column, with 212.5 ps of its
888.9 ps bound left. The standard cells take 3,205 um2 without taps, of
which 8.5 % are SLVT cells by count. The trial global route was fullest at
91 % of its capacity, with 3 gcell edges over the adjusted capacity and free
tracks on each.

All 3,713 flops but the four of the reset synchronizers became scan flops.
The checks at the end of global and detailed placement passed. The
floorplan script of the CI check passed its pin side, orientation, channel,
keep-out, scan and layer items. An early sign-off on the placed DEF, with a
configuration under ``build/`` and per-corner stand-in tile views, passed
its lock, placement, constrained, exceptions and sdc checks in both modes
(SIGNOFF PARTIAL).

``make top-place-faults`` planted four faults, and global placement exited
with 1 on each, as listed below.

==========================================  ==================================================
Fault                                       First failure
==========================================  ==================================================
False path to a port that does not exist    ``constraint matches nothing``
Output delays removed from the SDC          ``check_setup found gaps``
Strip buffer VSS cut, rules cleared         ``supply pin u_peak_finder...u_ram/VSS is not on
                                            a GROUND net``
Template SRAM onto its tile, tile unfixed   ``macro u_tile0 overlaps ...u_tpl0.u_ram``,
                                            ``macro u_tile7 is PLACED, not fixed``
==========================================  ==================================================

The scan stage keeps a plain flop only where its asynchronous pin comes
from a reset port. On a copy of the floorplan in which the reset of
``u_reset_sync_clk.stage2`` came from a gate instead, it stopped with
``flops without a scan twin``.

4. Not Checked
==============

The tile view is a stand-in, so every path into and out of a tile is an
estimate. The first early sign-off gave the tiles one Liberty file for all
three corners, and its sdc check then took them for typical-only macros
that need a 10 % derate. With distinct views it passed. Hold is repaired
after the clock tree, which is not built yet, and the scan chains are not
stitched. Routing, DRC and static drop were not run.
