.. ============================================================================
.. interface.rst : ports, registers and handshakes of ypsilanti-SFT
.. ============================================================================

=====================================
ypsilanti-SFT Interface Specification
=====================================

1. Block
========

ypsilanti-SFT receives the strips of one calorimeter plane on a 128-bit
stream, fits a lateral shower shape to every seed that it finds, and sends
the sixteen largest clusters of each plane on a 64-bit result link. It is
controlled over APB3. Everything that can be seen at the ports and registers
of the block is given here. The fit arithmetic is given in the fit algorithm
specification, and the floorplan and clocking in the design plan.

All multi-bit fields are little-endian: bit 0 is the least significant bit,
and element 0 of a packed array occupies the lowest bits.

2. Clocks and modes
===================

The block has two clocks. They are asynchronous to each other.

============  =============  ================  ==============================================
Clock port    ``func``       ``shift``         Registers
============  =============  ================  ==============================================
``clk``       888.9 ps       10 ns             tiles, peak finder, dispatcher, collector, SRAMs
``pclk``      10 ns          10 ns             APB register file
============  =============  ================  ==============================================

In ``func``, ``clk`` runs at 888.9 ps (800 ps in the 1.25 GHz grade) and
``pclk`` at 10 ns, in any phase. Other periods are not specified.

The mode is set by two static inputs.

=============  ===========  ===========  ============================================
Input          ``func``     ``shift``    Effect
=============  ===========  ===========  ============================================
``test_mode``  0            1            reset synchronizers pass their port directly
``scan_en``    0            1            scan flops shift, clock gates are forced on
=============  ===========  ===========  ============================================

3. Block ports
==============

The strip input, APB, clocks, resets and test inputs are on the south edge.
The result link and scan outputs are on the north edge.

====================  =====  =====  ======  ==================================================
Port                  Dir    Width  Clock   Description
====================  =====  =====  ======  ==================================================
``clk``               in     1              fit clock
``rst_n``             in     1      async   ``clk`` domain reset, active low
``pclk``              in     1              APB clock
``presetn``           in     1      async   ``pclk`` domain reset, active low
``strip_valid``       in     1      clk     a beat is offered
``strip_ready``       out    1      clk     the block takes the beat
``strip_data``        in     128    clk     eight strips, strip 8b+k in bits 16k+15 to 16k
``strip_last``        in     1      clk     the beat is the last of its plane
``psel``              in     1      pclk    APB select
``penable``           in     1      pclk    APB access phase
``pwrite``            in     1      pclk    APB write
``paddr``             in     12     pclk    APB byte address
``pwdata``            in     32     pclk    APB write data
``prdata``            out    32     pclk    APB read data
``pready``            out    1      pclk    APB transfer ends
``pslverr``           out    1      pclk    APB transfer refused
``res_valid``         out    1      clk     a result word is offered
``res_ready``         in     1      clk     the receiver takes the word
``res_data``          out    64     clk     result word
``res_last``          out    1      clk     the word is the last of its plane
``test_mode``         in     1      static  test mode
``scan_en``           in     1      static  scan shift enable
``scan_in``           in     13     clk     scan chain inputs (12 on ``pclk``)
``scan_out``          out    13     clk     scan chain outputs (12 on ``pclk``)
====================  =====  =====  ======  ==================================================

Both streams use valid/ready. A word moves in a cycle where valid and ready
are both high. Valid, once raised, must stay high with its data unchanged
until the word moves. ``strip_ready`` follows section 5.2.

4. Resets
=========

4.1 Reset behaviour
-------------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-stage synchronizer of
its own domain. The released ``clk`` reset then passes two more registered
stages before it reaches the spine units and the tiles, so every unit leaves
reset in the same cycle. All other registers have synchronous resets.

While a domain is in reset, none of its ports accepts a transfer.
``strip_ready`` falls as soon as ``rst_n`` falls, not at a ``clk`` edge, and
``res_valid`` is low from the third ``clk`` edge. Both stay low until the
domain leaves reset. ``pready`` is low from the first ``pclk`` edge after
``presetn`` falls.

Each reset is synchronized into the other domain as a status bit, which takes
two cycles of the receiving clock. A reset of one domain alone keeps every
register of the other domain, which reacts only through that status. The
template memories keep their contents through either reset.

================================  ===========================================================================
Event                             Behaviour
================================  ===========================================================================
``rst_n`` alone                   The ``clk`` domain is cleared. Planes in progress, windows in the tiles and
                                  results not yet sent are lost. Every APB access that needs the ``clk`` domain
                                  (section 6.3) ends at once with ``pslverr``, including one that is already
                                  waiting. The register file keeps its contents, including ``CTRL.run``.
After ``rst_n``                   The ``clk`` domain takes the configuration again at the next start, and the
                                  plane sequence number restarts at 0. Before it receives a plane, the domain
                                  drops strip beats up to and including the next beat with ``strip_last`` in two
                                  cases, so that the tail of an interrupted plane is never fitted as a plane of
                                  its own. The first is a run bit that the domain sees set, after its
                                  synchronizer, in its first cycle out of reset. The second is an ``rst_n`` that
                                  fell while a plane was being received or beats were being dropped. That drop
                                  comes when run next starts, whether or not run was cleared around the reset,
                                  and ``presetn`` alone in between keeps it. A reset of both domains together
                                  clears it: one reset falls before the other domain has left reset (section
                                  4.2). If it falls within two ``pclk`` cycles of that moment, the drop may or
                                  may not come. While the drop waits for run, ``strip_ready`` is low and
                                  STATUS reads ``active`` 0 and ``idle`` 1. During the drop ``strip_ready`` is
                                  high and STATUS reads ``active`` 1 and ``idle`` 0.
``presetn`` alone                 The register file is cleared, so ``CTRL.run`` reads 0. The ``clk`` domain
                                  ignores requests from the ``pclk`` domain while it is in reset, and treats the
                                  run bit as cleared: it finishes the plane being received and all work in
                                  flight, sends their results, and then stops. Its configuration copy is kept.
Both together                     Both domains are cleared.
================================  ===========================================================================

A reset can fall at the ``pclk`` edge at which an APB transfer would end.
With ``presetn``, the transfer may end at that edge or be abandoned, and
which of the two happens is not defined, because ``presetn`` is asserted
asynchronously and ``pready`` falls with it. The register file is cleared in
either case, so the master must treat the transfer as abandoned. With
``rst_n`` alone, the transfer ends as it would without the reset. ``rst_n``
reaches the register file only through its status bit, so an access that
needs the ``clk`` domain is refused no earlier than the third ``pclk`` edge
after ``rst_n`` falls.

4.2 Minimum reset length
------------------------

Each reset must be held low for at least 100 ns, which is ten ``pclk``
cycles and 112 ``clk`` cycles in ``func``. That covers the two-stage
synchronizer of the own domain and the two further ``clk`` stages, the
two-stage synchronizer of the status into the other domain, and the return
of the four-phase handshake of section 6.3 to its idle state. In ``shift``
the reset synchronizers are bypassed and the tester drives the resets
directly.

The first transfer after a reset ends may start in the first cycle after the
release has passed the synchronizer. For ``presetn`` that cycle is exact.
Counting the rising edges of ``pclk`` from the release, the register file
leaves reset at the second edge, so ``pready`` is low up to that edge and an
access that is waiting when ``presetn`` is released ends at the third edge,
with ``pready`` high in the cycle before it. The first APB access that needs
the ``clk`` domain after ``rst_n`` ends is refused with ``pslverr`` until
the status of section 4.1 shows the domain out of reset (two ``pclk`` cycles
after the ``clk`` domain leaves reset).

5. Strip input
==============

5.1 Strip format
----------------

A strip is a 16-bit signed two's complement energy after pedestal
subtraction, from -32,768 to 32,767. Noise below the pedestal gives small
negative values. The threshold and the fitted amplitudes are unsigned.

5.2 Plane framing
-----------------

A plane is 2,048 strips in 256 beats. A plane is received into one of two
strip buffers, alternating between planes, while the other buffer can still
be scanned.

* Beat ``b`` of a plane holds strips ``8b`` to ``8b + 7``.
* A beat with ``strip_last`` ends the plane. A plane that ends before beat 255
  is complete, and its missing strips count as zero. It sets the framing error
  of the plane.
* If beat 255 arrives without ``strip_last``, the plane is closed after it and
  its framing error is set. The beats that follow are accepted and dropped up
  to and including the next beat with ``strip_last``. The plane after that is
  received normally.
* A plane whose beat 255 carries ``strip_last`` is a normal plane.

``strip_ready`` is high when the run is active, a strip buffer is free for the
plane being received (or beats are being dropped), and the ``clk`` domain is
out of reset. Once the run bit is cleared, ``strip_ready`` falls at the next
plane boundary and stays low. Clearing run, or ``presetn``, while beats are
dropped lets the drop run to the next beat with ``strip_last``.
``strip_ready`` stays high and STATUS reads ``active`` 1 until then. A strip
buffer becomes free when the scan of its plane has ended.

6. APB register file
====================

6.1 Transfers
-------------

The register file is an APB3 slave on ``pclk``. A transfer has a setup phase
(``psel`` high, ``penable`` low) and an access phase (``penable`` high). Local
registers answer in the first access cycle. Accesses that need the ``clk``
domain hold ``pready`` low until it answers (section 6.3). ``pslverr`` is
valid with ``pready``. A refused write changes nothing, except that a
TPL_CMD write that ``rst_n`` ends with ``pslverr`` may already have written
its word. A refused read returns zero.

6.2 Register map
----------------

The registers are listed below. Addresses are byte addresses on the twelve
bits of ``paddr``, and every bit that is not listed reads 0 and ignores
writes. Only the eleven word addresses of the table are in the map. An
address whose two low bits are not zero (0x001 to 0x003 above each register)
and every address from 0x02C to 0xFFF are not.

=======  ============  ====  ==================================================================
Offset   Name          Type  Fields
=======  ============  ====  ==================================================================
0x000    CTRL          RW    [0] ``run``
0x004    STATUS        RO    [0] ``active``: the ``clk`` domain holds a run,
                             [1] ``idle``: no plane, window or result in flight (0 while
                             beats are dropped, 1 while the ``clk`` domain is in reset),
                             [2] ``fit_reset``: the ``clk`` domain is in reset
0x008    THRESHOLD     RW    [15:0] seed threshold, unsigned
0x00C    GAIN          RW    [7:0] ``amp_gain``, [15:8] ``pos_gain``, both unsigned
0x010    TPL_ADDR      RW    [7:0] word address, [10:8] copy (tile number), [16] ``all``: a
                             write goes to all eight copies
0x014    TPL_DATA0     RW    [31:0] bits 31 to 0 of the template word
0x018    TPL_DATA1     RW    [31:0] bits 63 to 32 of the template word
0x01C    TPL_CMD       WO    [0] ``write``: write TPL_DATA to the addressed copy or copies,
                             [1] ``read``: read the addressed copy into TPL_DATA,
                             [2] ``next``: then add 1 to the word address, wrapping at 255.
                             ``next`` alone only adds 1. A command with no bit set changes
                             nothing.
0x020    PLANES        RO    [31:0] planes received since the ``clk`` reset
0x024    WINDOWS       RO    [31:0] windows dispatched since the ``clk`` reset
0x028    FRAME_ERRORS  RO    [31:0] planes with a framing error since the ``clk`` reset
=======  ============  ====  ==================================================================

After ``presetn``, every RW register reads 0. A word written to TPL_CMD with
both bits set performs the write and then the read.

PLANES, WINDOWS and FRAME_ERRORS count modulo 2\ :sup:`32`, so the count
after 0xFFFFFFFF is 0. PLANES and FRAME_ERRORS count a plane from the second
``clk`` cycle after its closing beat is taken. A read returns the value that
the counter holds in the ``clk`` cycle in which the request is taken. A read
during a wrap therefore returns 0xFFFFFFFF or 0, and never a mix of the two.

6.3 Access rules
----------------

The configuration registers are THRESHOLD, GAIN, TPL_ADDR, TPL_DATA0,
TPL_DATA1 and TPL_CMD. A write to one of them is accepted only when
``CTRL.run`` is 0 in the register file itself, and STATUS reads ``active`` 0,
``idle`` 1 and ``fit_reset`` 0. Otherwise it ends with ``pslverr``. Checking
the register file's own run bit closes the window between setting run and the
status showing it, so a configuration write in the first access after run is
set is refused.

CTRL, STATUS and the configuration registers are read locally at any time.

A write to TPL_CMD and a read of PLANES, WINDOWS or FRAME_ERRORS need the
``clk`` domain. An access
to them is carried as a request on a four-phase handshake: the ``pclk`` side
raises the request with the operation, the ``clk`` side performs it and raises
the acknowledge with any read data, the ``pclk`` side ends the transfer and
drops the request, and the ``clk`` side drops the acknowledge. Such an access
ends at once with ``pslverr`` while STATUS reads ``fit_reset`` 1, and a waiting
access also ends with ``pslverr`` when ``fit_reset`` rises. After a ``clk``
reset, the ``clk`` side takes no request until it has seen the request low.

A template access reaches the SRAMs through a multiplexer that the ``clk``
domain switches to APB only while it is stopped and idle, so a template access
never meets a fit on the same SRAM. A template access is refused as above at
other times. PLANES, WINDOWS and FRAME_ERRORS can be read at any time.

A write to a RO register, and any access to an address that is not in the
map, ends with ``pslverr`` in its first access cycle, reads zero and changes
no register. TPL_CMD reads 0.

6.4 Run control
---------------

The ``clk`` domain takes one copy of THRESHOLD and GAIN when it sees ``run``
set while it is stopped and idle. The copy is kept unchanged until the run
ends. Setting ``run`` while the domain is stopped starts reception at once,
and the first beat taken is beat 0 of a plane unless a drop of section 4.1
comes first. ``strip_ready`` rises within five ``clk`` cycles after the
write that sets ``run`` ends. Setting ``run`` while the domain is stopped
but not idle starts reception at once with the configuration copy of the
last run. Clearing ``run`` lets the plane being received and all work in
flight finish, and ``strip_ready`` falls from the next plane boundary.
STATUS then reads ``active`` 0 and, once the last result has been sent,
``idle`` 1. Setting ``run`` again before ``active`` reads 0 resumes the same
run with the same configuration copy.

6.5 Template memories
---------------------

Each tile reads its own copy of the template from a 256 x 64 SRAM. The chip
enable of a copy is high only in the cycles listed below, and low in every
other cycle to save the SRAM's read power.

* A cycle in which its tile reads a template row.
* The cycle in which a TPL_CMD write to that copy is performed. A write with
  ``all`` set addresses every copy.
* The cycle in which a TPL_CMD read of that copy is performed.

The write enable is shared by the copies, so a copy is written only through
its own chip enable. A write to one copy leaves the other seven unchanged.

7. Result link
==============

7.1 Plane results
-----------------

Every plane that was received produces one header word and up to sixteen
cluster words. ``res_last`` is high on the last word of the plane, which is
the header when the plane has no cluster. Planes are sent in the order in
which they were received, whatever the order in which their fits finish.

7.2 Header word
---------------

=======  =====================================================
Bits     Field
=======  =====================================================
15:0     plane sequence number, from 0 after the ``clk`` reset, modulo
         2\ :sup:`16`
26:16    number of windows in the plane (0 to 1,024)
31:27    number of cluster words that follow (0 to 16)
32       framing error of the plane
63:33    zero
=======  =====================================================

7.3 Cluster word
----------------

Each shower of each window gives one cluster. The cluster words of a plane
are its sixteen largest clusters, in the order given below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
15:0     fitted amplitude, unsigned
30:16    fitted position in 1/16 strip from strip 0 of the plane
31       zero
41:32    window number in the plane, from 0 in scan order
42       shower: 0 for the first seed, 1 for the second
63:43    zero
=======  ==========================================================

Clusters are ordered by amplitude, largest first. Equal amplitudes are
ordered by position, lowest first, then by window number, lowest first, then
by shower. The order is complete, so the output does not depend on the order
in which the tiles finish.

8. Where requests meet
======================

The following cases can meet on one address or resource. The outcome of each
is fixed.

===================================  ===========================================================================
Case                                 Outcome
===================================  ===========================================================================
APB template access and a tile on    Cannot meet: the multiplexer is switched to APB only while the ``clk``
one template SRAM                    domain is stopped and idle, and template accesses are refused otherwise.
Two clusters of one bank in a cycle  Both are inserted in the same cycle. The result is the same as for either
                                     order, because the cluster order is complete.
Two clusters of equal key            Possible only for equal amplitude, position, window and shower, which
                                     cannot happen for two distinct clusters of a plane.
Credit return and window dispatch    The dispatcher adds the returned credit and subtracts the sent window in
to one tile in the same cycle        the same cycle. A tile never holds more than ten windows.
Tiles with credit in the same cycle  The dispatcher picks the first tile with credit after the last one served,
                                     in the order 0 to 7. After ``rst_n``, tile 0 is served first, and the turn
                                     runs on across planes.
``run`` set and cleared              The ``clk`` domain acts on the synchronized level. A pulse shorter than the
                                     synchronizer may be missed. Configuration writes are refused from the
                                     write that sets ``run`` until STATUS reads stopped and idle again.
``run`` set and cleared in back-to-  ``run`` is high for two ``pclk`` cycles, longer than the synchronizer, so the
back writes                          ``clk`` domain takes the configuration and starts the run. It can take beat 0
                                     of one plane before it sees ``run`` cleared, and that plane is then received
                                     and sent before ``strip_ready`` falls. No second plane starts.
``run`` set in the last ``pclk``     The register file clears ``run`` at the first ``pclk`` edge after ``presetn``
cycle before ``presetn`` falls       falls. The ``clk`` domain can still start the run and take one plane, which is
                                     received and sent as section 4.1 gives for ``presetn`` alone. No second plane
                                     starts.
Reset of one domain during a         The transfer ends with ``pslverr`` (``rst_n``), or is abandoned with the
transfer between clocks              register file (``presetn``). The handshake returns to idle before either
                                     reset can end, given the minimum length of section 4.2. A reset that falls
                                     at the edge that ends the transfer is given in section 4.1. A TPL_CMD write
                                     ended by ``rst_n`` may have been performed, and TPL_ADDR is not advanced.
Two closed banks                     The bank of the older plane is sent first.
===================================  ===========================================================================

9. Fit tile ports
=================

The fit tile ``sft_tile`` is a hard macro. Its ports are given for the west
column, where the spine edge is the east edge. Every port is registered inside
the tile.

======================  =====  =====  ==========  ==========================================================
Port                    Dir    Width  Edge        Description
======================  =====  =====  ==========  ==========================================================
``clk``                 in     1      spine       fit clock
``rst_n``               in     1      spine       synchronous reset from the spine, active low
``scan_en``             in     1      spine       scan shift enable
``win_valid``           in     1      spine       a window for this tile
``win_data``            in     157    spine       window record (section 9.1)
``win_credit``          out    1      spine       one window has finished and its context is free
``tpl_rd``              out    1      spine       template SRAM chip enable
``tpl_addr``            out    8      spine       template word address
``tpl_data``            in     64     spine       template SRAM read data
``cfg_amp_gain``        in     8      spine       amplitude gain, static while running
``cfg_pos_gain``        in     8      spine       position gain, static while running
``chain_in_valid``      in     1      south       cluster slot from the tile to the south
``chain_in_data``       in     44     south       cluster record (section 9.2)
``chain_out_valid``     out    1      north       cluster slot to the tile to the north
``chain_out_data``      out    44     north       cluster record
``scan_in``             in     4      south       scan chain inputs
``scan_out``            out    4      north       scan chain outputs
======================  =====  =====  ==========  ==========================================================

9.1 Window record
-----------------

=========  ========  ==================================================
Bits       Field     Description
=========  ========  ==================================================
127:0      strips    eight signed strips, strip k of the window in 16k+15:16k
128        pair      the window has two seeds
131:129    off_a     offset of the first seed in the window
134:132    off_b     offset of the second seed, zero for a single seed
145:135    start     plane strip of window strip 0
146        tag       plane tag, the plane sequence number's bit 0
156:147    number    window number in the plane
=========  ========  ==================================================

9.2 Cluster record
------------------

=========  ========  ==================================================
Bits       Field     Description
=========  ========  ==================================================
15:0       amp       fitted amplitude
30:16      position  fitted position in 1/16 strip from strip 0
40:31      number    window number
41         shower    0 for the first seed, 1 for the second
42         last      the last cluster of its window
43         tag       plane tag
=========  ========  ==================================================

9.3 Credits
-----------

Each tile holds ten windows: eight in fit contexts and two in an input
buffer. After reset the dispatcher holds ten credits for each tile. It sends a
window only to a tile with a credit, and takes one credit for it. The tile
pulses ``win_credit`` for one cycle when a fit ends and its context is
released, exactly once for each window, and never when a window moves from
the buffer into a context.

9.4 Result chain
----------------

A chain slot carries at most one cluster. Each cycle, a tile passes a valid
slot from the south on to the north. When the slot from the south is empty,
the tile fills it from its own result FIFO, which holds sixteen clusters. The
north tile of each column delivers to the collector, which takes both columns
every cycle, so the chain never stops.
