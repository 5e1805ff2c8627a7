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
strip source               offers the beats of queued planes, with optional random gaps, and
                           can stop after a given beat of a given plane
result sink                holds ``res_ready`` high, low, or in random runs of both
scoreboard                 compares every result word with the case, ``res_last`` included
APB master                 queued APB3 transfers, back to back where they are queued together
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
``presetn``   low for 100 ns, together with ``rst_n`` at the start of each run
============  ===================================================================

Every reset pulse of a run has the minimum length, except one ``rst_n``
pulse of 400 ns in run ``apb`` that leaves room for four refused accesses.

3. Expected results
===================

The bench cuts the beats of each case into planes by the framing rules of
the ypsilanti-SFT Interface Specification, section 5.2, and checks that ``results.hex``
holds one header and the announced cluster words for each of them, with the
framing error bit that the beats imply. A plane is expected as soon as its
beat 0 is taken, with the next sequence number. Because a plane's result
words depend only on its own beats, the bench can send planes in any order
and replace the sequence number of the header.

When ``rst_n`` is asserted, every plane whose results have not all arrived is
dropped from the expected list and the sequence number restarts at 0. If
``CTRL.run`` was set, the beats taken after the reset up to and including the
next ``strip_last`` are expected to give no result. Beats taken while
``rst_n`` is low are lost. After ``presetn`` alone the plane being received
must still be completed and sent, and no further plane may start.

A plane may start only while the bench's copy of ``CTRL.run`` is set. The
copy follows each completed write to CTRL and is cleared by ``presetn``.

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
plane start                   beat 0 of a plane is taken only while run is set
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
watchdog                      80 µs of simulated time, 150 µs for ``run_toggle`` and 300 µs for
                              ``reset_both``
============================  =============================================================================

The grace of three ``clk`` edges after ``rst_n`` falls covers the two
registered stages between the reset synchronizer and the units, and one
``pclk`` edge after ``presetn`` falls covers a registered ``pready``. Every
register read compares the listed fields and bits 31 to 12. The
specification leaves bits 11 to 1 of CTRL, 11 to 3 of STATUS and bit 11 of
TPL_ADDR undefined.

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
                                     every ``pslverr`` case, a counter read during a plane
``reset_clk``    random              ``rst_n`` in mid-plane with results held and a counter read waiting,
                                     then ``rst_n`` with run clear during a waiting template read, and an
                                     access in the first ``pclk`` cycle after each
``reset_apb``    random              ``presetn`` at beat 128 with an access held open during it, register
                                     resets, the plane in progress finished, 500 cycles with no beat
                                     taken, then run set again with sequence numbers continuing
``reset_both``   basic               random inputs before the first reset, both resets, then a reset
                                     started in each ``clk`` cycle of one template read handshake for
                                     ``rst_n``, ``presetn`` and both, with the next access checked each
                                     time
``run_toggle``   basic, random       run cleared and set again inside a plane, run cleared in the last
                                     plane of basic with five configuration writes refused, then random's
                                     template and configuration
===============  ==================  =====================================================================

The ``pslverr`` cases of run ``apb`` are a write to each read-only register,
reads and writes of unmapped addresses, configuration writes while run is
set, while ``active`` is set, while ``idle`` is clear, in the access that
directly follows the write that sets run, and template and counter accesses while the
``clk`` domain is in reset.

The workload figure is 1,000 times the windows of the planes after the first
two, from their header words, divided by the ``clk`` cycles from the
``res_last`` of the second plane to the ``res_last`` of the last plane.

6. Readings of the specification
================================

Where the specification leaves a choice, the bench takes the reading below.

=====================================  ==========================================================================
Point                                  Reading
=====================================  ==========================================================================
beats dropped after ``rst_n``          only if ``CTRL.run`` is set when the reset ends. With run clear, the first
                                       beat taken after run is set is beat 0 of a plane.
STATUS with run set                    ``active`` 1, and ``idle`` 1 once no plane, window or result is in flight
TPL_CMD read                           returns 0 without ``pslverr``, also during a run
template read cut by ``rst_n``         ends with ``pslverr`` and leaves TPL_DATA0 and TPL_DATA1 unchanged, or
                                       ends normally with the word, if the answer was already on its way
template read cut by ``presetn``       is abandoned, and the next access after the release works normally
first access after ``presetn``         its setup phase is the first ``pclk`` cycle after the release has passed
                                       the two-stage synchronizer
=====================================  ==========================================================================

7. Results
==========

The runs were built with Verilator 5.046 against the RTL of the working tree
at four lanes and gave the figures below. Wall times are for one thread and
add up to 13.5 s. About 25,000 ``clk`` cycles of every run are the template
load over APB.

===============  ================  =========
Run              Simulated cycles  Wall time
===============  ================  =========
``basic``        32,917            0.79 s
``workload``     36,415            0.84 s
``stalls``       33,277            0.99 s
``framing``      34,987            0.78 s
``empty``        31,983            0.69 s
``lanes``        31,860            0.71 s
``burst``        31,455            0.72 s
``apb``          40,105            0.98 s
``reset_clk``    34,368            0.79 s
``reset_apb``    33,761            0.78 s
``reset_both``   151,061           3.34 s
``run_toggle``   64,526            2.09 s
===============  ================  =========

The workload run reads 500 fits per 1,000 cycles (2,560 windows in 5,120
cycles over ten planes). The plane ends that bound the window can fall one
cycle either side of the fit periods they close (a power-on reset 1.3 ns
longer gave 5,119 cycles), so the figure is rounded to the nearest whole
fit. In run ``burst`` beat 0 is taken four cycles after the write that sets
run. The reset sweep of run ``reset_both`` covers an 80 ns template read
handshake with 270 resets. All runs pass in the four-state simulator as well.

The twelve runs together reach 99.4% of the RTL's lines and 99.5% of its
branches in Verilator's line coverage. Built with ``SFT_LANES`` at 2
(``make sim-lanes2``), every run but ``workload`` passes with the same case
files, and ``workload`` reads 250, as the ypsilanti-SFT Fit Algorithm
Specification, section 7, gives for two lanes.

Every check was seen to fail once, on a behavioural model of the block with
faults switched in and on test cases with corrupted files. The bench does not
exercise shift mode or the scan chains.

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
tile scan shift                ``make tile-scan-sim``      a flop fed from its own output
block scan shift               ``make top-scan-sim``       the first flop of chain 12 fed from its own output
RTL against the placed tile    ``make tile-equiv-rtl``     a netlist with one gate changed
floorplan and scan targets     ``make ci``                 turned strip buffers, a cell in the keep-out, a
                                                           result pin on the south edge
tile views against extraction  ``make tile-views-check``   one view table shifted by 10 ps
flat timing of the block       ``make top-flat-timing``    a period of 850 ps, a slow arm to one tile
=============================  ==========================  ===================================================

9. Known weaknesses
===================

The following are known and not yet answered by a test.

* The last mutant draw left two survivors, which the bars allow: the first
  stage of the ``pclk`` reset synchronizer without its reset (a release one
  cycle early is not observed), and a template SRAM's chip enable stuck at 1
  (an idle read that nothing uses).
* Shift mode, ``test_mode`` and the scan chains are exercised only by the
  scan shift simulations, not by this testbench.
* A run pulse shorter than the synchronizer, unaligned addresses and the
  wrap of the plane sequence number and the counters are not tested.
* The template loop closes in 17 cycles at two lanes, against 16 at four
  lanes. The limit of 16 cycles holds for the planned four lanes, and the
  tile's assertion checks the loop against each context's own return
  interval, which is 32 cycles at two lanes.
