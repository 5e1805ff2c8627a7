.. ============================================================================
.. 015_tile_route.rst : tile stitched, clocked, routed and abstracted
.. ============================================================================

============================================
Run 015: Tile from Placement to Routed Macro
============================================

1. Run
======

Run 015 took the tile netlist of run 010 (16,441 cells, 5,466 flops) from
global placement through scan stitching, the clock tree, routing, fill,
extraction and the hand-off views, in the die of run 008. It was made from
the work tree on top of aa906c8, with the new stages not yet committed.

2. Cause and fix
================

2.1 Scan chains
---------------

The chains are stitched in a stage of their own between global and detailed
placement, so that the design repair and the legalizer see the chain nets.
The flops are split by x into four stripes of equal count, and each stripe
is ordered in bands of 1.62 um from the south edge upwards, in alternate
directions. The clock gate latches have no SI pin and stay off the chains.
The scan outputs were tied low by synthesis, so their tie cell and buffers
are removed when the last flop of each chain takes over the port.

The table lists the chains as stitched. The wire is the Manhattan length
between the flops in chain order.

===========  ===========  =====  ========  ==========
Input        Output       Flops  Wire      Inversions
===========  ===========  =====  ========  ==========
scan_in[0]   scan_out[0]  1,366  1,820 um  1,478
scan_in[1]   scan_out[1]  1,367  1,621 um  1,383
scan_in[2]   scan_out[2]  1,366  1,527 um  1,374
scan_in[3]   scan_out[3]  1,367  1,457 um  1,377
===========  ===========  =====  ========  ==========

Every SDFH flop inverts (QN), and repair put a few inverters on the chain
nets, so each chain is traced again in the final stage and its inversion
count is handed to the shift test.

2.2 Hold margin
---------------

With a hold margin of 10 ps in the clock tree and routing stages, sign-off
read 0.9 ps of hold slack at FF, from ``scan_in[0]`` to the SI pin of
``u_update.amp_step_q[11]``. The margin was raised, and its price was read
on the routed tile.

=============  ============  ============  ===========  ===========
Hold margin    Hold buffers  Utilization   Setup (SS)   Hold (FF)
=============  ============  ============  ===========  ===========
10 ps          1,466         58.3 %        13.0 ps      2.5 ps
12 ps          2,009         59.1 %        29.7 ps      5.5 ps
14 ps          2,402         59.5 %        18.3 ps      6.4 ps
20 ps          3,936         61.4 %        21.2 ps      7.3 ps
=============  ============  ============  ===========  ===========

Utilization counts the cells without taps and fill. The slacks in this
table are those of the final stage, with extracted parasitics. The margin of 12 ps was kept. Sign-off then read 4.5 ps of hold
slack at FF and 33.5 ps of setup slack at SS.

2.3 Routing layers
------------------

The first routed tile had one GDS violation of rule V0.M1.AUX.3 at (27.30,
8.77) um, inside the cell ``_22372_`` (AOI21x1), where a router wire on M1
widened the cell's M1 pin over its V0. The router now runs from M2 to M5 and
reaches the M1 pins by V1 only. The rule is not in the technology LEF, so
only the GDS check shows it.

3. Results
==========

The table gives the timing of each stage at the slow corner (setup) and the
fast corner (hold). Placement stages have ideal clocks and estimated wires,
the clock tree stage estimated wires, the routing stage global routes, and
the final stage extracted parasitics. Utilization counts cells and taps.

========================  ===========  ==========  ===========  ===========
Stage                     Setup WNS    Setup TNS   Hold WNS     Utilization
========================  ===========  ==========  ===========  ===========
Global placement          11.3 ps      0           -6.2 ps
Detailed placement        36.6 ps      0           4.9 ps       55.7 %
Clock tree, repaired      26.6 ps      0           12.0 ps      59.0 %
Global route              25.2 ps      0           8.9 ps
Global route, repaired    24.8 ps      0           12.0 ps
Final                     29.7 ps      0           5.5 ps       59.5 %
========================  ===========  ==========  ===========  ===========

The clock tree has 229 BUFx12 buffers on six levels under 58 clock gates.
Its figures are listed below as the final stage reads them at SS, with
derates and without CRPR, and as sign-off reads them.

=========================  ============  ============  ======  ======
Figure                     Final stage   Sign-off      Plan    Limit
=========================  ============  ============  ======  ======
Mean insertion (SS)        264.8 ps      242.9 ps      280 ps  350 ps
Skew between registers     22.1 ps       19.6 ps       70 ps   80 ps
Port register spread       9.7 ps        8.7 ps        30 ps   40 ps
Clock pin slew             50.3 ps (SS)  34.7 ps (TT)          60 ps
=========================  ============  ============  ======  ======

The global route ended with no overflow (the first routes overflowed 260
tracks, cleared in three extra iterations). Its tightest area was filled to
88 %. Detailed routing reached 0 violations in its fifth iteration and used
97,505 um of wire on M2 to M5, with 199,869 vias and no antenna violation.
The final tile holds 19,830 cells besides taps and fill, 8.4 % of them
SLVT. Cells cover 3,617 um2 of the 6,122 um2 core (59.1 %, or 59.5 % with
the taps).

The final netlist was proved equivalent to the synthesized one with
``scan_en`` held at 0 and the scan outputs left out of the comparison. The
scan shift test shifted a random pattern through all four chains of the
final netlist and checked 1,026 bits at the chain length. It failed, as it
must, when one flop was fed from its own output. The final stage failed on
a cut chain (``scan chain forks or ends``) and on a planted M3 wire (40
routing violations and a blocked-layer placement fault). The checks at the
end of global placement still fail on their four planted faults.

The table gives the run time of each stage on four threads. A second run
from the synthesized netlist gave a byte-identical DEF, netlist and Liberty.

==========================  ========
Stage                       Time
==========================  ========
Floorplan to global place   6 s
Stitching                   0.4 s
Detailed placement          5 s
Clock tree and repair       12 s
Routing                     7 s
Fill, extraction, reports   4 s
Views (three corners)       5 s
GDS merge                   11 s
Scan shift simulation       1 s
==========================  ========

4. Not checked
==============

The flow's own timing reports time the shift mode with the case analysis
of the sign-off SDC. Sign-off times both modes and is the reference. The
SPEF files of the three corners are the same, because ASAP7 has one set of
extraction rules. The hold slack is the smallest margin of the tile and is
left for the block, where flat timing was 4 to 6 ps worse in other ASAP7
designs.
