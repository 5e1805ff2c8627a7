.. ============================================================================
.. model.rst : reference model and test cases of ypsilanti-SFT
.. ============================================================================

=========================================
ypsilanti-SFT Reference Model
=========================================

1. Model
========

The reference model is a Python package (``model``) that computes the result
words of the block from its strip beats, bit for bit, by the rules of the fit
algorithm specification and the interface specification. It needs Python 3.11
and nothing outside the standard library. The tests need pytest.

The model treats the beat stream as a run started at reset with run set before
the first beat, so the drop of beats after a reset (interface specification,
section 4.1) is not modelled. Dispatch, credits and the result chain are not modelled either,
because the results do not depend on the order in which the tiles finish.

1.1 Modules
-----------

The package is divided as follows.

====================  ==========================================================
Module                Contents
====================  ==========================================================
``sft_model``         plane framing, seeds, windows, fit, collector, result words
                      and the tile records of the interface specification
``template``          lateral shower profile, template table and gains
``gen_cases``         test case generator
``test_model``        tests of the model and of the generated cases
====================  ==========================================================

1.2 Functions
-------------

The main functions of ``sft_model`` are listed below. Beats and result words
are pairs of the last flag and the data word. The fit takes the template as a
list of 256 words, and the gains as integers.

====================  ======================================================
Function              Result
====================  ======================================================
``run``               result words of a whole beat stream
``frame_planes``      planes with sequence number and framing error
``find_seeds``        seed strips of a plane
``make_windows``      windows of a plane
``fit_window``        one cluster for each shower of a window
``collect``           the clusters of a plane that are sent, in order
``window_record``     157-bit window record of a tile
``cluster_record``    44-bit cluster record of a tile
====================  ======================================================

1.3 Lanes and widths
--------------------

The pass takes ``lanes`` (1, 2, 4 or 8). It sums the products of a pass in
groups of ``lanes`` strips and then adds the groups, as the tile does. Every
intermediate value is checked against the signed widths of the fit algorithm
specification, section 5.4. The model raises an error when one does not fit,
so a test that runs clean also shows that the widths hold for its data.

1.4 Events
----------

``run``, ``fit_window`` and ``fit_pass`` take an optional counter that records
how often each limit of the fit was reached. A testbench can use it to see
which limits a case exercises.

=======================  ===========================================================
Event                    Counted when
=======================  ===========================================================
``residual_saturated``   ``e[k]`` was limited to the 16-bit range
``amp_step_saturated``   ``da`` was limited to the 16-bit range
``amp_ceiling``          ``amp'`` was limited to 65,535
``amp_floor``            ``amp'`` was limited to 0
``zero_amp_pass``        a pass of a present shower started with ``amp`` 0
``pos_step_saturated``   ``dpos`` was limited to -16 or 16
``pos_limited``          ``pos'`` was limited to 0 or 127
=======================  ===========================================================

2. Template table
=================

2.1 Profile
-----------

The table holds the lateral profile of an electromagnetic shower, integrated
over each strip. The fraction of the shower's energy to the left of a distance
``x`` strips from its axis is taken as

.. code-block:: text

   F(x) = 1/2 + (c * atan(x / (wc * s)) + (1 - c) * atan(x / (wh * s))) / pi
   s    = 1 + k * angle

which is a narrow core and a wide halo, both widened by the projection of an
inclined shower. The constants are given below.

=========  ======  ============================================
Constant   Value   Meaning
=========  ======  ============================================
``c``      0.80    fraction of the energy in the core
``wc``     0.40    core width at normal incidence, strips
``wh``     1.20    halo width at normal incidence, strips
``k``      0.06    widening for each angle bin
=========  ======  ============================================

A shower of strip ``cell`` and sub-strip position ``sub`` has its axis
``f = sub / 16`` strips to the right of the left edge of its strip. This
matches the start value ``pos = 16 * off + 8``, which is the centre of the
seed strip.

2.2 Entries
-----------

For the strip at ``r`` (-3 to 4) from the shower's strip, the entries are

.. code-block:: text

   Pc(r, f) = F(r + 1 - f) - F(r - f)
   P(r)     = SAT(round(256 * Pc(r, f)), 0, 255)
   D(r)     = SAT(round(1.25 * 256 * (Pc(r, f + 1/2) - Pc(r, f - 1/2))), -128, 127)

``D`` is the change of ``P`` when the shower moves by one strip, from half a
strip left of its position to half a strip right of it, scaled by 1.25 to use
the signed byte. It is positive to the right of the shower and negative to the
left. An excess of energy on the right of the prediction therefore gives a
positive ``Sd`` and a positive ``dpos``, which moves the shower towards the
centre of gravity of the strips. ``P`` reaches 130 and ``|D|`` reaches 123, so
neither limit is met by this table.

3. Gains and convergence
========================

3.1 Gains
---------

The gains below are written into GAIN for every case.

=============  =======  ======
Field          Decimal  Hex
=============  =======  ======
``amp_gain``   224      0xE0
``pos_gain``   40       0x28
GAIN           10,464   0x28E0
=============  =======  ======

A pass with the correct position gives ``amp' = E`` in one step when
``amp_gain = 2**22 / sum(P**2)``, which lies from 214 to 324 over the table.
The gain is limited to 8 bits, so 224 is used, and the remaining error shrinks
by at least a factor of three each pass.

For a small offset of the axis, ``dpos`` matches it when
``pos_gain = 1.25 * 2**20 / sum(D**2)``, which lies from 44 to 127. The first
pass divides by the seed strip, which holds only 30 to 51% of the shower's
energy, so its step is two to three times too large. A gain of 40 keeps that
first step from overshooting by more than a few sixteenths and still closes
the remaining error in the three passes that follow. Both gains were chosen by
sweeping them over single showers and taking the pair with the smallest worst
errors.

3.2 Convergence
---------------

The figures below are for 2,000 single showers without noise, with energies
spread evenly in logarithm from 100 to 30,000 counts, random angle bins and
random sub-strip positions. Errors are taken after the eight pass slots
against the true energy and axis.

================  =======  =================  ====================
Energy (counts)   Showers  Worst amplitude    Worst position
                           error              error (1/16 strip)
================  =======  =================  ====================
100 to 316        370      2.7%               1.18
316 to 1,000      411      1.5%               1.06
1,000 to 3,162    421      1.4%               0.96
3,162 to 10,000   394      1.3%               1.07
10,000 to 30,000  404      1.2%               0.95
================  =======  =================  ====================

Over all showers the amplitude error is -0.29% on average (0.54% RMS) and the
position error is 0.38/16 strip RMS. The largest errors at low energy come
from the rounding of the strips to whole counts.

Because of the reciprocal (fit algorithm specification, section 5.3), the
position step does not grow with the energy. For a given sub-strip offset,
the first step differs by at most 1/16 strip between 100 and 30,000 counts.
Without the reciprocal the step would grow in proportion to the energy and
reach its limit of 16.

4. Test cases
=============

4.1 Generation
--------------

``python3 -m model.gen_cases`` writes every case into ``tests/cases``, and
``python3 -m model.gen_cases --check`` compares the committed files with a
fresh copy and exits with status 1 on any difference, missing file or unknown
case folder. Each case is built from fixed random seeds.

The strips of a plane are built from showers of the profile of section 2.1 at
chosen or random energies and axes, using the angle bin of the shower's own
strip. The energies are summed, Gaussian noise is added where the case asks
for it, and each strip is rounded and limited to the 16-bit range. A few
strips are then set directly, for plateaus, spikes and negative values. Where
a case needs an exact number of windows per plane, the plane is drawn again
until the count is exact, at most 20 times.

4.2 File formats
----------------

Each case is a folder of the files below. Every line is one value in
hexadecimal without a prefix, and no file has a comment line, so
``$readmemh`` reads each directly.

================  ==========================================================
File              Contents
================  ==========================================================
``config.hex``    three lines: THRESHOLD (4 digits), ``amp_gain`` (2 digits),
                  ``pos_gain`` (2 digits)
``template.hex``  256 lines of 16 digits, template word 0 first, for all
                  eight copies
``beats.hex``     one line of 33 digits for each strip beat, in the order the
                  source sends them: bit 128 is ``strip_last`` and bits 127
                  to 0 are ``strip_data``
``results.hex``   one line of 17 digits for each result word, in output
                  order: bit 64 is ``res_last`` and bits 63 to 0 are
                  ``res_data``
``sizes.hex``     two lines of 8 digits: number of beats, number of result
                  words
================  ==========================================================

The cases themselves are described in ypsilanti-SFT Test Cases.

5. Model tests
==============

The tests run with ``python3 -m pytest model`` in about five seconds. Each of
them was seen to fail on a deliberately wrong copy of the model or generator.

===============================  ===============================================
Group                            What is shown
===============================  ===============================================
Arithmetic                       ``RNA`` rounds ties away from zero for both
                                 signs, and the reciprocal table follows its
                                 formula
Seeds and windows                falling plateau, flat top, negative strips and
                                 0xFFFE as -2, unsigned threshold, start clamp
                                 at both ends, pairs at distance 4 and not 5,
                                 greedy pairing, angle bin from the first seed
Framing                          planes of 255, 257 and one beat, and the drop
                                 up to the next ``strip_last``
Fit                              convergence of single showers, position step
                                 against energy, independence from ``lanes``
                                 (1, 2, 4 and 8), partner prediction, widths
                                 with extreme strips, gains and random tables
Collector and words              complete cluster order, the sixteen largest,
                                 header and cluster word layout, tile records
Cases                            the committed cases match the generator, and
                                 each case holds the features it is named for
===============================  ===============================================
