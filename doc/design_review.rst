.. ============================================================================
.. design_review.rst : review findings on the plan and their cover
.. ============================================================================

==============================
ypsilanti-SFT Design Review
==============================

1. Method
=========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below comes
with a concrete failing case that was worked through the plan. The plan was
then changed as stated. The last column names the test, assertion or run that
covers the case. Bench runs are named by their ``+test`` argument, model tests
by their function in the model's test file, and RTL assertions by their unit.

2. First review
===============

The first review produced the findings below.

====  ===================================================  ========  =====================================================  ==========================================
No.   Failing case                                         Severity  Fix                                                    Covered by
====  ===================================================  ========  =====================================================  ==========================================
R1    Contexts loaded together finish together, so a       high      The result FIFO holds 16 clusters, the most a tile     tile assertion on FIFO overflow,
      column can finish 64 clusters in 64 cycles. A                  can finish in one 128-cycle fit period.                runs ``burst`` and ``workload``
      4-entry result FIFO overflows, a cluster is lost
      and the plane never closes.
R2    A position step that scales with the amplitude       high      The position step is also multiplied by a              model test of convergence from 100 to
      overshoots for large showers and barely moves for              reciprocal of the amplitude from an 8-entry table.     30,000 counts, run ``basic``
      small ones.
R3    Rounding every product and partial sum makes the     medium    Products and sums are exact, and each step is          ``make sim-lanes2`` (every run at two
      result depend on ``LANES``.                                    rounded and limited once after its gain multiply.      lanes), model test of lane independence
R4    A credit returned when a window moves from the       medium    One credit is returned per window, when its fit ends   dispatcher assertion on ten windows a
      buffer into a context lets the dispatcher overfill             and its context is released.                           tile, run ``burst``
      a tile.
R5    Fits finish in bursts, so a throughput window of     medium    The figure is counted over whole 128-cycle fit         run ``workload``
      whole rotations reads 486 to 516 on a correct                  periods, on planes that are a whole number of them.
      block.
R6    ``rst_n`` alone during a template write left         high      Each reset is synchronized into the other domain.      runs ``reset_clk``, ``reset_apb`` and
      ``pready`` low, and ``presetn`` alone stopped the              Accesses that need the ``clk`` domain end with         ``reset_both``
      fit domain in mid-plane.                                       ``pslverr`` while it is in reset, the ``clk`` side
                                                                     ignores the ``pclk`` side while that is in reset,
                                                                     and ``presetn`` alone lets planes in progress finish.
R7    Framing by beat count misframed every later plane    high      ``strip_last`` ends a plane, missing strips are        run ``framing``
      after a reset in mid-plane or a plane of 255 or                zero, and a plane without it is closed after 256
      257 beats.                                                     beats and the source resynchronized.
R8    A plane without seeds, or with windows returned      high      A bank closes when the count has arrived and equals    run ``empty``
      before its count, never closed its bank.                       the returns, checked in every cycle.
R9    A run bit toggled within a drain gave a              medium    Configuration writes are accepted only while stopped   run ``run_toggle``
      configuration that depended on APB timing.                     and idle, and one copy is taken per run.
R10   Gated registers saw no edge during reset and kept    medium    The clock-gate wrapper opens the gate during reset.    four-state check ``make sim-xcheck``,
      stale state.                                                                                                          gate-level runs of the tile's sign-off
R11   A clock trunk tapping each tile row in turn put      high      One trunk to mid-height, then equal arms to all        flat timing, run 019: the eight tile
      the north row 130 ps after the south row.                      eight tile clock pins, within 10 ps.                   clock pins within 4.7 ps at SS
R12   500 ps at the top plus 350 ps in a tile exceeds      medium    Planned 280 ps in the tile and 280 ps to the tile      flat timing, run 019: 543 ps at the
      the block's 595 ps insertion limit.                            pins.                                                  latest register
R13   The spine width left out the strip buffers.          medium    The buffers face each other across a 45 um central     floorplan check in ``make ci``, run 014
                                                                     band, and the spine is 82 um wide.
R14   Feeding the tile's IR run along whole straps hid     medium    The tile's drop is computed with feeds at the top's    run 022: tile 0.70% fed at the M6
      the drop between the top's strap crossings.                    M6 crossings, at no less than the assumed power.       crossings, block 1.05%
R15   A core sized for 10% growth misses 58% on the        medium    The core is sized for 20% growth, and utilization is   routed tile, run 016: 59.1%, held by
      routed tile.                                                   measured on the routed tile.                           the floorplan check in ``make ci``
====  ===================================================  ========  =====================================================  ==========================================

3. Second review
================

A second reading of the plan against the requirements gave the cases below.

====  ===================================================  ========  =====================================================  ==========================================
No.   Failing case                                         Severity  Fix                                                    Covered by
====  ===================================================  ========  =====================================================  ==========================================
S1    Strips 100, 900, 300, 300, 100 at a threshold of     medium    A rise flag carried along the scan requires the        model test of the falling plateau,
      200 made the second 300 a seed, although the                   nearest unequal strip to the left to be lower.         run ``basic``
      plateau is entered from 900.
S2    Strips were not defined as signed, so a noise        high      Strips are signed two's complement, the threshold      model test of negative strips,
      value of -2 (0xFFFE) read as 65,534 and filled the             and amplitudes unsigned.                               run ``basic``
      sixteen places of every plane.
S3    A configuration write in the first APB access        medium    Configuration writes also need the register file's     run ``apb``
      after run is set passed the status check and was               own run bit at 0.
      silently ignored by the run.
S4    At two lanes an empty plane could be sent before     medium    Banks are sent strictly in plane order.                run ``lanes`` in ``make sim-lanes2``
      the dense plane that preceded it.
S5    After ``rst_n`` alone in mid-plane, the tail of      high      Beats are dropped up to and including the next         runs ``reset_clk``, ``reset_cut`` and
      the plane was fitted as a new plane, 800 strips                ``strip_last`` when run is set as the ``clk`` reset    ``framing``
      too low.                                                       ends, and at the next start after ``rst_n`` alone
                                                                     cut a plane or a drop.
S6    Both strip buffers were oriented with their pins     medium    The west strip buffer is placed MY and the east one    floorplan check in ``make ci``
      away from the peak finder.                                     R0, so both pin edges face it.
====  ===================================================  ========  =====================================================  ==========================================

4. Closure review
=================

A reading of the signed-off design before hand-off found the rules below
missing or too loose in the specification. Each was fixed in the
ypsilanti-SFT Interface Specification and given a test. No case failed on
the RTL, and no RTL was changed for them.

====  ===================================================  ========  =====================================================  ==========================================
No.   Failing case                                         Severity  Fix                                                    Covered by
====  ===================================================  ========  =====================================================  ==========================================
C1    A ``pclk`` reset synchronizer whose first stage      medium    The register file leaves reset at the second rising    run ``reset_apb``: a read waiting
      kept its value through ``presetn`` released the                ``pclk`` edge after the release, and a waiting         through the release ends at the third
      register file one edge early, and no rule said                 access ends at the third (section 4.2).                edge, which kills the mutant
      which edge is the first.
C2    A template SRAM's chip enable stuck at 1 took        medium    A copy is enabled only for its tile's row reads and    run ``apb``: a word written to each
      every APB write to any copy, because the write                 for TPL_CMD accesses to it, and a write to one copy    copy alone is read back from each,
      enable is shared, and no rule said when the                    leaves the other seven unchanged (section 6.5).        which kills the mutant
      enable may be high.
C3    An address with a low bit set, such as 0x009,        low       Only the eleven word addresses are in the map, and     run ``apb``: a read and a write at 242
      could alias THRESHOLD without breaking any                     every other address ends in its first access cycle     unmapped addresses, with the registers
      stated rule.                                                   with ``pslverr``, reads zero and changes nothing       read back
                                                                     (sections 6.2 and 6.3).
C4    A counter that saturated at 0xFFFFFFFF, or a read    low       The counters and the plane sequence number count       ``make sim-wrap``, which fails on
      that mixed two halves of a wrapping count, met                 modulo their width, and a read returns one value the   saturating counters
      the register description.                                      counter held (sections 6.2 and 7.2).                   (``make sim-wrap-fault``)
C5    After ``run`` set and cleared back to back, or set   medium    At most one plane starts, it is received and sent,     run ``run_toggle``
      just before ``presetn``, the ``clk`` domain could              and no second plane starts (section 8).
      start a plane after the bench's copy of ``run``
      had fallen, and no rule allowed or forbade it.
====  ===================================================  ========  =====================================================  ==========================================
