.. ============================================================================
.. 021_rtl_freeze.rst : RTL freeze and the outlines at freeze
.. ============================================================================

======================
Run 021: RTL Freeze
======================

1. Freeze
=========

The RTL is frozen at the commit that adds this record. From here on an RTL
change needs a reason from a report, a review finding or a failing test,
and the commit that makes it names that reason.

The last changes before the freeze came from the first full pass of both
levels:

==================================================  ================================================
Change                                              Reason
==================================================  ================================================
``res_last`` reset with ``res_valid``               four-state check, control output unknown after
                                                    reset
reset stages cleared with the synchronizer          gate-level runs from a random start released
                                                    the units for a cycle before the reset
assertions armed after eight reset edges, in one    gate-level runs stopped on assertions before the
module (``sft_check_arm``)                          first full reset
==================================================  ================================================

2. Outlines at freeze
=====================

The outlines below are those of the routed layouts of runs 016 and 020.

=========  =====================  ===========  ======================
Level      Die                    Die area     Core
=========  =====================  ===========  ======================
sft_tile   107.136 x 60.48 um     6,479.6 um2  104.976 x 58.32 um
sft_top    316.224 x 306.72 um    96,992 um2   die less one row at the
                                               north and south edges
=========  =====================  ===========  ======================

3. Continuous integration
=========================

From the freeze on, CI also runs the coverage check of the sign-off on both
levels, next to lock, design, bench and mutants.
