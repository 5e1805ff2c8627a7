.. ============================================================================
.. 026_release.rst : release 1.1 from a fresh checkout
.. ============================================================================

=============================
Run 026: Release 1.1 Sign-off
=============================

1. Run
======

Run 026 is one ``make release THREADS=8`` in a fresh checkout of commit
b8cedf5, with ``build/`` linked to an empty folder. It synthesized both
levels, took each through every layout stage to GDS, ran the sign-off of the
tile and then of the block with the release bars, ran every own check,
collected the hand-off views and read them back. It took 49 min 29 s (exit
0, peak 12.5 GB), of which the block's sign-off took 30 minutes, set by its
DRC. Both levels read SIGNOFF PASS at the release bars, every own check
passed and every planted fault failed as intended. Commit b8cedf5 is release
1.1.

The commits since release 1.0 changed the hand-off views and their checks
only. The layouts are those of run 025, and every figure of both sign-off
reports equals run 025's, the testbench's run time aside.

.. code-block:: text

   SIGNOFF PASS sft_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 1798 s      (block)
   PASS  slack        48 of 48 items passed, 419 s     (block)

2. Figures
==========

The sign-off figures of both levels are compared with run 025 below.

==============================  ==================  ==================
Figure                          Run 025             Run 026
==============================  ==================  ==================
tile setup, SS                  +33.5 ps            +33.5 ps
tile hold, FF                   +4.5 ps             +4.5 ps
block setup, SS                 +58.2 ps            +58.2 ps
block hold, FF                  +6.6 ps             +6.6 ps
static drop, tile and top       0.70%, 1.05%        0.70%, 1.05%
block power at TT               85.8 mW             85.8 mW
==============================  ==================  ==================

3. Own checks
=============

The new checks of release 1.1 gave the lines below (``make handoff-check``
and ``make handoff-check-fault``).

.. code-block:: text

   lef.sft_top   5 passed, 0 failed (outline, pins, keepout, footprint, layers_inside)
   trial r0      trial passed: 4 parts; orientation 4 passed, 0 failed
   trial mx      trial passed: 4 parts; orientation 4 passed, 0 failed
   option_my     4 passed, 0 failed
   port slack    8 reads (2 levels, 2 modes, SS and FF): largest difference 0.000 ps
   r0_moved      placement the monitor overlaps the block; routing 3 violations
   mx_moved      placement the monitor overlaps the block; routing 3 violations
   r0_rectangle  placement overlaps; global routing failed; no wire
   r0_kit_technology  placement the monitor overlaps the block
   mx_off_grid   M5 311 off, M9 29 off, rows 2710 off
   my            M5 311 off, M9 29 off
   dropped reference pin: APB setup 130.628 against 255.007 ps
   rectangular abstract: FAIL keepout, FAIL footprint

The checks of release 1.0 gave the figures of run 025: block views within
1.7 ps on 3,312 arcs a corner, tile views within 0.7 ps, 12 timer reads
without a warning but the accepted one, the pin table equal, and each of
their planted faults failed.

4. Hand-off files
=================

Every file of ``build/handoff`` was compared with run 025's as follows.

===================================  ==============================================================
Files                                Against run 025
===================================  ==============================================================
Liberty and SPEF of both levels,     equal byte for byte
netlists, tile LEF
GDS of both levels                   equal but for the dates of the library and structure records
block LEF                            differs, as intended (footprint, corner, ``SYMMETRY X``)
SDC                                  ``LEVEL.MODE.sdc`` replaced by ``LEVEL.MODE.CORNER.sdc``
``RELEASE``                          new
``manifest.sha256``                  differs by the files above
===================================  ==============================================================

5. Not checked
==============

The corner trial used a stand-in monitor and the router's own rules. MX was
checked by the trial, not by a sign-off in MX. The logs of the SDC
generation are not held to warnings. The DRC of the sign-off ran on its
sampled windows, as in run 025.
