.. ============================================================================
.. 035_spare_cells.rst : spare cell groups in both levels
.. ============================================================================

====================================
Run 035: Spare Cells in Both Levels
====================================

1. Cause
========

Neither level held spare cells, so any logic change after the base layers
were fixed needed new base layers for the whole block and a new tile
macro. The plan now derives groups of ten spare cells, their grid and a
greatest distance of 17 um from any cell to its nearest group
(ypsilanti-SFT Design Plan, section 5.4).

2. Stage
========

A stage of its own on each level (``flow/tile/spares.tcl``,
``flow/top/spares.tcl``, both on ``flow/common/spares.tcl``) runs after
global placement, as the router's notes place spares. It finds the rows
and free sites by query, with macros, their halos, taps and placement
blockages taken out, places each group on the free place nearest its grid
point, fixes it, ties every input to the group's tie cell and joins the
supplies. Standard cells that global placement had put on those sites are
moved by the legalizer. The tile's stage comes before the scan stitching,
the block's before its repair and legal placement, which come before its
stitching there.

The first runs showed three things that the stage then dealt with:

* Repair split each tie net into a tie cell a pin (RSZ-9912, 448 tie cells
  in the tile). The tie nets and the spare gates are now ``dont_touch``.
  The flops are left free, because a ``dont_touch`` flop stops the tree
  builder, and their tied clock pins keep them out of the tree.
* The flow's own setup check failed on 28 unclocked flop pins, and the
  clock report stopped on the spare flops, which have no arrival. Both now
  leave the spare flops out by name.
* On the first block, the strip under the west strip buffer lay 18 to 21 um
  from every group, because its grid point had moved to the logic beside
  the buffer and a second group there stood too close. A grid point now
  takes the nearest place that keeps half a pitch from the other groups,
  and free rows left farther than 15.5 um from every group get a group of
  their own (``spare_g243``).

3. Results
==========

Both grades give the same groups, since the stage runs before any step that
the grade changes. The own floorplan and scan check
(``scripts/check_floorplan.py``) read the final layouts of this run as
follows.

=======================  ==============  ==============  ==============  ==============
Item                     Tile            Tile, grade     Block           Block, grade
=======================  ==============  ==============  ==============  ==============
Groups, plan             28, 28          28, 28          244, 244        244, 244
Greatest cell distance   14.63 um        14.63 um        14.34 um        14.34 um
Inputs on their ties     588             588             5,124           5,124
Outputs open             252             252             2,196           2,196
In a chain, tree or      none            none            none            none
keep-out
=======================  ==============  ==============  ==============  ==============

.. code-block:: text

   PASS  spares/groups                244 groups, plan 244, 0 with a wrong mix
   PASS  spares/distance              _30346_ at 14.34 um from the nearest of 244 groups, 32413 cells, limit 17.0 um
   PASS  spares/ties                  5124 inputs of 244 groups on their tie nets, 2196 outputs open
   PASS  spares/isolation             2440 spares apart from the design, every spare clock tied, none in the keep-out

The two planted faults on the placed tile failed on their items
(``make spare-check-faults``):

.. code-block:: text

   planted: spare_g014 removed, spare_g000_flop CLK floating
   FAIL  spares/groups                27 groups, plan 28, 0 with a wrong mix
   FAIL  spares/ties                  1 fault: spare_g000_flop/CLK on no net

The scan chains kept their lengths (1,366 and 1,367 flops in the tile),
and the shift simulations of both levels passed, with their broken-chain
faults failing on a design flop. The placed tile was proved equal to the
RTL with the spares in (``make tile-equiv-rtl``). Partial sign-off runs
(structure, equivalence, electrical and slack) passed on all four levels
and the changed block's structure and frozen checks passed, with no entry
for the spares. The full sign-off is that of the release (run 037).

4. Not checked
==============

The spares are sized for the plan's two changes, but no change was made
with them. A change's routing in the metal layers alone was not tried.
