.. ============================================================================
.. 011_top_grid.rst : block power grid faults and fixes
.. ============================================================================

===============================
Run 011: Block Power Grid
===============================

1. Run
======

The block was taken from netlist to legal placement on a stub spine of
2,321 cells with the real ports and macro hierarchy, the platform views of
``fakeram_256x64`` and ``fakeram_256x128``, and a tile view of 118.8 x
69.12 um, the tile outline before run 008. The die was 339.552 x 341.28 um.
The run was made from the work tree on top of 120669a, with the block flow
not yet committed. It found three faults in the first power grid.

2. Cause and Fix
================

The first grid joined the M6 straps to the M8 mesh. Both layers run east to
west, so a via stack could stand only where an M6 strap happened to lie
under an M8 strap, and 6 stacks were made for the whole block. M6 is now
fed from the M9 straps through stacked vias, with pads on M7 and M8 only.
With the M8 straps at a 20 um pitch, one M6 strap in three still lay under
an M8 strap of the other net, and 376 stacks were refused for that reason.
The M8 pairs now run at twice the M6 pitch (21.6 um), each midway between
two M6 pairs, and none is refused.

The grid generator made pin shapes of every rail and strap that reaches
the die edge, so the supply pins had boxes on M1, M2, M6 and M8 besides M9.
These boxes are taken off the pins once the grid is built. The M9 straps
alone are the block's supply pins, and the other shapes stay as wires.

With the core on the die edge, the outer rails overhung the die by half
their width, and the 87 straps that end on them reached 9 nm past the
north and south edges, which the global router reported on both supply
nets. The core now stays one row (0.27 um) inside the north and south
edges. The tile columns still abut the west and east edges, where the rails
end without overhang.

The grid figures at each step are given below.

=====================================  =====  ======  ======
Item                                   First  M6-M9   Final
=====================================  =====  ======  ======
Via stacks from M6 to the mesh         6      734     1,041
Stacks refused under an M8 strap       0      376     0
Supply pin boxes on M6                 128    0       0
Supply shapes outside the die          87     87      0
=====================================  =====  ======  ======

The stub then placed with 86.8 ps of setup slack at the slow corner and
-1.6 ps of hold at the fast corner, before any clock tree. The trial global
route was fullest at 88 % of its capacity, with no overflow, and every check
at the end of global and detailed placement passed.

3. Not Checked
==============

No DRC was run on the grid. The stacks use a cut pitch of 0.114 um, which
the layout rules want on V6 to V8, and the grid generator widened it to
0.322 um along the bar cuts of V6. The static drop of the mesh (1.6 um
straps at 21.6 um on M8 and M9) was not computed. Every tile figure rests
on a stand-in view.
