.. ============================================================================
.. 001_tile_standin.rst : layout scripts on a stand-in tile
.. ============================================================================

==================================
Run 001: Stand-in Tile and M5 Pins
==================================

1. Run
======

Before the tile RTL existed, the layout scripts were developed on a stand-in
module with the port list of the Interface Specification, section 9. Its
netlist had 9,708 cells and 1,179 flops (1,317 um2) and was placed in the
planned die of 118.8 x 69.12 um. The run was made from the work tree on top
of 4ccf366, with the flow not yet committed.

2. Cause and fix
================

The first power grid had one VDD strap cut short at both ends. The chain
pins of the north and south edges sat on its M5 track, so the grid builder
stopped the strap 0.156 um inside the die to keep clear of them. A pin on a
strap's track must also leave on another layer at once.

The chain pin rows are now centred in the gap between the two strap pairs
nearest the spine edge, computed from the strap settings. The power grid
script stops when any M5 strap does not span the die. With one chain pin
moved onto a strap, it stopped with the message
``VDD strap at x 93.012 um is cut short``.

3. Results
==========

The stand-in placement gave the figures below at the slow corner (setup)
and the fast corner (hold), before setup repair was part of the flow.

=================  ==========
Figure             Value
=================  ==========
Setup WNS          -90.0 ps
Setup TNS          -9,618 ps
Hold WNS           -1.0 ps
Placed area        1,502 um2
Utilization        19 %
=================  ==========

The stand-in has no relation to the fit arithmetic, so its timing was not
used for any decision.
