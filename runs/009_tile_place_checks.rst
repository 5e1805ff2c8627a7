.. ============================================================================
.. 009_tile_place_checks.rst : placement checks seen to fail
.. ============================================================================

======================================
Run 009: Placement Checks Seen to Fail
======================================

1. Run
======

The checks at the end of global placement, and the checks added around it,
were each run on a planted fault. The runs were made on the database of run
008, from the work tree on top of 120669a, and repeated on that of run 010
with the same results.

2. Results
==========

Each planted fault and the message with which its check failed are listed
below. The first five rows are the four runs of ``make tile-place-faults``
(both SRAMs were planted in one), on each of which the global placement
script exited with 1. The power grid script stopped on the cut strap, the
floorplan script on the ports without pins, and the equivalence check of
``make tile-place-equiv`` on a copy of the placed netlist with one flop
rewired.

============================================  ===========================================
Fault                                         Failure
============================================  ===========================================
False path to a port that does not exist      ``constraint matches nothing``
Output delays removed from the SDC            ``check_setup found gaps``, 55 outputs
One supply pin cut, connection rules cleared  ``supply pin ... is not on a POWER net``
SRAM left movable                             ``macro u_loose_ram is PLACED, not fixed``
SRAM fixed across the west edge               ``macro u_stray_ram lies outside the core``
Chain pin moved onto an M5 strap              ``VDD strap ... is cut short``
Ports left without pins                       ``ports without a pin``
D pin of one flop tied to its own output      placed netlist not equivalent
============================================  ===========================================

On the clean database every check passes, the placed netlist is proved
equivalent to the synthesized one with ``scan_en`` held low, and the early
sign-off passes its lock, placement, exceptions, constrained and sdc checks
in both modes (verdict PARTIAL, the best that an early run gives).

3. Not checked
==============

``check_placement`` runs only after legalization, because the cells of a
global placement are not yet on their sites. The early sign-off ran on a
configuration of its own under ``build/``, since ``signoff/sft_tile.toml``
did not exist yet. It needs port entries for the tile (input and output
delays of 70 % of the period, the BUFx2 driver and the 4 fF load) to pass
its sdc check.
