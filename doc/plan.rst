.. ============================================================================
.. plan.rst : design plan, floorplan and clocking of ypsilanti-SFT
.. ============================================================================

===========================
ypsilanti-SFT Design Plan
===========================

1. Design
=========

ypsilanti-SFT fits lateral shower shapes to the strips of one calorimeter
plane of a fixed-target photon spectrometer. The trigger ASIC carries two
blocks, one per strip plane. Strip energies enter on the south edge at eight
strips per beat. The spine finds the showers and hands 8-strip windows to
eight fit tiles, and the sixteen largest clusters of each plane leave on the
north edge. The block is an ASAP7 hard macro closed at 1.125 GHz (888.9 ps)
at SS, 0.63 V, 100 C, with hold also met at FF.

The ports, registers and handshakes are given in the interface
specification, and the fit arithmetic in the fit algorithm specification.
This plan gives the structure, the sizes and the budgets.

2. Levels
=========

The block has two levels, each timed in the modes ``func`` and ``shift``.

============  ============  ==============================================================  =================
Level         Top module    Contents                                                        Planned cells
============  ============  ==============================================================  =================
``sft_tile``  ``sft_tile``  one fit tile, hardened once and placed eight times              25,000
``sft_top``   ``sft_top``   spine logic, ten SRAMs, tiles ``u_tile0`` to ``u_tile7``          16,000 of its own
============  ============  ==============================================================  =================

Tiles 0 to 3 form the west column and tiles 4 to 7 the east column, each
numbered from north to south. The east column uses the tile mirrored about
the vertical axis (MY), so both columns face the spine.

3. Spine
========

The spine is the logic of ``sft_top`` outside the tiles. Its units are listed
below.

======================  ======  ===============================================================
Unit                    Clock   Function
======================  ======  ===============================================================
``u_peak_finder``       clk     plane framing, two 256x128 strip buffers, seed scan, windows
``u_dispatcher``        clk     windows to tiles on credits, round robin, column buses
``u_template_store``    clk     eight 256x64 template SRAMs and the APB multiplexer
``u_collector``         clk     two banks of the sixteen largest clusters, result link
``u_fit_ctrl``          clk     run control, configuration copy, clk end of the handshake
``u_apb_regs``          pclk    APB3 register file, pclk end of the handshake
======================  ======  ===============================================================

The peak finder writes each plane into the strip buffer of its tag and scans
a complete plane one word per cycle, with a window of three words that moves
along the buffer. No seed list is stored, so a plane can hold any number of
showers. The scan stalls when the dispatcher holds an item that no tile can
take, and it starts a plane only while the collector bank of that plane's tag
is free. The result chain therefore never needs back-pressure.

4. Fit tile
===========

4.1 Contexts and passes
-----------------------

A tile holds eight fit contexts and a two-entry input buffer, which is ten
windows and ten credits. The contexts are served in turn. A pass serves one
shower of one context and takes ``8 / LANES`` cycles, so each context returns
every ``64 / LANES`` cycles, which is 16 at the planned four lanes. A fit is
eight passes, so a tile completes one fit every 16 cycles and the eight tiles
one fit every two cycles. At that rate each tile reads one 64-bit template
row per cycle.

4.2 Template loop
-----------------

The template loop runs from a context's template row request to the
write-back of its new parameters, and must close before the same context
requests its next row. The limit is 16 cycles, which is the return interval
of a context at the planned four lanes (section 4.1). The plan counted 13
cycles at four lanes, with three cycles of margin.

A pass enters the loop as ``8 / LANES`` groups on consecutive cycles. Stages
1 to 9 take one group a cycle, and stage 9 adds each group's sums to those of
the groups before it. Stages 10 to 14 run once a pass, after the last group.
The stages as built are listed below. Each row names the registers that hold
the pass in that stage and the cycles in which they hold it, counted from
the row request of the pass's first group as cycle 1.

=====  =======================================  ==================================================  ==========  ==========
Stage  Step                                     Registers                                           Four lanes  Two lanes
=====  =======================================  ==================================================  ==========  ==========
1      context read, row request                ``turn_q``, ``busy_q``, ``slot_q``, context state   1 to 2      1 to 4
2      address from the tile port to the SRAM   ``tpl_rd_q``, ``tpl_addr_q``                        2 to 3      2 to 5
3      SRAM read, data back to the tile         template SRAM output                                3 to 4      3 to 6
4      half 0 held                              ``tpl_data_q``                                      4 to 5      4 to 7
5      profile entries of the group             ``tpl_data_q``, ``half_row_q``, ``profile_q``       5 to 6      5 to 8
6      prediction multiply, partner removed     ``select_profile_q``, ``select_derivative_q``       6 to 7      6 to 9
7      residual, prediction stored              ``prediction_q``, ``remainder_q``                   7 to 8      7 to 10
8      residual products                        ``residual_q``, ``residual_profile_q``              8 to 9      8 to 11
9      lane adder trees, sum of the groups      ``profile_products_q``, ``derivative_products_q``   9 to 10     9 to 12
10     gain multiplies                          ``sum_profile_q``, ``sum_derivative_q``             11          13
11     reciprocal multiply, amplitude rounding  ``amp_step_q``, ``pos_gained_q``                    12          14
12     position shift and rounding              ``pos_step_q``, ``amp_delta_q[0]``                  13          15
13     step and parameter limits                ``pos_coarse_q``, ``amp_delta_q[1]``                14          16
14     write-back to the context                ``new_amp_q``, ``new_pos_q``                        15          17
=====  =======================================  ==================================================  ==========  ==========

The context holds the new parameters from cycle 16 (18 at two lanes) and
requests its next row in cycle 17 (33 at two lanes). The loop therefore
closes in 15 cycles at four lanes, one cycle inside the limit. The two
further groups at two lanes add two cycles. The two-lane build closes in 17
cycles and misses the 16-cycle limit by one cycle. Its fits are still exact,
because its contexts return only every 32 cycles, but the miss stays a known
weakness (ypsilanti-SFT Top-Level Testbench, section 9). Both counts were
measured in simulation of the block.

The assertion ``loop_written_in_time`` in ``sft_tile`` checks every context
against its own return interval (``TEMPLATE_LOOP``, 16 cycles at four lanes
and 32 at two). It fails when a context's write-back has not come within
that many cycles of its row request. Its companion
``loop_written_before_read`` fails when a context is read again before its
write-back.

The SRAM read takes 218 ps in its typical-only view, and is timed with a 10%
derate. Every tile port is registered inside the tile, so a path between
tile and spine crosses the boundary once. The tile's side of a port path may
take 30% of the period (267 ps), so the tile's constraints set 70% of the
period outside, and the top keeps 70% for the channel, the SRAM and the
spine.

4.3 Result chain
----------------

Each tile passes clusters north on the result chain, one per slot, and fills
empty slots from a 16-entry FIFO. A column offers one slot per cycle against
an average demand of half a cluster per cycle. Contexts loaded together finish
together, so a tile can finish eight two-cluster fits in one 128-cycle fit
period, and the FIFO is sized for those sixteen clusters.

5. Floorplan
============

5.1 Block
---------

From west to east the block holds the west tile column, a channel, the west
template SRAMs, the central band with the strip buffers and the spine logic,
the east template SRAMs, a channel and the east tile column. The sizes below
were estimated for the first floorplan and are set again from synthesis.

============================  ==============  =====================================================
Item                          Estimate        Basis
============================  ==============  =====================================================
Tile cell area, synthesized   3,950 um2       5,500 scan flops at 0.36 um2, 19,500 cells at 0.10 um2
Tile cell area, routed        4,750 um2       20% growth from scan, clock tree, hold and repair
Tile core                     119 x 69 um     58% utilization on the routed tile
Channels                      10 um           at most 12 um
Spine central band            45 um           two strip buffers of 16.7 um facing 12 um of logic
Spine width                   82 um           two template SRAM columns with halos and the band
North strip                   28 um           result chains into the collector, and the keep-out
Block                         340 x 340 um    about, from the rows above
============================  ==============  =====================================================

Tile utilization is the standard-cell area without fill and decap over the
tile's core area, measured on the routed tile, and must be 58% within two
points.

The first synthesis at four lanes gave 16,441 tile cells (5,466 flops,
2,879 um2) and 18,544 spine cells, below the plan's 25,000 and 16,000 but
within the ceilings of the limits. Four lanes stay, because two lanes
would halve the throughput. The tile was then sized from its synthesis for
58% on the routed tile, and the block followed its outline. The sizes as
built are given below.

==============================  ======================  =======================================
Item                            As built                Basis
==============================  ======================  =======================================
Tile die                        107.136 x 60.48 um      routed estimate 3,565 um2 over 0.58, plus
                                                        four rows of margin (run 008)
Tile core                       104.976 x 58.32 um      6,122 um2
Routed tile utilization         59.1%                   run 016
Tile pitch in a column          71.28 um                tile height plus a 10.8 um channel
Block die                       316.224 x 306.72 um     2 x 107.136 + 2 x 10 + 82 across, four
                                                        tiles, three channels, 4.32 um south and
                                                        28.08 um north (runs 013 and 014)
==============================  ======================  =======================================

Positions are multiples of 0.432 um across and 2.16 um up, so sites, rows
and the M4 and M5 tracks stay on one grid in both tile orientations.

5.2 Macros
----------

The ``fakeram`` macros have all their pins on the west edge in R0. Each
macro is oriented so that its pin edge faces the logic it serves.

==========================  ===========  ======================================================
Macro                       Orientation  Pin edge faces
==========================  ===========  ======================================================
west template SRAMs 0..3    R0           its tile, across the west channel
east template SRAMs 4..7    MY           its tile, across the east channel
west strip buffer           MY           the peak finder, east of it
east strip buffer           R0           the peak finder, west of it
west tiles 0..3             R0           spine edge east
east tiles 4..7             MY           spine edge west
==========================  ===========  ======================================================

The tile columns end 28 um below the north edge. The northeast corner holds a
25 x 25 um keep-out for the process and temperature monitor, with placement
and routing blockages on M1 to M7.

5.3 Tile
--------

The datapath stands along the spine edge, so the template rows travel a few
microns, and the context store lies behind it. The window, template,
configuration and clock pins are on the spine edge. The chain and scan pins
stand at the same offsets on the north and south edges, near the spine edge,
so a column chains straight across each channel.

5.4 Spare cells
---------------

Both levels carry groups of spare cells, so that a logic change after the
base layers are fixed can be made in the metal layers alone. A group is a
run of ten cells in one row, all of the RVT flavour that makes up three
quarters of the design's cells, at the drives that the design uses most.
Every input is tied to the group's own tie cell and every output is left
open. The cells are named ``spare_gNNN_ROLE``, by which later changes, the
scan stitching and the checks find them. The group's cells are given in the
table below.

=========  ======================  =====  ===============================================
Role       Cell                    Area   Use in a change
=========  ======================  =====  ===============================================
flop       ``SDFHx1``              0.365  one register, the design's own scan flop
ao22       ``AO22x1``              0.131  a read-data or select term, or an AO21 with B1 = B2
ao21a      ``AO21x1``              0.087  a read-data bit or a set term
ao21b      ``AO21x1``              0.087  as ao21a
nand2      ``NAND2x1``             0.087  decode
nor2       ``NOR2x1``              0.087  decode
buf        ``BUFx2``               0.073  a repeater for a long new wire
inv0       ``INVx1``               0.044  inversion, or a constant 1 from its tied input
inv1       ``INVx1``               0.044  as inv0
tielo      ``TIELOx1``             0.044  holds every input of the group low
Group                              1.050  width 3.888 um, 72 sites
=========  ======================  =====  ===============================================

The distance from a cell to its nearest group is set by the wire that a
change in the metal layers can add to a path without resizing or moving
the design's cells. The change routes the driving net to the spare and the
spare's output to its load, so two wires of up to the distance d are added.
An x1 cell at SS drives 6.4 ps/fF (``INVx1`` and ``AO22x1`` from 5.8 to
11.5 fF), and the flow's signal wire estimate is 0.173 fF/um and
32 ohm/um, so each um of wire adds 1.1 ps and the wire's own RC adds
0.0028 ps/um\ :sup:`2`. The plan gives the two wires 5% of the faster
grade's cycle, 40 ps of the 800 ps at SS, which a path that meets timing
with that much slack can absorb.

.. math::

   2\,(1.107\,d + 0.0028\,d^2) \le 40\ \mathrm{ps} \quad\Rightarrow\quad d \le 17.4\ \mathrm{um}

Every standard cell of each level must therefore lie within 17 um of the
centre of a group, measured in Manhattan distance. The groups stand on a
regular grid over the core, each on the free place in the rows nearest its
grid point. Where macros leave free rows farther than 15.5 um from every
grid group, such as the strip under the strip buffers, a group is added
there, so that legalization can move a cell by up to 1.5 um without
breaking the limit. The groups are placed after global placement and fixed, and the
cells that global placement had put on their sites are legalized around
them.

==============================  ==============  ==============================================
Item                            Tile            Block
==============================  ==============  ==============================================
Grid                            7 x 4           22 x 21, points over macros without a group
Grid pitch                      15.0 x 14.6 um  14.4 x 14.6 um
Groups on the grid              28              243
Groups in gaps of the grid      0               1, under the west strip buffer
Greatest cell distance, plan    17 um           17 um
Spare cell area                 29.4 um2        256.1 um2
Share of the rows               0.48%           0.80%
Leakage at TT, 25 C             14.5 nW         126 nW
==============================  ==============  ==============================================

A group leaks 0.52 nW at TT and 7.0 nW at SS and 100 C, so the spares add
no measurable share to either level's power. Their area counts toward the
tile's utilization.

The groups are sized for two changes. In the tile, a correction of a few
gates and one register is made from the one group within 17 um of the
cells that it touches. In the spine, one more read-only APB register takes
a decode of one more word address of the 12-bit ``paddr``, about 14
two-input gates and inverters, a 32-bit term added to ``prdata`` (32 AO21
functions, each ``done & hit & data | prdata``) and a term that keeps
``pslverr`` low for a read of that address. The register file sits in the
south of the spine on the 100 MHz ``pclk``, whose paths can take far more
wire than the fit clock's. Within 40 um of the centre of its registers lie
14 groups in release 1.2's block and 12 in the grade's, which give at least
36 AO21 functions and 48 decode cells, so the change fits with room.

The spare flops are not stitched into the scan chains. Their clock pins
are tied, so they could not shift, and a chain through them would have to
be rerouted by every change that uses one. A flop taken into use by a
change is left off the chains too, which the change must note. The scan
stitching, the chain traces and the scan shift simulations leave the
spares out by name.

6. Clocks
=========

``clk`` enters on the south edge at the spine's centre. One trunk runs north
to the spine's mid-height, and a balanced tree with equal arms reaches the
clock pins of all eight tiles, which stand at the middle of their spine
edges. The eight tile clock pins must arrive within 10 ps of each other at
SS. The spine's registers and the SRAMs hang on leaf trees balanced to the
mean arrival at the tiles' port registers. ``pclk`` has its own small tree in
the south of the spine. The clock budgets are split between the levels as
follows.

=====================================  ======  =======
Item                                   Plan    Limit
=====================================  ======  =======
Top, ``clk`` port to tile clock pins   280 ps
Tile, clock pin to any register        280 ps  350 ps
Tile port-register arrivals            30 ps   40 ps
Block, ``clk`` port to any register    560 ps  595 ps
Skew in a tile                         70 ps   80 ps
Skew across the block                  90 ps   100 ps
=====================================  ======  =======

7. Scan and clock gating
========================

Full scan uses the kit's SDFH flops, swapped in after floorplanning and
stitched by location after global placement. Each tile has four chains, and
each column links the chains of its four tiles in series, from the south
tile's south edge to the north tile's north edge. The block has 13 chains:
``scan_in[3:0]`` for the west column, ``[7:4]`` for the east column,
``[11:8]`` for the spine's ``clk`` domain and ``[12]`` for the ``pclk`` domain.
No chain crosses a clock domain or ends on a synchronizer's first stage. The
two flops of each reset synchronizer, and the two reset stages of the
``clk`` domain behind it, have an asynchronous clear and are not scanned.
The stages are cleared with the synchronizer, so no unit can leave reset
before the reset has passed them, whatever state they start in. Clock gates are ``ICGx1_ASAP7_75t_R`` behind a wrapper, with
``scan_en`` on the test enable, and the wrapper opens the gate while its unit
is in reset.

8. Power
========

The tile's grid uses the M1 and M2 rails and M5 straps, which are its power
pins. The top's grid uses the rails, M5 and M6 straps over the spine, M6
straps across the tiles at a pitch of 16 um or less, and a mesh on M8 and M9
over the whole block that feeds the tiles' M5 straps and the SRAMs' M4 pins
through stacked vias. Signal routing stays on M1 to M5 in a tile and M1 to M7
at the top.

The 3% static drop is shared as 1% inside the tile and 2% at the top. The
tile's drop is computed with its supplies fed only where the top's M6 straps
cross its M5 straps. The SRAMs' timing views charge 1.345 pJ per clock edge,
about 3.2 mW at 1.125 GHz, which is more than the 2.0 mW and 3.0 mW of the
requirements, so the drop is computed at no less than the assumed power.
