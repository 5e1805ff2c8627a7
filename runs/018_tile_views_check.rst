.. ============================================================================
.. 018_tile_views_check.rst : tile Liberty views against the routed tile
.. ============================================================================

=======================================
Run 018: Tile Views Against the Layout
=======================================

1. Run
======

Run 018 compared the tile's Liberty views at SS, TT and FF with the timing
of the routed tile of run 015 (``make tile-views-check``). It was made from
the work tree on top of 0c1edbf, on the views that the tile flow wrote at
the end of run 015. Each corner took about 1 s to time on four threads.

2. Method
=========

The routed netlist of the tile is timed with the corner's cell libraries,
its own SPEF and the SDC that the view was written from, with propagated
clocks and the test inputs free, as the views were written. Every port
delay is then set to 0 from the edge at ``clk``, because the view's arcs
count from that pin. The checks are timed without clock uncertainty,
because the block adds its own to the view's checks.

The values compared on each port are listed below. A slew is applied to
every input and to ``clk`` alike.

=============  =================================  ====================================
Arc            Layout value                       View value
=============  =================================  ====================================
setup          period minus setup slack           ``setup_rising``, rise and fall
hold           minus hold slack                   ``hold_rising``, rise and fall
late output    latest arrival at the port         ``rising_edge``, times 1.05
early output   earliest arrival at the port       ``rising_edge`` with ``sdf_cond``,
                                                  times 0.95
=============  =================================  ====================================

Each arc is compared at the input slews of 10, 20 and 40 ps and at the
output loads of 4 and 12 fF, and the largest difference counts. The view
is read as the block's timer reads it. Tables are interpolated linearly
and extrapolated along the outer pair of points, and the load of an output
arc counts the pin capacitance of the view. The clock-to-output tables hold
delays without derates, because the block applies its 5% cell derates to
them, so they are scaled by the SDC's derates before the comparison. The
setup and hold tables already contain the derated paths inside the tile.

An arc that is in the view but not timed in the layout, or timed but not in
the view, fails. Each corner has 1,392 arcs, which are four on each of the
289 inputs and four on each of the 59 outputs.

3. Results
==========

Every arc was within 5 ps at every corner. The worst differences per corner
are listed below. They all lie on the clock-to-output arcs, where the view
interpolates between the clock slews of 0 and 40 ps.

======  ==================  ==========  ===========  ==========  =====
Corner  Worst arc           Layout      View         Difference  Arcs
======  ==================  ==========  ===========  ==========  =====
SS      scan_out[2] late    404.2 ps    404.8 ps     +0.7 ps     1,392
TT      chain_out_data[6]   273.6 ps    274.0 ps     +0.4 ps     1,392
FF      tpl_addr[2] late    204.3 ps    204.6 ps     +0.2 ps     1,392
======  ==================  ==========  ===========  ==========  =====

The last lines of the comparison read as follows.

.. code-block:: text

   ff     1392 arcs, worst error 0.2 ps

   4176 passed, 0 failed

4. Check of the Check
=====================

The target ``tile-views-check-fault`` shifts the setup fall table of
``tpl_data[5]`` by 10 ps in a copy of the SS view and compares the copy. The
comparison failed on that arc alone, as intended.

.. code-block:: text

   ss     tpl_data[5]     setup  fall   -93.3   -83.3   +10.0  over 5 ps at 10 ps, 4 fF
   1391 passed, 1 failed

A copy of the FF view without the early clock-to-output group of
``chain_out_valid`` was compared by hand, and both of its arcs failed as
missing in the view. A missing view file fails before any arc is read.

5. Not Checked
==============

The minimum pulse width, the minimum period and the clock tree path arcs
on ``clk`` are not compared. The check compares the views with the layout
that they were written from, so it finds faults in the writing of the views
but not a layout that is older than the RTL. The tile's RTL files have
changed since run 015 (assertions only, in e90a67e), so make will build the
tile and its views again before the check runs next.
