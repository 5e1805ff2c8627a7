.. ============================================================================
.. verification.rst : top-level testbench runs and checks of ypsilanti-SFT
.. ============================================================================

==================================
ypsilanti-SFT Top-Level Testbench
==================================

1. Testbench
============

The testbench ``sft_tb`` (``tb/sft_tb.sv``) instantiates ``sft_top`` once as
``dut`` and drives it only through its ports. It is written from the
ypsilanti-SFT Interface Specification and the ypsilanti-SFT Fit Algorithm
Specification, and takes every expected result word from the generated test
cases in ``tests/cases``, which it reads with ``$readmemh``. It overrides no
parameter, writes no file and uses no DPI. The same sources run in Verilator
(``--binary --timing``) and in the project's four-state simulator.

The bench is made of the parts below.

=========================  ====================================================================
Part                       Function
=========================  ====================================================================
strip source               offers the beats of queued planes, with optional random gaps, can
                           stop after a given beat of a given plane, and can be restarted at
                           the next plane boundary
result sink                holds ``res_ready`` high, low, or in random runs of both
scoreboard                 compares every result word with the case, ``res_last`` included
APB master                 queued APB3 transfers, back to back where they are queued together,
                           and a transfer that waits in its access phase through ``presetn``
``sft_tb_stream_check``    valid/ready rules of one stream (strip and result)
``sft_tb_reset_check``     ports closed while their domain is in reset
``sft_tb_apb_check``       completion rules of the register file
``sft_tb_pkg``             register map and failure reporting
=========================  ====================================================================

All ports are sampled and driven by clocked processes without timing
controls. Verilator resumes a task that waits on a clock edge after the
design's registers have moved and applies the task's nonblocking assignments
at once, so tasks only queue work for these processes and wait for it.

2. Clocks and resets
====================

The clocks and resets are set as listed below.

============  ===================================================================
Signal        Setting
============  ===================================================================
``clk``       period from ``+period_ns`` (0.8889 ns by default), rounded to 1 ps
``pclk``      10 ns, first rising edge at 3.217 ns, asynchronous to ``clk``
``rst_n``     low for 100 ns, the minimum length, at the start of each run, after 400 ns
              of random inputs in run ``reset_both``
``presetn``   low for 100 ns, together with ``rst_n`` at the start of each run, alone
              from 2.5 ns after a rising ``pclk`` edge in runs ``reset_apb``,
              ``run_toggle`` and ``reset_cut``, and alone in the sweep of run
              ``reset_both``
============  ===================================================================

Every reset pulse of a run has the minimum length, except one ``rst_n``
pulse of 400 ns in run ``apb`` that leaves room for four refused accesses,
and the ``rst_n`` pulses of 150 ns that cut a plane in run ``reset_cut``.
In the sweep out of reset, the pulse that cuts the plane ends at the first
falling ``clk`` edge after 150 ns.
A ``presetn`` pulse that starts a quarter period after a rising edge of
``pclk`` also ends a quarter period after one, so the edges that follow the
release are known.

3. Expected results
===================

The bench cuts the beats of each case into planes by the framing rules of
the ypsilanti-SFT Interface Specification, section 5.2, and checks that
``results.hex`` holds one header and the announced cluster words for each of
them, with the framing error bit that the beats imply. A plane is expected
as soon as its beat 0 is taken, with the next sequence number. Because a
plane's result words depend only on its own beats, the bench can send planes
in any order and replace the sequence number of the header.

When ``rst_n`` is asserted, every plane whose results have not all arrived is
dropped from the expected list and the sequence number restarts at 0. The
beats taken after the reset up to and including the next ``strip_last`` are
expected to give no result if the reset cut a plane or a drop, or if
``CTRL.run`` is set when the reset ends. A cut is remembered through further
``rst_n`` pulses and through ``presetn`` alone, until the drop has ended, and
is forgotten when ``presetn`` is low at a ``clk`` edge while ``rst_n`` is
low. This matches a reset of both domains together (section 4.1 of the
specification), except where one reset falls within two ``pclk`` cycles of
the other domain leaving reset, where the specification leaves the drop open.
A plane or drop is cut when the last beat taken before the reset had no
``strip_last``, or when a drop was still expected. Beats taken while
``rst_n`` is low are lost. After ``presetn`` alone the plane being received
must still be completed and sent, and no further plane may start.

A plane may start only while the bench's copy of ``CTRL.run`` is set, or as
the one plane that the ``clk`` domain can still start after the bit falls.
The copy follows each completed write to CTRL and is cleared at the first
``pclk`` edge at which ``presetn`` is low, as the register file clears it.
After each fall of the copy, one beat 0 is accepted within eight ``clk``
cycles (section 6).

4. Checks
=========

The checks below apply in every run. Each one reports a line starting with
``BENCH FAIL``, and the run stops after ten of them.

============================  =============================================================================
Check                         Rule
============================  =============================================================================
result words                  every word equals the case, in order, with no word missing or extra
streams                       valid stays high and data stays unchanged until the word moves, and valid,
                              ready and valid data are never unknown once the ``clk`` domain is out of reset
reset, ``clk`` domain         ``strip_ready`` and ``res_valid`` low from the fourth ``clk`` edge after
                              ``rst_n`` falls through the second edge after it rises
reset, ``pclk`` domain        ``pready`` low from the second ``pclk`` edge after ``presetn`` falls through
                              the second edge after it rises
plane start                   beat 0 of a plane is taken only while run is set, or as the one plane that
                              may start in the eight ``clk`` cycles after run falls
local registers               an access other than a TPL_CMD write or a counter access ends in the first
                              access cycle
refused reads                 return 0
counters                      PLANES, WINDOWS and FRAME_ERRORS equal the planes received since the last
                              ``rst_n``, their header window counts and their framing errors
STATUS                        ``active`` 1 and ``idle`` 1 with run set after the last result, then
                              ``active`` 0 and ``idle`` 1 after run is cleared
template                      a word read back after the run equals the case
case files                    every file is present and as long as ``sizes.hex`` states, gains fit in
                              8 bits, and the results agree with the beats
watchdog                      80 µs of simulated time, 110 µs for ``reset_cut``, 150 µs for
                              ``run_toggle``, 170 µs for ``reset_clk`` and 300 µs for ``reset_both``
============================  =============================================================================

The grace of three ``clk`` edges after ``rst_n`` falls covers the two
registered stages between the reset synchronizer and the units, and one
``pclk`` edge after ``presetn`` falls covers a registered ``pready``. Every
register read compares the listed fields and bits 31 to 12. The
specification leaves bits 11 to 1 of CTRL, 11 to 3 of STATUS and bit 11 of
TPL_ADDR undefined.

The checks below are made at one point of the run named, from the
ypsilanti-SFT Interface Specification, sections 4.1, 4.2, 5.2, 6.2, 6.3, 6.4,
6.5 and 8.

======================  ==============  =====================================================================
Check                   Run             Rule
======================  ==============  =====================================================================
``presetn`` release     ``reset_apb``   a read of THRESHOLD that waits in its access phase while ``presetn``
                                        is released ends at the third rising ``pclk`` edge after the
                                        release, with zero data and no ``pslverr``
copies written alone    ``apb``         a different word written to each of the eight copies at word 60,
                                        one copy at a time with ``all`` clear, is read back from its own
                                        copy, and the case's word written with ``all`` from every copy
unmapped addresses      ``apb``         a read and a write at every address of the list below end in their
                                        first access cycle with ``pslverr`` and zero data, and all eleven
                                        registers read afterwards as they did before
short runs              ``run_toggle``  after run is set and cleared in back-to-back writes, and after run
                                        is set in the last ``pclk`` cycle before ``presetn`` falls, at
                                        most one plane starts, its results are sent before STATUS reads
                                        stopped and idle, and no further plane starts in 500 cycles
drop waiting for run    ``reset_cut``   after ``rst_n`` cuts a plane with run clear, ``strip_ready`` stays
                                        low and STATUS reads ``active`` 0 and ``idle`` 1 for 20 ``pclk``
                                        cycles
drop under way          ``reset_cut``   with run set again and the source paused inside the beats to be
                                        dropped, STATUS reads ``active`` 1 and ``strip_ready`` is high for
                                        8 ``clk`` cycles
planes after a cut      ``reset_cut``   exactly the planes after the cut plane are received and sent, the
                                        first with sequence number 0
second reset at the     ``reset_cut``   with ``rst_n`` falling again in each ``clk`` cycle from one edge
drop's start                            before the start that begins the drop to four cycles into it, and
                                        run cleared during that reset, the next run drops the rest of the
                                        cut plane and sends the plane after it as sequence number 0
======================  ==============  =====================================================================

The unmapped addresses are the byte offsets 1 to 3 of every register,
0x02C and 0xFFF, every address with a single bit set that is not in the map,
every address with a single bit clear, and every register address with one
of bits 6 to 11 set. Each write carries the complement of the register that
the address would reach if the offending bits were ignored, so that a write
that leaks into a register changes it.

5. Runs
=======

Each run is selected by ``+test=NAME``. Every run loads the case's template
into all eight copies with the ``all`` bit and TPL_CMD writes with ``next``,
writes THRESHOLD and GAIN, sets run, sends the beats and checks every result
word. The runs and what they add are listed below.

===============  ==================  =====================================================================
Run              Case                Adds
===============  ==================  =====================================================================
``basic``        basic               beats at full rate, ``res_ready`` held high
``workload``     workload            prints ``FIGURE fits_per_kcycle N`` and fails below 500
``stalls``       random              gaps on 30% of the beats, random ``res_ready`` with stalls up to 400
                                     cycles
``framing``      framing             a second part with ``rst_n`` after beat 1 of a normal plane, beat
                                     256 of the 257-beat plane and beat 128 of a normal plane, each
                                     followed by planes that must match, and the short planes after a
                                     full one
``empty``        empty               beats at full rate, ``res_ready`` held high
``lanes``        lanes               beats at full rate, ``res_ready`` held high
``burst``        burst               beats offered from the first cycle, beat 0 taken within 32 ``clk``
                                     cycles of the write that sets run
``apb``          basic               register resets and read-back, template read-back of every copy, a
                                     single-copy write, ``next`` with wrap, write and read in one command,
                                     each copy written alone, every ``pslverr`` case, unaligned and
                                     unmapped addresses, a counter read during a plane
``reset_clk``    random, framing     ``rst_n`` in mid-plane with results held and a counter read waiting,
                                     then ``rst_n`` with run clear during a waiting template read, and an
                                     access in the first ``pclk`` cycle after each, then the cases of
                                     ``reset_cut``
``reset_apb``    random              ``presetn`` at beat 128 with a read waiting through its release,
                                     register resets, the plane in progress finished, 500 cycles with no
                                     beat taken, then run set again with sequence numbers continuing
``reset_both``   basic               random inputs before the first reset, both resets, then a reset
                                     started in each ``clk`` cycle of one template read handshake for
                                     ``rst_n``, ``presetn`` and both, with the next access checked each
                                     time
``run_toggle``   basic, random       run cleared and set again inside a plane, run cleared in the last
                                     plane of basic with five configuration writes refused, then random's
                                     template and configuration, then two planes of random offered to a
                                     run set and cleared back to back and to a run set just before
                                     ``presetn``
``reset_cut``    framing             ``rst_n`` of 150 ns at beat 64 or 128 of a normal plane, with run
                                     cleared during the reset, just before it, or by ``presetn`` before
                                     it, then at beat 64 with ``presetn`` between the release and the
                                     next run, then in the drop after beat 255 of the 257-beat plane,
                                     then both resets after a cut with the source restarted at the next
                                     plane, then two sweeps of a second ``rst_n`` over the start of the
                                     drop, begun by a run write or out of reset with run set. Each start
                                     checks the drop and the planes after it.
===============  ==================  =====================================================================

The ``pslverr`` cases of run ``apb`` are a write to each read-only register,
reads and writes of unmapped and unaligned addresses, configuration writes
while run is set, while ``active`` is set, while ``idle`` is clear, in the
access that directly follows the write that sets run, and template and
counter accesses while the ``clk`` domain is in reset.

The workload figure is 1,000 times the windows of the planes after the first
two, from their header words, divided by the ``clk`` cycles from the
``res_last`` of the second plane to the ``res_last`` of the last plane.

6. Readings of the specification
================================

Where the specification leaves a choice, the bench takes the reading below.

=====================================  ==========================================================================
Point                                  Reading
=====================================  ==========================================================================
beats dropped after ``rst_n``          if ``CTRL.run`` is set when the reset ends, or if the reset cut a plane or
                                       a drop, whatever run did in between. Otherwise the first beat taken after
                                       run is set is beat 0 of a plane.
STATUS with run set                    ``active`` 1, and ``idle`` 1 once no plane, window or result is in flight
TPL_CMD read                           returns 0 without ``pslverr``, also during a run
template read cut by ``rst_n``         ends with ``pslverr`` and leaves TPL_DATA0 and TPL_DATA1 unchanged, or
                                       ends normally with the word, if the answer was already on its way
template read cut by ``presetn``       is abandoned, and the next access after the release works normally
first access after ``presetn``         its setup phase is the first ``pclk`` cycle after the release has passed
                                       the two-stage synchronizer, except where a read already waits through
                                       the release
plane start after run falls            one plane may start in the eight ``clk`` cycles after the register
                                       file's run bit falls, which covers the two synchronizer stages and the
                                       start of reception (four cycles in run ``burst``), and none later. The
                                       bit falls at the end of a write that clears it, or at the first ``pclk``
                                       edge after ``presetn`` falls.
short runs                             a run set and cleared back to back, or set just before ``presetn``, may
                                       start one plane or none. The runs offer beats throughout and see one.
=====================================  ==========================================================================

7. Results
==========

The runs were built with Verilator 5.046 against the RTL of the working tree
at four lanes and gave the figures below. Wall times are for one thread on a
shared machine and add up to 12.8 s. The sign-off command measured 11.8 s
for the twelve runs together, and 19.8 s while other jobs loaded the
machine. About 25,000 ``clk`` cycles of every run are the template load over
APB.

===============  ================  =========
Run              Simulated cycles  Wall time
===============  ================  =========
``basic``        33,119            0.70 s
``workload``     36,415            0.77 s
``stalls``       33,277            0.67 s
``framing``      34,987            0.71 s
``empty``        31,983            0.72 s
``lanes``        31,860            0.88 s
``burst``        31,455            0.63 s
``apb``          50,926            1.07 s
``reset_clk``    34,368            0.76 s
``reset_apb``    33,761            0.89 s
``reset_both``   151,275           3.64 s
``run_toggle``   67,461            1.35 s
===============  ================  =========

The sign-off command's list holds at most twelve runs, so run ``reset_clk``
goes on with the cases of run ``reset_cut``. The table gives ``reset_clk``
without them. With them it simulates 95,088 ``clk`` cycles in the
simulator (3.1 to 3.5 s in Verilator on a loaded machine), and its watchdog
is 170 µs. Run ``reset_cut`` alone simulates 60,465 cycles (2.2 to 2.6 s in
Verilator) and is the run of ``make sim-cut-fault``.

In the sweeps of run ``reset_cut`` the start that begins the drop is taken
at the third rising ``clk`` edge after the run write ends, and at the fifth
after the release of ``rst_n`` with run set. The second ``rst_n`` falls on
the falling ``clk`` edge after the counted rising edge, from edge 2 to 7
after the write and from edge 4 to 9 after the release, so six resets
each, one before the drop and five in its cycles 0 to 4. The release of
the first reset in the sweep out of reset waits for a falling ``clk``
edge, because a release on a rising edge makes the edge at which the block
leaves reset a race in the simulator. Each sweep fails if its first reset
does not fall before the drop or if none falls in the drop's first cycle.
On the RTL before the flag took the resync pulse, both sweeps fail at the
reset in the drop's first cycle, and every other point passes.

The workload run reads 500 fits per 1,000 cycles (2,560 windows in 5,120
cycles over ten planes). The plane ends that bound the window can fall one
cycle either side of the fit periods they close (a power-on reset 1.3 ns
longer gave 5,119 cycles), so the figure is rounded to the nearest whole
fit. In run ``burst`` beat 0 is taken four cycles after the write that sets
run. The reset sweep of run ``reset_both`` covers an 80 ns template read
handshake with 270 resets (300 at the 1.25 GHz grade). A read whose end
falls in the time step in which its reset starts counts as cut by that
reset, as the interface specification allows for ``presetn`` (ypsilanti-SFT
Interface Specification, section 4.1). At 0.8 ns four sweep points land on
such a tie. Run ``apb`` makes 242 accesses to unmapped
addresses. In run ``run_toggle`` one plane starts after run is set and
cleared back to back, and one after run is set just before ``presetn``, and
both are sent. All runs pass in the four-state simulator as well.

The twelve runs together reach 99.6% of the RTL's lines (892 of 896) and
99.1% of its branches (349 of 352) in the sign-off command's coverage in
run 040. Built
with ``SFT_LANES`` at 2 (``make sim-lanes2``), every run but ``workload``
passes with the same case files, and ``workload`` reads 250, as the
ypsilanti-SFT Fit Algorithm Specification, section 7, gives for two lanes.

In the mutant draw of the sign-off command in run 040, all 30 mutants of
the block and all 20 of its control logic are caught. The synchronizer stage without
its reset is caught by run ``reset_apb`` and the chip enable of copy 6 stuck
at 1 by run ``apb``. At the tile, 28 of 30 and 20 of 20 are caught, and the
runs reach 99.4% of the tile's lines and 98.9% of its branches. The rounding
of the position product and the floor of the lane residual are caught by run
``basic`` through plane 6 of case basic. The two survivors are listed in
section 9.

Every check of the first table of section 4 was seen to fail once, on a
behavioural model of the block with faults switched in and on test cases with
corrupted files. The checks of the second table, and the plane start after
run falls, were seen to fail on copies of the RTL with one fault each, listed
below.

==================================================  ===============  ===========================================
Fault                                               Run              Report
==================================================  ===============  ===========================================
first ``pclk`` synchronizer stage without reset     ``reset_apb``    the waiting read ends at edge 2
chip enable of copy 6 tied high                     ``apb``          copy 6 reads the word written to copy 7
THRESHOLD decoded without address bits 1 and 0      ``apb``          0x009 read and written without ``pslverr``
GAIN decoded from address bits 5 to 0 alone         ``apb``          0x04C read and written without ``pslverr``
odd addresses not refused                           ``apb``          0x001 read and written without ``pslverr``
THRESHOLD written by a refused write                ``apb``          THRESHOLD changed by the unmapped writes
run's fall ignored while a plane is received        ``run_toggle``   beat 0 taken 237 cycles after run fell, and
                                                                     two planes after a back-to-back run
run control without the cut-plane flag              ``reset_cut``    header 0x00000001600C0000 (sequence 0, 12
                                                                     windows, framing error) for the tail of the
                                                                     cut plane
cut-plane flag without the resync pulse             ``reset_cut``    header 0x00000001780F0000 (sequence 0, 15
                                                                     windows, framing error) for the tail of the
                                                                     cut plane, in each sweep
cut-plane flag kept through both resets             ``reset_cut``    no result for the first plane after both
                                                                     resets, PLANES reads 0
drop after a cut started without run                ``reset_cut``    ``strip_ready`` high and STATUS ``active``
                                                                     1 while the drop waits for run
==================================================  ===============  ===========================================

The checks of the second table also pass on the synthesized and final
netlists of both levels, from three random starts and from all ones, in the
gate-level runs of the sign-off of run 024. The bench does not exercise
shift mode or the scan chains.

8. Own checks
=============

The sign-off command runs this testbench on the RTL and on the netlists,
with coverage and mutants. The checks below are the project's own, for
what the command does not cover. Each was seen to fail once on a bad input.

=============================  ==========================  ===================================================
Check                          Target                      Seen to fail on
=============================  ==========================  ===================================================
four-state check after reset   ``make sim-xcheck``         the collector before ``res_last`` had a reset
RTL at two lanes               ``make sim-lanes2``         (the same runs as above)
sequence and counter wrap      ``make sim-wrap``           PLANES and WINDOWS saturating (``make
                                                           sim-wrap-fault``), a saturating sequence number,
                                                           a header that repeats 0xFFFF, a counter read
                                                           whose upper half follows the counter
cut plane after ``rst_n``      run ``reset_clk``           run control without the cut-plane flag, and a
                                                           flag without the resync pulse in each sweep
                                                           (``make sim-cut-fault``)
tile scan shift                ``make tile-scan-sim``      a flop fed from its own output
block scan shift               ``make top-scan-sim``       the first flop of chain 12 fed from its own output
RTL against the placed tile    ``make tile-equiv-rtl``     a netlist with one gate changed
floorplan and scan targets     ``make ci``                 turned strip buffers, a cell in the keep-out, a
                                                           result pin on the south edge
tile views against extraction  ``make tile-views-check``   one view table shifted by 10 ps
flat timing of the block       ``make top-flat-timing``    a period of 850 ps, a slow arm to one tile
final stage checks             ``make tile-final-faults``  a cut chain and a wire across signal wires in the
                               ``make top-final-faults``   tile, a cell off its domain, a stage and an arm
                                                           changed in the block
tile clock insertion and       ``make tile-clock-check``   the root clock buffer swapped for a delay cell,
port-register arrivals                                     the leaf buffer of the most port registers made
                                                           smaller, ``win_credit`` driven from ``win_valid``
                                                           (``make tile-clock-check-fault``)
SLVT share of cells            ``make tile-vt-check``      RVT cells swapped for SLVT up to 30% in the tile
                               ``make top-vt-check``       and in the block (``make tile-vt-check-fault``,
                                                           ``make top-vt-check-fault``)
ECO repair                     ``make tile-eco-fault``     a report of a copied-through layout, failing checks
                               ``make top-eco-fault``      left after repair, routing violations, an empty
                                                           report (run 023)
hand-off read-back             ``make handoff-check``      a block view table shifted by 10 ps, a pin moved
                                                           and an obstruction layer dropped in the LEF, the
                                                           rectangular LEF of release 1.0, a net renamed in
                                                           the SPEF, a port misspelt in the SDC, an edited
                                                           pin table (``make handoff-check-fault``)
reserved corner trial          ``make handoff-check``      the monitor moved 1 um into the block in R0 and
                                                           MX, the rectangular LEF of release 1.0, the kit's
                                                           technology LEF without OVERLAP (``make
                                                           corner-trial-fault``)
block orientation              ``make handoff-check``      MX at an origin 0.024 um off the grid, MY
                                                           (``make corner-trial-fault``)
hand-off SDC port slacks       ``make handoff-check``      the block's SDC at SS with the maximum APB output
                                                           budget's reference pin dropped (``make
                                                           handoff-sdc-fault``)
SRAM clock gates (release      ``make eco-tb-sram-clock``  the frozen RTL, which clocks every SRAM in every
1.2)                                                       cycle (``make eco-tb-fault``), the gate's shift
                                                           enable tied low, the strip buffers' gate enable
                                                           tied low
SRAM clocking of a netlist     ``make sram-duty-eco``      release 1.1's netlist taken as gated (``make
                                                           sram-duty-fault``)
=============================  ==========================  ===================================================

The clock check times the final tile at SS, TT and FF, one corner in each
run, with the functional SDC and the corner's SPEF. The latest register
arrival at SS, with the late derate and the clock port's driving cell, is
held to the insertion limit of the design plan (ypsilanti-SFT Design Plan,
section 6). At every corner the port registers' late arrivals, and their
early arrivals, must each lie within the plan's 40 ps. A port register is
one that a data input reaches or that drives an output. Every input but
``clk`` and ``scan_en`` must reach registers and no other endpoint, and
every output must start from registers, so a path from port to port
fails. The SLVT check
counts the standard cells of one level as the final stage's report does,
with taps and fill left out and the tiles counted at their own level. A
missing file, an unparsed report line, a net without parasitics or a pin
without an arrival fails either check.

Release 1.2 gates each SRAM's clock with its chip enable (ypsilanti-SFT
Release Notes, section 6). Its checker, in ``eco/tb_sram_clock.patch``, is
a top of its own, ``sft_sram_clock_tb``, that runs ``sft_tb`` unchanged as
its only instance and watches the clock pin of each of the ten SRAMs,
because the sign-off testbench must not reach inside the block. In each
cycle with ``scan_en`` low it wants exactly one rising edge at the pin when
the chip enable was high at the rising edge of ``clk``, and none when it was
low, and with ``scan_en`` high one edge whatever the enable. A rise to an
unknown level fails in any cycle that is judged. The first miss of each kind
is a bench failure, and each SRAM's counts are printed at the end of the
run. All twelve runs pass on the patched RTL. In the workload, template copy
0 is clocked in 4,920 of 36,415 cycles. The shift side is seen in about 250
random cycles an SRAM in ``reset_both``, the only run that raises
``scan_en``. ``make sram-duty-eco`` counts the same on the final netlist of
the changed block, in the workload.

The wrap of the plane sequence number at 2\ :sup:`16` and of PLANES,
WINDOWS and FRAME_ERRORS at 2\ :sup:`32` cannot be reached by the sign-off
testbench, so the testbench ``sft_wrap_tb`` (``tb/sft_wrap_tb.sv``) presets
the counters and both copies of the sequence number through hierarchical
references, on a falling ``clk`` edge while no plane is in flight. It
otherwise drives the block only through its ports, and sends planes of one
beat with ``strip_last`` and two windows each, so that every plane counts a
framing error. The presets are listed below.

==========================  ===============  ============================================================
Part                        Preset           Check
==========================  ===============  ============================================================
six planes                  sequence 0xFFFC  headers 0xFFFC to 0x0001, and each counter read after each
                                             plane equals its preset plus its count, across 0xFFFFFFFF
read swept over the wrap    PLANES and       96 planes, each with one counter read started 0 to 95
                            FRAME_ERRORS     ``clk`` cycles before its beat is offered. Every value read
                            0xFFFFFFFF,      is one that the counter held, and each counter is read on
                            WINDOWS          both sides of its wrap.
                            0xFFFFFFFE
==========================  ===============  ============================================================

Both copies of the sequence number are preset to an even value, because bit
0 selects the strip buffer, the collector bank and the tiles' tag. The run
passes in the four-state simulator in about 0.7 s (102 planes in 41 µs),
and in Verilator as well. The sweep reads PLANES 22 times before and 10
times after its wrap, WINDOWS 26 and 6 times and FRAME_ERRORS 23 and 9
times. ``make sim-wrap-fault`` copies the RTL into the build folder, makes
PLANES and WINDOWS saturate at 0xFFFFFFFF, and passes only when the wrap
testbench fails with its own reports of both counters.

9. Known weaknesses
===================

The following are known and not yet answered by a test.

* Two mutants of the tile's draw survive and cannot be caught at the
  block's ports. The reset term of the clock gate of result FIFO entry 10
  stuck at 0 only leaves that entry unloaded during reset. The entry is
  written before it is read, and its stale value reaches the tile's
  ``chain_out_data`` only while ``chain_out_valid`` is low, which the next
  tile and the collector ignore. Bit 2 of the reset value of a slot counter
  inverted gives 4 in place of 0, but every slot counter is set to 0 when its
  context is loaded, before it is used.
* The wrap of the sequence number and the counters is tested only by the
  wrap testbench, with presets through hierarchical references, not by the
  sign-off testbench and not on the netlists.
* The short runs accept a plane or none, as the specification allows. Each
  run offers beats throughout and sees one plane, but a block that ignored
  such a run would pass.
* Shift mode, ``test_mode`` and the scan chains are exercised only by the
  scan shift simulations, not by this testbench.
* A run pulse shorter than the synchronizer is not tested.
* Run ``reset_cut`` cuts planes only at beats 64, 128 and 256, always with
  the source left holding the rest of the plane. A reset that falls within
  three ``clk`` edges of a beat with ``strip_last``, where that beat can
  still be taken, is not tested, and the bench's reading of such a cut is
  not checked against the block.
* The sweeps of a second ``rst_n`` cut only beat 64 of a normal plane and
  drop with beats offered. The second reset falls on a falling ``clk``
  edge, so the phase within the cycle is not swept, and a gate-level run
  sees it only at half a cycle. A second reset after a cut in the drop after
  beat 255, ``presetn`` between the two resets, and run kept set through
  the second reset are not swept. With run kept set, the drop out of reset
  would drop the rest of the plane even where the flag was lost.
* The bench stops at its first failing plane, so a run shows only the
  first failing point of a sweep. ``make sim-cut-fault`` runs the second
  sweep first as well to see both fail.
* A cut is forgotten in run ``reset_cut`` only through two reset pulses
  that overlap fully. A ``presetn`` pulse that overlaps ``rst_n`` only
  partly, and a reset that falls shortly before or after the other domain
  leaves reset, are not tested.
* The SRAM clock checker of release 1.2 is not part of the sign-off
  testbench, so the sign-off's gate-level and mutant runs do not include it.
  It judges whole cycles, so an edge that raced the falling edge of ``clk``
  would not be told apart, and it does not judge the few cycles whose
  enable is unknown.
* The template loop closes in 17 cycles at two lanes and misses its limit
  of 16 cycles by one. The planned four lanes close it in 15. The tile's
  assertion checks the loop against each context's own return interval,
  which is 32 cycles at two lanes, so it passes at two lanes too.
