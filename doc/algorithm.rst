.. ============================================================================
.. algorithm.rst : bit-exact fit algorithm of ypsilanti-SFT
.. ============================================================================

===========================================
ypsilanti-SFT Fit Algorithm Specification
===========================================

1. Scope
========

The block finds showers in a plane of 2,048 strips and fits the position and
amplitude of each one against a template of its lateral profile. The
arithmetic below is exact. The reference model computes it, and the RTL must
give the same bits for every input, at both accepted values of ``LANES``.

2. Notation
===========

All values are integers. ``x[k]`` is a strip, signed 16 bits. Two operators
are used.

``RNA(v, n)``
   Division of ``v`` by ``2**n`` (``n`` at least 1), rounded to nearest with
   ties away from zero: ``sign(v) * floor((abs(v) + 2**(n-1)) / 2**n)``. In
   two's complement this equals ``(v + 2**(n-1) - (1 if v < 0 else 0)) >> n``
   with an arithmetic shift.

``SAT(v, lo, hi)``
   ``v`` limited to the range ``lo`` to ``hi``.

Products and sums are exact. Only the named operations round or limit.

3. Seeds
========

3.1 Local maxima
----------------

Strips outside the plane (index -1 and 2,048) are zero. A rise flag is
carried from strip to strip:

``rise(-1) = 0``
``rise(i) = 1 if x[i] > x[i-1]``, ``0 if x[i] < x[i-1]``, and ``rise(i-1)`` if
they are equal.

Strip ``i`` is a seed when all of the following hold:

* ``x[i] > THRESHOLD``, comparing the signed strip with the unsigned
  threshold,
* ``x[i] > x[i+1]``,
* ``rise(i) = 1``, so the nearest unequal strip to its left is lower.

A flat top entered from below gives one seed, at its right end. A plateau
entered from a higher strip gives none.

3.2 Windows
-----------

Seeds are taken in increasing strip order. The first seed not yet used,
``p1``, opens a window. If the next seed ``p2`` exists and ``p2 - p1 <= 4``,
both form a two-seed window and are used. Otherwise ``p1`` is fitted alone.

===========  ==============================================
Field        Value
===========  ==============================================
``start``    ``SAT(p1 - 3, 0, 2040)``
``off_a``    ``p1 - start``
``off_b``    ``p2 - start`` for a pair, else 0
``strips``   ``x[start]`` to ``x[start + 7]``
``number``   windows of the plane before this one
===========  ==============================================

Both offsets lie from 0 to 7.

4. Template table
=================

Each copy of the table has 256 words of 64 bits. A word gives four strips of
one half of the profile.

============  =================================================
Bits          Field
============  =================================================
16q+7:16q     profile ``P`` of strip ``q``, unsigned, in 1/256
16q+15:16q+8  derivative ``D`` of strip ``q``, signed
============  =================================================

The word address is ``{angle[2:0], sub[3:0], half}``. The angle bin is bits
10 to 8 of ``p1``, the first seed's plane strip. ``sub`` is the sub-strip
position of the shower (section 5.1). Half 0 holds the strips at ``r = q - 3``
from the shower's strip (-3 to 0), and half 1 those at ``r = q + 1`` (1 to 4).
``P(r)`` and ``D(r)`` are 0 for any other ``r``.

5. Fit
======

5.1 State
---------

A window has one shower (A) or two (A and B). Each shower has:

=========  ============  ===================================================
Name       Width         Meaning
=========  ============  ===================================================
``pos``    7, unsigned   position in 1/16 strip from window strip 0
``amp``    16, unsigned  amplitude
``pred``   8 x 16        the shower's last prediction for each window strip
=========  ============  ===================================================

The shower's strip is ``cell = pos >> 4`` and its sub-strip position is
``sub = pos & 15``. At the start, ``pos = 16 * off + 8`` (the centre of the
seed strip), ``amp = x[off]`` (positive, because it exceeds the threshold),
and ``pred`` is zero. For a single-seed window, shower B has ``amp = 0`` and
``pred = 0`` throughout.

5.2 Passes
----------

A fit has eight pass slots, 0 to 7. Even slots serve shower A and odd slots
shower B. A slot of an absent shower B changes nothing. Every fit therefore
takes the same time, and each shower gets four passes.

A pass for shower ``s``, whose partner is ``t``, computes for each window
strip ``k`` from 0 to 7, with ``r = k - cell_s``:

.. code-block:: text

   p[k]    = P(r)                                  unsigned 8 bits
   d[k]    = D(r)                                  signed 8 bits
   q[k]    = RNA(amp_s * p[k], 8)                  fits 16 bits unsigned
   e[k]    = SAT(x[k] - q[k] - pred_t[k], -32768, 32767)
   Sp      = sum over k of e[k] * p[k]             exact
   Sd      = sum over k of e[k] * d[k]             exact

``pred_t`` is the partner's stored prediction. The pass then stores ``q`` as
``pred_s``, and updates the shower:

.. code-block:: text

   da      = SAT(RNA(Sp * amp_gain, 14), -32768, 32767)
   amp'    = SAT(amp_s + da, 0, 65535)
   dpos    = SAT(RNA(Sd * pos_gain * T[m], 16 + lead), -16, 16)   (0 if amp_s = 0)
   pos'    = SAT(pos_s + dpos, 0, 127)

``amp_gain`` and ``pos_gain`` are the unsigned 8-bit fields of GAIN. Both
steps use the amplitude from before the pass.

5.3 Reciprocal
--------------

The position step is scaled by the reciprocal of the amplitude, so that its
size does not grow with the shower's energy. ``lead`` is the index of the
highest set bit of ``amp_s`` (0 to 15). ``m`` is the three bits below it,
``m = ((amp_s << 3) >> lead) & 7``, which are zero-filled for small
amplitudes. ``T[m] / 256 / 2**lead`` approximates ``1 / amp_s``.

=====  ===  ===  ===  ===  ===  ===  ===  ===
m      0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
T[m]   255  228  205  186  171  158  146  137
=====  ===  ===  ===  ===  ===  ===  ===  ===

``T[m]`` is ``2048 / (8 + m)`` rounded to nearest, with ``T[0]`` limited to
255 to fit eight bits.

5.4 Widths
----------

The widths below hold every value exactly. ``LANES`` only changes how many
strips are processed in a cycle. Products and sums are kept at full width,
and each step is rounded and limited once, so the result does not depend on
``LANES``.

================================  ==================
Value                             Signed width
================================  ==================
``x[k] - q[k] - pred_t[k]``       19
``e[k] * p[k]``, ``e[k] * d[k]``  25
``Sp``, ``Sd``                    28
``Sp * amp_gain``                 37
``Sd * pos_gain * T[m]``          45
================================  ==================

6. Clusters
===========

After slot 7, each shower gives a cluster with its ``amp`` and its plane
position ``16 * start + pos``, which fits in 15 bits. The collector keeps the
sixteen largest clusters of each plane in the order of the interface
specification, section 7.3.

7. Throughput
=============

At ``LANES`` strips a cycle, a pass takes ``8 / LANES`` cycles. The eight
contexts of a tile are served in turn, so each context gets a pass every
``64 / LANES`` cycles and a fit takes ``512 / LANES`` cycles (128 at four
lanes). A tile holding eight fits completes one every ``64 / LANES`` cycles on
average, so eight tiles complete one fit every two cycles at four lanes. The sustained figure is counted over whole 128-cycle fit
periods, because contexts that are loaded together finish together.
