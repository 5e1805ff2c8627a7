.. ============================================================================
.. 007_tile_port_buffers.rst : port buffers at placement
.. ============================================================================

==================================
Run 007: Port Buffers at Placement
==================================

1. Run
======

Run 007 placed a later RTL (16,447 cells, 5,466 flops, 2,878.6 um2) in the
die of 110.16 x 64.8 um, from the work tree on top of 120669a, with the tile
RTL and the flow not yet committed.

2. Cause and fix
================

Without port buffers, every input port drove its register directly, and the
output ports were driven by the registers themselves. The hold checks at the
fast corner failed on the input paths, whose minimum input delay is 0, and
the slowest output had a slew of 174 ps (``tpl_addr[0]``) with no limit to
repair it against. The sign-off also expects a buffer at each switching
port.

The detailed placement script now calls ``buffer_ports`` before design
repair. It placed 272 input and 55 output buffers (BUFx3).

3. Results
==========

The table compares the same netlist and die without and with port buffers.

===============  ===========  ===========
Figure           Before       After
===============  ===========  ===========
Setup WNS        32.7 ps      37.5 ps
Setup TNS        0 ps         0 ps
Hold WNS         -6.1 ps      5.4 ps
Hold TNS         -425.4 ps    0 ps
Placed area      3,382 um2    3,404 um2
Route overflow   0            0
===============  ===========  ===========

Hold is judged here with ideal clocks. It must be repaired again once the
clock tree is built and the chains are stitched.
