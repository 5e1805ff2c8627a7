.. ============================================================================
.. 012_top_crossings.rst : clk and pclk crossing bounds
.. ============================================================================

==============================
Run 012: Crossing Bounds
==============================

1. Run
======

The spine RTL of the work tree (``rtl/sft_top.sv`` and its units, on top of
120669a) was synthesized with the functional SDC of the block and a stand-in
Liberty view of the tile. The run was made outside the make flow, because
the synthesis script does not read a view of the tile yet.

2. Cause and Fix
================

The first SDC bounded every path between ``clk`` and ``pclk`` to one
``clk`` period (888.9 ps), in both directions. Synthesis then estimated a
miss of 3,793 ps at ``pclk``. The APB read data and ``pslverr`` are formed
without a register from ``clk`` registers of the fit control
(``u_fit_ctrl.ack_data`` and ``ack_error``), and their ports carry an
output delay of 4,500 ps, so no bound below 4,500 ps can be met there.
``presetn`` also reaches ``pready`` through gates, which the same bound
covered.

Each direction is now bounded to one period of the receiving clock:
888.9 ps into ``clk`` and 10 ns into ``pclk``. Each reset port is bounded
to one period of its own clock. Hold stays false on every crossing and
reset port. Every bound has its reason written above it in the SDC.

The synthesis estimates before and after the change are given below.

==================================  =============  ==============
Item                                First bounds   Receiving clock
==================================  =============  ==============
Worst estimated slack               -3,793 ps      -19 ps
Clock of the worst path             pclk           clk
Cells                               19,818         18,818
Registers                           3,711          3,711
==================================  =============  ==============

The worst path after the change runs from ``res_ready`` to the collector's
result register (``u_collector.res_word``), which has 888.9 - 360 ps for
its logic. The layout repairs such a margin (run 013).

3. Not Checked
==============

Whether the read data is stable for the whole bound rests on the
handshake of the Interface Specification, section 6.3, and is left to the
testbench. The synthesis allowed ``DFFASRHQNx1``, which the cell choices
of the flow bar. The reset synchronizers need it, and with it barred their
synthesis stops.
