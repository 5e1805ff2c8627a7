.. ============================================================================
.. integration.rst : placing the block in the trigger ASIC
.. ============================================================================

================================
ypsilanti-SFT Integration Notes
================================

1. Block
========

``sft_top`` is an ASAP7 hard macro that fits lateral shower shapes to the
strips of one calorimeter strip plane at 1.125 GHz. The trigger ASIC places
two of them, one per strip plane. Each block holds eight copies of the
hardened fit tile ``sft_tile`` in two mirrored columns, ten SRAMs and the
spine logic. Strips enter on a 128-bit stream at the south edge, the sixteen
largest clusters of each plane leave on a 64-bit result link at the north
edge, and the block is controlled over APB3 on its own 100 MHz clock. Its
ports, registers and handshakes are given in the ypsilanti-SFT Interface
Specification.

The chip receives GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
of the block and of the tile (section 9). These notes describe release 1.7.
Its 1.125 GHz block is built as release 1.2 was: the block of release 1.1
is laid out, and a clock gate in front of each of its ten SRAMs is added
as an engineering change on the routed block (ypsilanti-SFT Release Notes,
section 6). Release 1.5 added spare cells to both levels, and releases 1.6
and 1.7 mended the reception after a reset that cuts a plane and rebuilt
both levels of both grades from synthesis (same notes, sections 1 and 2).
Release 1.3 added a 1.25 GHz grade of the same block, and section 11
describes where it differs. The outline, pins and supply straps are those
of release 1.1. Each figure names the run that made it. The drops of
sections 4.2 and 11.3 and the spare distances of section 12 are those of
release 1.7 (run 040). Older figures were measured on earlier layouts of
the same outline and pins, and the release notes give those of release 1.7
where they moved.

2. Outline and placement
========================

2.1 Outline
-----------

The block's outline is 316.224 x 306.72 um (96,992.2 um2, run 025), frozen
and derived in the ypsilanti-SFT Design Plan, section 5.1. The LEF gives
this rectangle as ``SIZE`` and the block's footprint as an ``OVERLAP``
obstruction of the outline less the northeast corner of section 2.3, so the
block is L-shaped to a placer. The signal pins are on M5 at the south and
north edges, and the supply pins are M9 straps over the whole height. The
LEF obstructs the footprint on M1 to M9 and on the implant layers, and in
the corner only the shapes of the M8 and M9 mesh, so the chip can route over
the block on none of these layers.

A placer reads the ``OVERLAP`` obstruction only where the technology LEF
declares a layer of type ``OVERLAP``. The ASAP7 technology LEF has that
declaration commented out, and the chip's copy must restore those three
lines. A reader without the layer warns, drops the ``OVERLAP`` obstruction
and keeps the others, because it is the last one in the LEF, and then takes
the rectangle as the footprint, so that a cell in the corner overlaps the
block (trial ``r0_kit_technology`` of section 9.4).

2.2 Orientation
---------------

M5 and M9 both run vertically in ASAP7, at pitches of 0.048 um and 0.08 um,
and the rows have sites of 0.054 um and a height of 0.27 um. Inside the
block the signal pins are centred on M5 tracks, each supply strap lies 0.044
um off an M9 track with both edges on multiples of 0.08 um, and the rows
start at the block's west edge every 0.27 um from y 0.27 um, the lowest one
upright (N). The block keeps all of this on the chip's grids when its origin
lies on the grid below, with the chip's tracks and rows made as the ASAP7
platform makes them from the chip's origin.

* x is a multiple of 2.16 um, the least common multiple of the M5, M9 and
  site pitches.
* y is on a row boundary at which the chip's row is flipped (FS), which is
  an odd multiple of 0.27 um when the chip's first row at y 0 is upright.
  The block's rows then continue the chip's rows, and the rails of the
  block's west and east edges meet chip rails of the same supply.

The LEF states ``SYMMETRY X``, so R0 and MX are allowed. The orientations
compare as follows (run 026).

==========================  ==================  ==================  =============================================
Orientation (DEF)           M5 pins             M9 straps           Status
==========================  ==================  ==================  =============================================
R0 (N)                      on tracks           on the grid         signed off (run 025), trial passed (run 026)
MX (FS)                     on tracks           on the grid         trial passed (run 026), stated in the LEF
MY (FN), R180 (S)           0.024 um off        0.016 um off        not usable, not stated in the LEF
R90, R270, MXR90, MYR90     across M5           horizontal          not usable
==========================  ==================  ==================  =============================================

In MX the pins of the south edge come to the north edge and those of the
north edge to the south, and the reserved corner moves to the southeast.
The trial of run 026 placed the block in MX at x 8.64 um and y 11.07 um,
found every pin on an M5 track of the chip, every strap on the chip's M9
grid, every row on the chip's sites with the chip's row orientation and the
corner at the southeast, and placed and routed a cell in that corner (section
2.3). The same check fails with the origin 0.024 um off the grid and in MY.

A mirror about the vertical axis takes the block's x to X + W - x, where X is
the origin and W the width. The pins stay on M5 tracks only if X + W is an
odd multiple of 0.024 um, and the straps keep their place on the M9 grid
only if X + W is a multiple of 0.08 um. No X meets both, whatever the
width, so MY and R180 stay unusable in this release. The nearest width that
is a multiple of 0.24 um and still fits the die-area goal, 316.08 um (96,948
um2), would not change that, and would also take the rows off the site grid
under a mirror. What would make MY and R180 usable in a derivative is the
straps centred on M9 tracks, 0.036 um east of their present place. MY then
keeps pins, straps and rows on the grids at the present width, with X 0.648
um past a multiple of 2.16 um. The trial ``option_my`` of run 026 showed this
on a copy of the LEF with the straps moved. That derivative was not built.

2.3 Northeast corner
--------------------

The northeast corner of 25 x 25 um (x 291.224 to 316.224 um, y 281.72 to
306.72 um in R0, y 0 to 25 um in MX) is reserved for the chip's process and
temperature monitor. The block has no rows, cells or signal routing there,
and the LEF leaves it to the chip: no footprint, and no obstruction on M1 to
M7 or on the implant layers. Only the M8 and M9 supply mesh of the block
crosses the corner, and the LEF obstructs those two layers over its shapes
alone. The figures below come from the LEF written by ``make handoff`` and
its check against the final layout (run 026).

==========  ==========================================================  ===============================================
Layer       Shapes of the block in the corner (R0)                      Free for the chip (centre lines)
==========  ==========================================================  ===============================================
M1 to M7    none                                                        the whole corner
M8          VDD and VSS straps, 1.6 um, y 289.462 to 291.062 and        y 281.78 to 288.442 and 295.682 to 306.72,
            293.062 to 294.662, and their V8 landings                   222 tracks at 0.08 um
M9          VSS x 290.8 to 292.4 (across the west edge), VDD x 294.4    x 297.02 to 311.38 and 315.02 to 316.224,
            to 296.0, VSS x 312.4 to 314.0                              196 tracks at 0.08 um
==========  ==========================================================  ===============================================

The free centre lines keep the kit's spacing of 1.0 um from the 1.6 um
straps along a run of 25 um, and the minimum spacing from the obstructions
of the footprint at the corner's south and west edges.

The block's own shapes come closest to the corner's edges as follows: 0.018
um on M1 and M2 (the rails of the top row, west of the corner), 0.087 to
0.098 um on M3 to M5 (below the corner), 0.072 um on M6 and 0.104 um on M7
(west of it). The obstructions of the footprint reach the corner's edges, so
a router keeps the chip's wires a spacing away from them, but the monitor's
own shapes must keep each layer's spacing from the corner's west and south
edges. The stand-in monitor of the trial keeps 0.1 um.

The monitor is supplied by the chip from above. The chip's grid over the
block (section 4.1) reaches the corner, and the chip drops its own VDD and
VSS through V9 onto M9 and M8 shapes in the free tracks of the corner and
down to the monitor's supply pins. The block's M9 straps in the corner carry
the same VDD and VSS but are obstructed there, so the monitor is not tapped
onto them. The monitor's signal wires leave the corner on M1 to M7 across
the open edges, north or east in R0 and south or east in MX. The block has
no pins on its east edge, and its nearest north pin (``scan_out[4]``) lies
77.5 um west of the corner.

The trial of run 026 placed a 25 x 25 um stand-in monitor (two pins on M4 in
its middle, obstructions on M1 to M3) in the corner of a chip that reads
only the block's hand-off LEF and the kit, and routed one wire from it
across the north edge (R0) or the south edge (MX) and one across the east
edge, on M2 to M7. The placement was legal against the block and the router
left no violation. The trial fails with the monitor moved 1 um into the
block, with the rectangular LEF of release 1.0 and with the kit's technology
LEF as delivered (section 9.4). The pictures show the R0 trial around the
monitor, with the M8 and M9 mesh crossing the corner.

.. image:: images/corner_trial_r0.png
   :width: 300
   :alt: stand-in monitor in the corner, R0

3. Pins
=======

The pins are listed by edge in the table below, which ``scripts/lef_pins.py``
generates from the hand-off LEF and Liberty (run 025).

.. include:: integration_pins.rst

Each signal pin is an M5 rectangle 0.024 um wide that reaches 0.084 um into
the block from its edge. The pins stand at a pitch of 0.288 um, which is six
M5 tracks, and the APB pins at 0.192 um. The scan pins of chains 0 to 7 also
stand at 0.192 um, straight below the scan inputs of the south tiles and
above the scan outputs of the north tiles. The south edge holds 231 pins and
the north edge 80, and the west and east edges hold none.

4. Power
========

4.1 Supply pins
---------------

The block has one supply ``VDD`` and one ground ``VSS``. Their pins are M9
straps over the whole height of the block, listed in the second table of
section 3 with the offsets of their centre lines. The M8 straps of the mesh
lie inside the block under the obstruction of the LEF and carry no pins.

Each VDD strap stands east of a VSS strap with a gap of 2.0 um, and the
pairs repeat every 21.6 um. The straps stop 0.261 um inside the south and
north edges and can only be reached from above. The chip's grid must connect
every M9 strap of each net from above, through V9 to a chip mesh or to
bumps. The drop of section 4.2 assumes an ideal supply on all 29 straps, so
a strap left unconnected raises the drop above those figures.

4.2 Static drop
---------------

The specification allows a static drop of 3% per rail, shared as 1% inside
the tile and 2% in the rest of the block. The tile's share is computed with
the tile fed only where the M6 straps of the block cross its M5 straps, and
the top's share with ideal supplies on the M9 straps. The drops of run 027
are given below as percentages of the 0.70 V of the typical corner, at which
they were computed.

=====  ================  ================  ================  =======================
Rail   Tile (limit 1%)   Top (limit 2%)    Block, summed     Left of 3% for the chip
=====  ================  ================  ================  =======================
VDD    0.70%, 4.93 mV    1.04%, 7.30 mV    1.75%, 12.2 mV    1.25%, 8.8 mV
VSS    0.67%, 4.71 mV    0.96%, 6.73 mV    1.63%, 11.4 mV    1.37%, 9.6 mV
=====  ================  ================  ================  =======================

The sum adds the worst point of the tile to the worst point of the top, which
lie in different places, so it is an upper bound. If the 3% is counted from
the chip's supply to each cell of the block, the grid of the chip may drop the
remainder up to the M9 straps. The top's worst points lie in tiles, so its
drop moved by less than 0.1 point when the SRAM gates of release 1.2 took
26 mW off the block.

The figures above rest on the whole workload, which spends most of its
cycles loading templates. The state that draws most is sustained fitting
(section 4.3). The drop in that state is computed by sign-off runs of each
level over the workload's sustained-rate window (``make drop-fitting``),
with each tile at no less than its hottest power in place in the window
(9.13 mW) and each SRAM at no less than the 2.0 mW (256x64) and 3.0 mW
(256x128) that the specification assumes. The block then draws 108.27 mW.
The drops of release 1.7 (run 040) are given below.

=====  ================  ================  ================  =======================
Rail   Tile (limit 1%)   Top (limit 2%)    Block, summed     Left of 3% for the chip
=====  ================  ================  ================  =======================
VDD    0.87%, 6.07 mV    1.60%, 11.2 mV    2.47%, 17.3 mV    0.53%, 3.7 mV
VSS    0.84%, 5.87 mV    1.48%, 10.3 mV    2.31%, 16.2 mV    0.69%, 4.8 mV
=====  ================  ================  ================  =======================

The chip should plan its grid for the remainder in sustained fitting, 0.53%
of the supply on VDD, since the block can fit at the sustained rate for as
long as strips arrive.

4.3 Power
---------

The power and the drop rest on the workload run of the testbench
(``workload``) in ``func`` at TT, 0.70 V and 25 C, with the activity of that
run. The parts are listed below for release 1.2 (run 027) and release 1.1
(run 026).

=================  ==========================  ==========================
Part               Release 1.2                 Release 1.1
=================  ==========================  ==========================
eight tiles        47.85 mW, 5.98 mW each      47.85 mW
ten SRAMs          5.35 mW                     31.64 mW, 3.16 mW each
spine cells        6.17 mW                     6.36 mW
block              59.37 mW                    85.84 mW
=================  ==========================  ==========================

The Liberty views of the SRAMs charge 1.345 pJ on each clock edge whether
the chip enable is high or not, plus 0.13 mW of leakage, which is 3.16 mW
per macro clocked in every cycle at 1.125 GHz. In release 1.2 each SRAM is
clocked only in the cycles whose chip enable is high, 12.5% to 13.6% of the
workload's cycles, and in every cycle of scan shift. The workload includes
the template load, in which most copies are idle. The SRAM figures rest on
the typical-only views, and the activity comes from a simulation without
cell delays, so glitch power is left out.

The chip budgets its supply by operating state, so the power was also
measured over the bench's sustained-rate window, the 5,120 cycles from the
last result word of the second plane to that of the last plane, in which
every tile fits (``make power-fitting``). That measurement runs the
workload on the final netlists of the block and of every tile and reads
the activity of every net into a power analysis at TT with each level's
SPEF. ``make release`` runs it on the signed-off layouts, and run 030
gave the figures below, equal to those of an earlier build of release 1.2
equal to run 027's.

=================  ===============  ===============
Part               Whole workload   Sustained fitting
=================  ===============  ===============
eight tiles        39.21 mW         72.53 mW
ten SRAMs          5.35 mW          23.74 mW
spine cells        5.82 mW          9.86 mW
block              50.38 mW         106.13 mW
=================  ===============  ===============

Over the whole workload this measurement reads 9.0 mW less than the
sign-off's 59.37 mW. The SRAMs agree exactly. The difference lies almost
all in the tiles, which the sign-off counts at their own run's 5.98 mW
each, while measured in place, through a workload that spends most of its
cycles loading templates, each draws 4.9 mW. For sustained fitting the chip
should budget 106 mW at TT, well above the 77.7 mW that release 1.2's notes
estimated from the SRAM duty alone.

5. Clocks
=========

5.1 Clock pins
--------------

Both clocks enter on the south edge. ``clk`` stands at the centre of the
spine (west edge at x 158.112 um) and ``pclk`` at the west end of the APB
pins (x 117.648 um). ``clk`` reaches the clock pins of the eight tiles on a
balanced tree with one trunk and equal arms, and the spine registers and the
SRAMs on leaf trees balanced to the mean arrival at the port registers of
the tiles. ``pclk`` has its own small tree in the south of the spine. The two
clocks are asynchronous, and the crossings between them are synchronized
inside the block.

In ``func``, ``clk`` runs at 1.125 GHz (888.9 ps) and ``pclk`` at 100 MHz.
In ``shift``, both run at 100 MHz (10 ns) on the same trees.

5.2 Insertion delay
-------------------

The arrivals below come from flat timing with the tiles' netlists in place,
late at SS and early at FF, each with the 5% derates of the SDC (run 027).
Both modes give the same arrivals. The spine's pins include the ten SRAM
clock pins.

=================  =======  ============  ===============  ============  ===============
Registers          Pins     SS mean (ps)  SS range (ps)    FF mean (ps)  FF range (ps)
=================  =======  ============  ===============  ============  ===============
``clk``, tiles     43,728   508.5         497.0 to 523.7   243.8         236.1 to 251.0
``clk``, spine     3,596    518.3         505.0 to 557.7   239.2         233.7 to 254.7
``pclk``           127      145.1         139.2 to 146.1   67.7          66.0 to 68.4
=================  =======  ============  ===============  ============  ===============

The latest ``clk`` arrival is 557.7 ps at SS, at an SRAM clock pin, inside
the limit of 595 ps in the design plan, and the spread over all ``clk``
sinks is 60.6 ps at SS and 21.0 ps at FF. In release 1.1 the latest arrival
was 531.3 ps, and the spread 34.2 ps at SS and 18.1 ps at FF (run 025).

Each SRAM's clock now passes its gate ahead of its own clock buffer, which
puts it later than in release 1.1, as given below (``make
eco-sram-arrivals``, run 027, late at SS and early at FF).

====================================  =========  =========  =========  =========
SRAM                                  SS, 1.1    SS, 1.2    FF, 1.1    FF, 1.2
====================================  =========  =========  =========  =========
``u_template_store.u_tpl0.u_ram``     514.6 ps   542.4 ps   241.4 ps   252.0 ps
``u_template_store.u_tpl1.u_ram``     529.8 ps   557.7 ps   244.0 ps   254.1 ps
``u_template_store.u_tpl2.u_ram``     529.2 ps   553.9 ps   246.2 ps   254.4 ps
``u_template_store.u_tpl3.u_ram``     527.1 ps   551.4 ps   244.5 ps   252.5 ps
``u_template_store.u_tpl4.u_ram``     515.9 ps   541.2 ps   241.9 ps   251.1 ps
``u_template_store.u_tpl5.u_ram``     531.3 ps   556.9 ps   245.4 ps   254.7 ps
``u_template_store.u_tpl6.u_ram``     519.6 ps   545.4 ps   241.7 ps   250.3 ps
``u_template_store.u_tpl7.u_ram``     522.1 ps   547.8 ps   243.8 ps   252.1 ps
``u_peak_finder.u_strip_buf0.u_ram``  523.9 ps   549.4 ps   241.8 ps   250.8 ps
``u_peak_finder.u_strip_buf1.u_ram``  515.9 ps   539.9 ps   238.5 ps   247.1 ps
====================================  =========  =========  =========  =========

The SRAMs are inside the block, so the chip sees this only through the
block's own timing, which the views carry.

The port budgets and the clock balancing of the chip refer to the mean clock
arrival at the registers of the block, midway between the early and late
arrivals. The sign-off gives that mean as below (run 027), with the largest
distance of a port register from it, so the mean also stands for the arrival
at the port registers.

=======================================  ========  ========  ========
Figure                                   SS        TT        FF
=======================================  ========  ========  ========
``clk`` mean arrival                     489.5 ps  344.8 ps  261.7 ps
``clk`` port registers, distance         11.6 ps   6.3 ps    4.4 ps
``pclk`` mean arrival                    134.6 ps  95.6 ps   73.1 ps
``pclk`` port registers, distance        2.8 ps    1.7 ps    1.2 ps
=======================================  ========  ========  ========

The chip should balance its registers that exchange data with the block to
the mean arrival at the port registers of the block, not to the ``clk`` and
``pclk`` pins. The Liberty views carry this insertion as clock-tree-path
arcs of both pins for a clock tree builder that reads them. The flat figures
differ from the mean because they are late arrivals at SS and early ones at
FF.

6. Port budgets
===============

6.1 Budgets
-----------

The block was closed against the budgets below, which give the part of each
port path that lies outside the block. Each budget counts from the mean clock
arrival of section 5.2. An input budget is the time after that arrival by
which data from the chip reaches the pin, and an output budget is the time
that the chip needs from the pin to its register before the next arrival. The
minimum is 0 ps throughout. Each input is driven by a ``BUFx2_ASAP7_75t_R``
and each output is loaded with 4 fF, and a port that the chip drives more
weakly or loads more heavily must be timed with the Liberty views.

================  ==========================================  ==========  ============  ======
Interface         Ports                                       Clock       ``func``      Shift
================  ==========================================  ==========  ============  ======
strip input       ``strip_valid``, ``strip_last``,            ``clk``     400 ps        2 ns
                  ``strip_data``, ``strip_ready``
result link       ``res_valid``, ``res_last``,                ``clk``     360 ps        2 ns
                  ``res_data``, ``res_ready``
APB               ``psel``, ``penable``, ``pwrite``,          ``pclk``    4.5 ns        2 ns
                  ``paddr``, ``pwdata``, ``prdata``,
                  ``pready``, ``pslverr``
scan and test     ``scan_in`` and ``scan_out`` 0 to 11,       ``clk``     177.8 ps      2 ns
                  ``scan_en``, ``test_mode``
scan chain 12     ``scan_in[12]``, ``scan_out[12]``           ``pclk``    2 ns          2 ns
resets            ``rst_n``, ``presetn``                      own clock   asynchronous  2 ns
================  ==========================================  ==========  ============  ======

The scan budgets are 20% of the clock period, which is 177.8 ps on ``clk``
in ``func`` and 2 ns on either clock at 100 MHz. In ``shift`` each port
takes 20% of its clock, and the tester drives the resets as data.

6.2 Views and budgets
---------------------

The Liberty views refer their arcs to the ``clk`` and ``pclk`` pins and hold
the insertion delay of the block inside the arcs. The budgets and the
hand-off SDC count from the mean arrival inside the block instead. They
serve the purposes below.

===============================================  ===============================================
Purpose                                          Use
===============================================  ===============================================
chip timing with the block in place              Liberty views at SS, TT and FF, with the
                                                 chip's propagated clock at the pins
chip clock tree                                  mean arrivals of section 5.2, or the
                                                 clock-tree-path arcs of the views
constraints of the chip's logic at the boundary  budgets of section 6.1 from the mean arrival
timing the block alone from netlist and SPEF     hand-off SDC of each mode and corner (section 6.3)
===============================================  ===============================================

A chip SDC that states the boundary of the block must therefore count from
the mean arrival. Counted from the clock pin, an input budget would be
489 ps too tight at SS and an output budget 489 ps too loose.

Two groups of arcs in the views need the same exceptions in the chip's SDC
as in the block's. The APB outputs ``prdata`` and ``pslverr`` have
clock-to-output arcs from ``clk`` as well as from ``pclk``, because answers
from the ``clk`` domain are held by the handshake and reach the read
multiplexer directly. The chip must bound these ``clk`` arcs by one ``pclk``
period without clock latency (``set_max_delay -ignore_clock_latency``) and
give them no hold check, as the block does for its own crossings. The reset
inputs carry the recovery check of each synchronizer's first stage, while
the block's SDC bounds each reset by one period of its clock without clock
latency and without a hold or removal check. The chip should constrain the
resets as the block does, because the synchronizer absorbs a release in any
cycle.

6.3 Hand-off SDC
----------------

The hand-off SDC of each level is given for each mode and corner
(``sft_top.func.ss.sdc`` to ``sft_top.shift.ff.sdc``, and the same for
``sft_tile``), and sources nothing. It carries the constraints of the
sign-off, with each port budget counted from a register clock pin as
standard SDC states it, for example::

    set_input_delay -clock clk -reference_pin [get_pins {u_dispatcher.east_window[122]$_DFFE_PP_/CLK}] -max 400 $strip_inputs

``make handoff`` writes the files with ``scripts/handoff_sdc.tcl`` from the
final database and its parasitics, and a header names the script, the
constraints file, the database, the release and the corner. The reference
pin is the clock pin of the register whose arrival, midway between early
and late, lies nearest the mean arrival over the level's registers at that
corner, which is the register that the sign-off counts from when it times
that corner.
The pins of run 027 are given below. The block's ``clk`` pins differ from
those of release 1.1, whose mean arrival was 1 ps earlier.

=======  =====  ====================================================  ====================================================
Level    Clock  SS                                                    FF
=======  =====  ====================================================  ====================================================
block    clk    ``u_dispatcher.credit[15]$_DFF_P_/CLK``               ``u_peak_finder.u_scan.item_window[25]$_DFF_P_/CLK``
block    pclk   ``u_apb_regs.tpl_word[33]$_DFFE_PP_/CLK``             ``u_apb_regs.tpl_address[6]$_DFFE_PP_/CLK``
tile     clk    ``g_context[3].u_context.g_group[0].pred_q[40]``      ``g_context[7].u_context.strips[93]$_DFF_P_/CLK``
                ``$_DFF_P_/CLK``
=======  =====  ====================================================  ====================================================

No one register lies near the mean at every corner. The register that comes
nearest at SS, TT and FF together is 0.34 ps from the mean of the block's
``clk`` at SS, and a budget also counts from the late or early arrival of
its register, which differ between registers of the same mean by up to about
2.5 ps. One SDC for all corners would therefore move the port slacks by up
to 1.3 ps against the sign-off, and the hand-off SDC is written for each
corner instead. The TT files serve power and the checks of the typical
corner.

The read-back of section 9.4 times the hand-off netlist and SPEF of each
level with each hand-off SDC, in a session that refuses every ``source`` and
holds no procedure of the sign-off's SDC library, and compares the worst
setup and hold slack of each port group with those of the sign-off SDC on
the same files. At SS and FF, in both modes, every group agrees to 0.000 ps
(runs 026 and 027). The SDC states its times in ps, the time unit of the
ASAP7 Liberty files.

7. Resets
=========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously and released through a two-stage
synchronizer of their own domain inside the block, so the chip needs no
synchronizer for their release. ``strip_ready`` falls as soon as ``rst_n``
falls, at any phase of ``clk``. A chip that asserts ``rst_n`` alone while
the strip source offers beats must assert it synchronously to ``clk`` and
time that path to ``strip_ready``, or reset the source with the block. Apart from the synchronizers and the two reset
stages behind the ``clk`` synchronizer, the registers have synchronous
resets, so both clocks must run while a reset is low.

In ``func`` each reset must be held low for at least 100 ns, which is ten
``pclk`` cycles and 112 ``clk`` cycles (ypsilanti-SFT Interface
Specification, section 4.2). The chip may release the two resets in either
order or together. A reset of one domain alone leaves the registers of the
other domain unchanged, and the other domain sees it only as a status bit
(section 4.1 of the same specification).

After ``presetn`` is released, the first APB transfer may start in the first
``pclk`` cycle after the release has passed the synchronizer. After
``rst_n`` is released, an access that needs the ``clk`` domain (a TPL_CMD
write or a counter read) is refused with ``pslverr`` until STATUS reads
``fit_reset`` 0, two ``pclk`` cycles after the ``clk`` domain leaves reset.
Software should therefore wait for that bit before it loads the templates.

In ``shift``, ``test_mode`` bypasses the synchronizers and the tester drives
both resets directly, with the budget of section 6.1.

8. Test
=======

``test_mode`` and ``scan_en`` are static inputs, both 0 in ``func`` and both
1 in ``shift`` (ypsilanti-SFT Interface Specification, section 2).
``scan_en`` makes the scan flops shift and forces the clock gates on, and
``test_mode`` makes the reset synchronizers pass their ports directly. In
``func`` both carry the scan budget, so a chip that drives them from its
test controller keeps their nets timed.

Full scan uses the SDFH flops of the kit. The block has 13 chains, chain
``n`` running from ``scan_in[n]`` on the south edge to ``scan_out[n]`` on the
north edge. Each chain stays on one clock and none ends on the first stage
of a synchronizer (ypsilanti-SFT Design Plan, section 7). Chains 0 to 7 link
the four chains of each tile in series up its column, chains 8 to 11 run
through the ``clk`` registers of the spine, and chain 12 through its
``pclk`` registers. Both clocks shift at 100 MHz. The chains of run 025 are
listed below with their flops and the inversions between input and output.

=====  ===========  ========  ======  ==========
Chain  Through      Clock     Flops   Inversions
=====  ===========  ========  ======  ==========
0      west column  ``clk``   5,464   5,912
1      west column  ``clk``   5,468   5,532
2      west column  ``clk``   5,464   5,496
3      west column  ``clk``   5,468   5,508
4      east column  ``clk``   5,464   5,912
5      east column  ``clk``   5,468   5,532
6      east column  ``clk``   5,464   5,496
7      east column  ``clk``   5,468   5,508
8      spine        ``clk``   895     895
9      spine        ``clk``   896     896
10     spine        ``clk``   895     895
11     spine        ``clk``   896     896
12     spine        ``pclk``  125     125
=====  ===========  ========  ======  ==========

The SDFH flops have only a QN output, so each flop inverts the bit that it
passes on. The inversions count these together with the inverters on the
scan nets. Where the count is odd (chains 8, 10 and 12), ``scan_out`` gives
the complement of the bit that entered ``scan_in``, and the pattern tools
must take the polarity at each flop from the netlist.

9. Hand-off views and corners
=============================

9.1 Views
---------

``make handoff`` collects the views of both levels into ``build/handoff``,
together with ``RELEASE``, which names the release, and
``manifest.sha256``, which holds the SHA-256 checksum of each file. The
views of the block are listed below. ``sft_tile`` has the same
set under its own name, because the netlist and GDS of the block
instantiate the tile and flat timing or gate-level simulation of the block
needs its views.

======================================  ================================================
File                                    Contents
======================================  ================================================
``sft_top.gds``                         layout with the tile, SRAMs as references only
``sft_top.lef``                         abstract with outline, L-shaped footprint, pins
                                        and obstructions (section 2)
``sft_top.ss.lib``, ``.tt.lib``,        timing views at each corner
``.ff.lib``
``sft_top.v``                           final netlist with the scan chains
``sft_top.ss.spef``, ``.tt.spef``,      parasitics of the final layout
``.ff.spef``
``sft_top.func.ss.sdc`` to              constraints of both modes at each corner,
``sft_top.shift.ff.sdc``                standing alone (section 6.3)
``RELEASE``                             the release of the views
======================================  ================================================

9.2 Corners
-----------

The views are given at the three corners of the ASAP7 libraries, as their
Liberty files state them. Both modes were timed at all three, and each
corner served the closure listed below.

======  =======  ===========  =============================================
Corner  Supply   Temperature  Closure
======  =======  ===========  =============================================
SS      0.63 V   100 C        setup at 1.125 GHz, insertion delay
TT      0.70 V   25 C         power, static drop, clock slew
FF      0.77 V   0 C          hold
======  =======  ===========  =============================================

ASAP7 has one set of RC rules, so the three SPEF files are identical and the
corners differ in their cells alone.

9.3 SRAM views
--------------

The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) have a typical view
only, at 0.70 V and 25 C, which serves at every corner. The SDC derates their
delays by 10% (0.90 early and 1.10 late) where the cells carry 5%. The
timing of each path that starts or ends at an SRAM rests on this view, the
template reads into the tiles among them. The SRAM power of section
4.3, and with it the total power and the static drop, comes from the same
view at 0.70 V.

9.4 Read-back
-------------

``make handoff-check`` reads the views of ``build/handoff`` back as an
integrator would, and ``make handoff-check-fault`` shows that each part of
it fails on a damaged view. The read-back holds the views to the layouts as
follows.

=======================  ======================================================
Part                     Check
=======================  ======================================================
Liberty views            the block's view at each corner against the block
                         timed flat from its netlist and SPEF, with the tile's
                         netlist and SPEF in each tile instance, on every port
                         arc within 5 ps (the tile's views are held to the
                         tile's layout in the same way)
LEF                      outline, layer and boxes of every pin, every wire and
                         via of the final DEF covered by an obstruction of its
                         layer or a pin, for both levels; for the block also
                         the footprint equal to the outline less the keep-out,
                         and no obstruction of M1 to M7 inside the keep-out
Corner trial             a chip reading the block's LEF places a stand-in
                         monitor in the corner and routes two wires from it
                         across the open edges, in R0 and MX (section 2.3)
Orientation              the block placed by each trial keeps its pins, straps,
                         rows and corner on the chip's grids (section 2.2)
Netlist, SPEF and SDC    each level, mode and corner read together by the
                         timer with no warning, every loaded net annotated
SDC port slacks          each level's hand-off SDC at SS and FF in both modes,
                         read without the sign-off's SDC library, gives the
                         worst setup and hold of every port group of the
                         sign-off SDC within 0.1 ps (section 6.3)
Pin table                section 3 regenerated from the LEF and Liberty equals
                         the committed table
=======================  ======================================================

The damaged views are a setup table of ``strip_data[5]`` shifted by 10 ps, a
net renamed in the SPEF, a port misspelt in the SDC, the ``clk`` pin moved by
0.1 um and the M3 obstruction dropped from the LEF, the rectangular LEF of
release 1.0, and one offset edited in the pin table. The corner trial fails
with the monitor moved 1 um into the block in R0 and in MX, with the LEF of
release 1.0 and with the kit's technology LEF as delivered, and the
orientation check fails with the origin 0.024 um off the grid and in MY.
The slack comparison fails on a block SDC whose maximum APB output budget
has lost its reference pin. The figures of the read-back are given in the
release notes.

The reset inputs are listed by the Liberty comparison and not compared,
because their bound is the maximum delay of section 6.2, which no Liberty
arc holds. The timer warns that tied inputs of a tile's view (the chain
inputs of the south tiles and ``scan_en`` held by the mode) may hide
constants inside the view. That warning is accepted, because it leaves the
view's arcs pessimistic.

10. Known limitations
=====================

The following are known and remain open after release 1.2 (run 027).

* A placer honours the L-shaped footprint only with an ``OVERLAP`` layer in
  the technology LEF, which the ASAP7 kit has commented out (section 2.1).
* MY and R180 cannot keep the pins and the straps on their grids at any
  origin, so the LEF allows R0 and MX alone (section 2.2).
* The corner trial used a stand-in monitor and the router's own rules, not
  the chip's monitor or a DRC deck of the chip (section 2.3).
* The hand-off SDC is given for each corner, because no one register lies
  near the mean clock arrival at every corner (section 6.3).
* The tile's LEF states no ``SYMMETRY``, although the block places the east
  column of tiles in MY. The chip does not place the tile.
* The sign-off DRC ran on a sample of windows, 199 of 992 for the block and
  36 of 77 for the tile. It did not judge 62,816 markers of the block in 15
  rules and 9,540 of the tile in 9 rules that stock blocks also break.
* ASAP7 has no LVS deck, so LVS traced the metal and vias of the GDS to the
  pins of the cells and extracted no device. At the block level the tile was
  traced to its pins only.
* The SRAMs are black boxes. Their layout is not in the GDS, their timing and
  power views are typical only, and all SRAM figures rest on them (section
  9.3).
* The kit has no antenna rules, so no antenna check was made.
* The three corners share one set of parasitics.
* Only the static drop was computed, with ideal supplies on the M9 straps.
  The power leaves out glitches.
* The Liberty views of both levels were compared with the extracted layout
  on every port arc (section 9.4), except the two reset inputs, whose bound
  is a maximum delay that a Liberty arc cannot hold.
* Shift was simulated through all 13 chains (24,481 bits), but capture, test
  patterns and fault coverage were not. The top-level testbench does not
  exercise ``shift`` or ``test_mode``.
* A run pulse shorter than the synchronizer is not tested. The wrap of the
  counters and of the plane sequence number is tested only by a testbench
  that presets them.
* Two mutants of the tile survive and cannot be seen at the ports of the
  block (ypsilanti-SFT Top-Level Testbench, section 9).
* The ECO stage found nothing to repair, so its repair path ran only on
  planted faults. Release 1.2 put a functional change, the SRAM clock
  gates, through the stages after routing.
* The SRAM clock checker of release 1.2 runs in a testbench of its own, not
  in the sign-off's bench, gate-level or mutant runs.
* The block has not yet been placed in a chip. Beyond the corner trial,
  nothing across its boundary has been checked, including access to its
  pins and the chip's DRC and LVS.

11. The 1.25 GHz Grade
======================

11.1 Build
----------

Release 1.3 added a build of the block for a fit clock of 1.25 GHz
(``sft_tile_1250`` and ``sft_top_1250``). Its function is release 1.7's,
with the SRAM clock gates, and it is built afresh from synthesis at 0.8 ns.
Its hand-off LEFs equal those of the first grade in outline, pins, pin
shapes and order, layers and obstructions (``make grade-lef-compare``, no
mismatch on either level), and its pin table is that of section 3, so it
drops into the same place in the chip. Everything in sections 2 to 10 holds
for the grade except the figures given here, all from run 030, which gave
the same as run 029, and the drop of section 11.3, from run 040. Release 1.7
signs the grade off at the release bars (ypsilanti-SFT Release Notes,
section 1).

11.2 Timing
-----------

``clk`` runs at 800 ps in ``func``. The uncertainty, derates, drivers and
loads are those of the first grade, and the port budgets keep their values
in ns (section 6.1), so the block's side of a strip or result path has
400 ps or 440 ps where it had 489 ps or 529 ps. The tile's budgets stay 70%
of the period outside the tile, which leaves the tile 240 ps. The figures
below come from the sign-off of each level and from flat timing with the
tiles' netlists in place.

===================================  ====================  ====================
Figure                               Release 1.2           1.25 GHz grade
===================================  ====================  ====================
``clk`` period in ``func``           888.9 ps              800 ps
tile setup at SS, hold at FF         +33.5 ps, +4.5 ps     +21.3 ps, +5.9 ps
block setup at SS, hold at FF        +51.9 ps, +7.0 ps     +16.5 ps, +9.4 ps
flat setup at SS, hold at FF         +29.7 ps, +10.3 ps    +7.1 ps, +9.3 ps
``clk`` mean arrival, SS             489.5 ps              490.5 ps
``clk`` port registers, distance     11.6 ps               13.4 ps
latest ``clk`` sink, SS (flat)       557.7 ps              546.1 ps
``clk`` spread, SS and FF (flat)     60.6 ps, 21.0 ps      62.9 ps, 24.1 ps
tile clock pins, spread (flat)       3.6 ps                2.6 ps
SRAM clock pins, SS                  539.9 to 557.7 ps     517.4 to 542.1 ps
tile insertion, latest and mean      277.1 ps, 242.9 ps    277.3 ps, 245.9 ps
tile port registers, distance        8.7 ps                12.9 ps
===================================  ====================  ====================

The grade's SRAM clock gates come from synthesis and stand beside their
SRAMs' clock buffers, and the clock tree brings each SRAM clock pin to the
spine registers' target, so they arrive with the registers rather than
after them as in release 1.2. The flat figures are from run 030, the SRAM
pins from the block's final stage.

11.3 Power and drop
-------------------

The grade's sign-off power in the workload at TT, and the power measured
over the whole workload and in sustained fitting as in section 4.3 (``make
grade-power-fitting``), all from run 030, are given below.

=================  ================  =================  ===================
Part               Sign-off          Measured, whole    Sustained fitting
=================  ================  =================  ===================
eight tiles        54.59 mW          43.79 mW           83.28 mW
ten SRAMs          5.43 mW           5.43 mW            26.27 mW
spine cells        6.97 mW           6.56 mW            11.10 mW
block              66.99 mW          55.77 mW           120.65 mW
=================  ================  =================  ===================

The window of sustained fitting holds 5,115 cycles at 800 ps. The chip
should budget 121 mW at TT for the grade in sustained fitting, against
106 mW for release 1.2. The static drop of the grade over the whole
workload is 0.86% in the tile and 1.19% in the top, 2.05% summed. In
sustained fitting, computed as in section 4.2 with each tile at 10.48 mW,
the block draws 122.42 mW, and the drops of release 1.7 (run 040) are
given below.

=====  ================  ================  ================  =======================
Rail   Tile (limit 1%)   Top (limit 2%)    Block, summed     Left of 3% for the chip
=====  ================  ================  ================  =======================
VDD    0.91%, 6.38 mV    1.84%, 12.8 mV    2.75%, 19.2 mV    0.25%, 1.8 mV
VSS    0.87%, 6.12 mV    1.69%, 11.9 mV    2.57%, 18.0 mV    0.43%, 3.0 mV
=====  ================  ================  ================  =======================

The grade leaves the chip 0.25% of the supply on VDD in sustained fitting,
against 0.53% with the first grade, so a chip that takes the grade needs a
stiffer grid above the block, or must count its own drop from the M9 straps
within 1.8 mV.

11.4 Hand-off SDC
-----------------

The grade's hand-off SDC (``build/handoff_1250``) has the same form and
commands as the first grade's (section 6.3), with ``set clk_period 800.0``
and the reference pins of the grade's layout, given below for each corner.

=======  =====  ===========================================================  ===========================================
Level    Clock  SS                                                           FF
=======  =====  ===========================================================  ===========================================
block    clk    ``u_peak_finder.u_receive.frame_errors[22]$_DFFE_PP_/CLK``   ``u_fit_ctrl.ack_data[30]$_DFFE_PP_/CLK``
block    pclk   ``u_apb_regs.amp_gain[3]$_DFFE_PP_/CLK``                     ``u_apb_regs.tpl_word[26]$_DFFE_PP_/CLK``
tile     clk    ``u_lanes.residual_q[19]$_DFF_P_/CLK``                       ``u_lanes.prediction_q[63]$_DFF_P_/CLK``
=======  =====  ===========================================================  ===========================================

The read-back of section 9.4 ran on the grade's views with the same
results: every port group of the hand-off SDC agrees with the sign-off SDC
to 0.000 ps at SS and FF in both modes, and the block's Liberty views
differ from the flat timing of the hand-off netlist and SPEF by at most
1.7 ps on 3,312 arcs a corner, and the tile's by at most 0.6 ps on 1,392
arcs (run 030). The grade's tile view declares ``scan_out[3]`` the same
signal as ``chain_out_data[43]`` inverted, because one scan chain ends on
that output's flop. A timer then warns (STA-3792) that the next tile's two
inputs carry one signal, and times them as two, which is pessimistic.

12. Spare Cells
===============

12.1 Groups
-----------

Both levels carry groups of spare cells, so that a logic change after the
base layers are fixed can be made in the metal layers alone. Each group is
a run of ten RVT cells in one row: one ``SDFHx1`` flop, one ``AO22x1``, two
``AO21x1``, one ``NAND2x1``, one ``NOR2x1``, one ``BUFx2``, two ``INVx1``
and the ``TIELOx1`` that holds every input of the group low. Every output
is open. The cells are named ``spare_gNNN_ROLE``, with the roles ``flop``,
``ao22``, ``ao21a``, ``ao21b``, ``nand2``, ``nor2``, ``buf``, ``inv0``,
``inv1`` and ``tielo``, and the tie net ``spare_gNNN_lo``
(ypsilanti-SFT Design Plan, section 5.4). The groups on each level are
given below.

=======================  ===============================  ===============================
Item                     Tile                             Block
=======================  ===============================  ===============================
Groups                   28, ``spare_g000`` to ``027``    244, ``spare_g000`` to ``243``
Grid                     7 x 4, 15.0 x 14.6 um            22 x 21, 14.4 x 14.6 um
Greatest cell distance   14.6 um                          14.4 um
Limit                    17 um                            17 um
=======================  ===============================  ===============================

The distance is the Manhattan distance from the centre of a standard cell
to the centre of the nearest group on the final layout of release 1.7,
for the worse of the two grades. In the tile, group ``n`` stands at column
``n mod 7`` and row ``n div 7`` of the grid, with centres at x = 8.58 +
15.0 x column and y = 8.37 + 14.58 x row (um, R0), each within 0.2 um. The
block numbers its grid groups row by row from the southwest corner, and
grid points over the tiles, the SRAMs and the keep-out move to the nearest
free rows within 7.5 um, or get no group. ``spare_g243`` is the one group
added outside the grid, in the strip under the west strip buffer. The
flow's report ``spares.rpt`` of each level lists every group's grid point
and centre, and the names in the netlist and DEF give the rest.

The spare flops are on no scan chain and in no clock tree, because their
clock pins are tied. The register file's change of the plan, one more
read-only register, finds 14 groups (12 in the 1.25 GHz grade) within
40 um of the centre of the register file's registers.

12.2 A change in the metal layers
---------------------------------

A change takes its cells from the groups nearest the logic that it
touches. Each spare input that the change uses is taken off the group's
tie net and joined to its new net, and each used output is joined to its
load, whose old driver is cut loose in the same way. No cell is added,
removed, moved or resized, so the base layers of the GDS stay as they
are. The changed nets are routed again on the routed database, as the
flow's ECO stage does, with the other wires left in place.

The changed layout is signed off with the level's own configuration, with
the changed RTL as the reference of the equivalence proof and the base
layout's placement frozen, so that a moved or new cell fails the
sign-off. A spare flop taken into use is clocked from the nearest leaf of
the tree and stays off the scan chains, and the change's note must say
so. The floorplan and scan check (``scripts/check_floorplan.py``) counts
the groups whole by name, so after a change it must be given the groups
that the change used up.
