.. ============================================================================
.. integration.rst   Hand-off and chip integration notes
.. ============================================================================

====================================
Crescentmoon-OSD integration notes
====================================

Crescentmoon-OSD is delivered as one hard block, ``osd_top``, in ASAP7. It
holds four placed copies of the hardened slice ``osd_slice`` and 36 SRAM
macros, and runs on one clock, ``clk``, at 850 MHz. The die carries two of
these blocks, one for each code block, each with the BP array to its west
and the clock generator at its southwest corner. The ports and registers are
specified in the interface document (Crescentmoon-OSD interface), and the
layout in the floorplan document (Crescentmoon-OSD floorplan and clocks).

These notes are for release 1.1, which is release 1.0.1 with ECO 1: the
register ``MAX_CYCLES`` at 0x07 (section 9), made as a functional ECO on the
routed top (Crescentmoon-OSD specification, section 9). Every figure below
names the run that gave it. Slice run 12 and top run 16 are the layouts of
release 1.0.1, built from the RTL with the complement passes of the
specification (section 5.1), and the ECO top is top run 16 with ECO run 1.
The slice is unchanged, so its abstract, views, netlist, SPEF and GDS are
those of release 1.0.1. The top's views, netlist, SPEF, scan description and
GDS are the ECO top's. Figures that rest on the typical-only SRAM views are
estimates.

1 Hand-off folder
=================

``make handoff`` collects the views of both routed levels into one folder,
``build/handoff``, which the ``HANDOFF`` variable moves. The top's final
folder and views are make variables, release 1.0.1 by default, and ``make
eco1-handoff`` builds the folder of release 1.1 from the ECO top. ``make
signoff`` ends with it. The manifest of release 1.1 names the release, the
ECO and the SHA-256 of its two patches, and gives ``eco1`` as the make
target of the top's own files. The folder holds a generated ``MANIFEST.txt`` that gives the
size, SHA-256, level, view, commit and make target of every file, and the
target fails if a required file is missing or a file has no known view. The
commit is taken from ``git describe --dirty``, so a folder built from a tree
with uncommitted changes says so in every row.

The folders and their use in chip integration are given in the next table.

========  ==============================================  ==========================================
Folder    Contents                                        Use
========  ==============================================  ==========================================
gds       ``osd_top.gds``, the routed top with the        Chip GDS merge. The SRAM macros are
          routed slice as the layout of its four          abstracts without layout and must be
          ``osd_slice`` instances                         replaced by the memory layouts.
lef       ``osd_top.lef`` and ``osd_slice.lef``,          Chip floorplan and routing, with
          abstracts of the routed levels                  ``osd_top`` as a macro
lib       ``<level>_slow.lib``, ``_fast.lib`` and         Chip timing with the block as a cell.
          ``_typical.lib`` of both levels                 The slice views serve a flat run.
netlist   ``osd_top.v`` and ``osd_slice.v``, the final    Chip netlist, gate simulation and
          netlists, scan inserted                         equivalence. The top netlist instantiates
                                                          ``osd_slice`` four times.
spef      ``osd_top.spef`` and ``osd_slice.spef``         Flat timing, the slice file read once a
                                                          copy with its instance path
sdc       ``<level>_func.sdc``, ``_bist.sdc`` and         Block constraints of each mode, for flat
          ``_shift.sdc`` of both levels, and              runs and for the chip's budgets
          ``osd_slice_budget.sdc``
scan      ``osd_top_scan.json`` and                       Pattern generation and the chip's scan
          ``osd_slice_scan.json``                         connection (section 7)
timing    ``flat_<mode>_<corner>.rpt`` for three modes    Reference for the chip's own flat runs
          at the slow and fast corners, and the
          summary ``flat_timing.txt``
========  ==============================================  ==========================================

ASAP7 has one set of extraction rules, so each SPEF serves both corners. The
abstract and timing views of each level are written from its final database
on its extracted parasitics, one corner a session, from the layout's SDC
without its ``set_driving_cell`` lines. With several corners in one session
the fast view took the slow clock-to-output, and the driving cell would be
counted into every arc. The top's timing views leave out the path exceptions
that name ``-through`` or ``-to`` pins, so they can be tighter than the top's
own constraints.

The SDC files of the folder are written by the timer on the routed layout
from the source constraints (``flow/<level>/<level>.sdc`` with ``MODE`` set to
``func``, ``bist`` or ``shift``). They hold one reference pin for the port
budgets, the port register nearest the mean clock arrival at both corners,
in place of the procedure that finds it in the source. In the trial
hand-off of slice run 11 and top run 15 they gave the slack of the source
constraints within 2 ps at either corner. ``osd_slice_budget.sdc`` holds
only the slice's clock, port delays and port environment from the
functional file.

The flat timing reports time both levels as one netlist, each slice copy
with its own parasitics, in each mode at both corners. A miss there fails
the project check of its own in ``make signoff``, so ``make handoff`` only
reports it, but it fails if any mode and corner leaves no complete report.
The flat timing check of slice run 12 and the ECO top gave the summary in
the next table.

=====  ======  ==========  =========  =========  =========
Mode   Corner  Setup ps    Hold ps    Insertion  Skew ps
                                      ps
=====  ======  ==========  =========  =========  =========
func   slow    +30.0       +30.2      394.1      39.3
func   fast    +268.8      +7.6       255.4      34.4
bist   slow    +30.0       +30.2      394.1      39.3
bist   fast    +268.8      +7.6       255.4      34.4
shift  slow    +953.3      +30.2      394.1      39.3
shift  fast    +1,070.8    +7.6       255.4      34.4
=====  ======  ==========  =========  =========  =========

2 Slice abstract and budgets
============================

The top uses one abstract of the slice for all four copies. The slice
figures are given in the next table.

=================================  ===============================================
Item                               Value
=================================  ===============================================
Outline                            134.730 by 99.360 um, slice run 12
Routing layers                     M1 to M6
Supply pins                        ``VDD`` and ``VSS`` on the M6 straps
Signal pins                        382 on M6, on the east (spine) edge in R0,
                                   slice run 12
Clock pin                          ``clk`` at y = 48.336 um on the spine edge
Placement                          R0, MY, MX and R180 on the M6 track grid
Views                              Routed slice, one Liberty view a corner
=================================  ===============================================

The slice ports follow the specification (Crescentmoon-OSD specification,
section 4), with ``bc_comp``, ``own_len`` and ``own_comp`` for the
complement passes. The outline of 13,387 um2 lies within the slice's
die-area goal of 13,500 um2.

Every slice port is registered on both sides, so the top and the slice each
see a single wire and its repeaters across the boundary. The budgets are
shared as in the next table, counted from the slice's own mean clock arrival
at its port registers.

================================  ==============  ============  ==========
Ports                             Outside         Inside        Minimum
================================  ==============  ============  ==========
All but ``slice_id``, each way    706 ps (60 %)   470 ps        0
``slice_id`` (tied at the top)    118 ps (10 %)   1,058 ps      0
================================  ==============  ============  ==========

The top's share is its clock-to-output and the repeated wire from the
spine centre to the slice pin, about 300 ps at SS with the four-slice fanout
of ``bc_col``. The slice keeps a buffer and the wire to its port flops, about
150 ps. In the sign-off of slice run 12 the mean arrival at the 1,734
slice port registers was 170.8 ps at SS and 105.1 ps at FF from the slice
clock pin, and no port register lay more than 8.2 ps from it.

The slice views were timed one corner a session, on the slice's extracted
parasitics, from the slice SDC without its driving cells. The regfile
macros have a typical view only and take a 10 % cell derate in place of
5 %, so the slice's slow and fast views are estimates.

3 Pins and edges
================

The top pins are grouped by edge as in the next table. The exact places are
given in the floorplan document (Crescentmoon-OSD floorplan and clocks,
section 2.4).

==========================================  ======  =====  =====  ===========================
Group                                       Edge    Layer  Pins   Place
==========================================  ======  =====  =====  ===========================
``bp_valid``, ``bp_ready``, ``bp_data``,    West    M4     67     In the west channel,
``bp_last``                                                       between the two west
                                                                  slices
``clk``                                     South   M5     1      x = 1.74 um, southwest
                                                                  corner
``rst_n``, ``bist_*``, ``reg_*``,           South   M5     146    Under the spine, none
``corr_*``, ``scan_*``                                            under the pivot table RAM
``VDD``, ``VSS``                            Top     M9     --     Straps of the bump grid
                                                                  (section 6)
==========================================  ======  =====  =====  ===========================

Signals route on M2 to M7 inside the block, and M8 and M9 carry power only.
Chip-level signal wires must be kept off M8 and M9 over the block. The die
of top run 16 is 343.278 by 217.620 um (74,704 um2), within the die-area
goal of 76,000 um2.

4 Clock
=======

``clk`` runs at 850 MHz (1.176 ns) in the ``func`` and ``bist`` modes and at
100 MHz in ``shift``. The block was closed with 35 ps of setup and 8 ps of
hold uncertainty and 5 % derates, at SS (0.63 V, 100 C) for setup and at SS
and FF for hold. Its own tree starts at the pin and reaches every flop and
macro clock pin within 600 ps, with at most 100 ps of skew across both
levels.

4.1 Clock reference of the port budgets
---------------------------------------

The port budgets count from *A*, the mean clock arrival at the block's port
registers at the corner in question, measured from the ``clk`` pin (review
finding R-15 in Crescentmoon-OSD design review). The registers of the
neighbours that launch into ``bp_*``, ``reg_*`` and ``corr_ready``, and that
capture ``bp_ready``, ``reg_ack``, ``reg_rdata``, ``corr_valid`` and
``corr_data``, must be clocked within the window that the budgets assume.
The relations are given in the next table, where *C* is the neighbour
register's clock arrival, measured from the same point of the chip's tree as
``clk``, *B* the port's budget, *D* the neighbour's delay from its clock pin
to the port (for a launch) or from the port to its register (for a capture),
and *s* and *h* its setup and hold times.

=================  =============================  ===============================
Direction          Setup                          Hold (minimum delay 0)
=================  =============================  ===============================
Into the block     *C* + *D*\ max <= *A* + *B*    *C* + *D*\ min >= *A*
Out of the block   *C* >= *A* - *B* +             *C* <= *A* + *D*\ min - *h*
                   *D*\ max + *s*
=================  =============================  ===============================

The budgets are given in the next table. The neighbour's own uncertainty
comes on top of these relations.

==================  =========  ======================================================
Ports               *B*        Launch window for a neighbour (into the block)
==================  =========  ======================================================
``bp_*``            530 ps     *A* - *D*\ min <= *C* <= *A* + 530 ps - *D*\ max
``corr_*``          470 ps     *A* - *D*\ min <= *C* <= *A* + 470 ps - *D*\ max
``reg_*``           590 ps     *A* - *D*\ min <= *C* <= *A* + 590 ps - *D*\ max
``scan_*``          4 ns       In ``shift`` only
==================  =========  ======================================================

4.2 Latency to build
--------------------

The chip's tree must therefore bring the neighbours' port registers to about
*A*, as measured on the routed top. The sign-off of the ECO top (ECO run 1)
measured *A* as given in the next table. The 32 flops of ``MAX_CYCLES`` are
port registers too, because the register port's read select reaches them,
so the ECO top has 457 port registers in ``func`` and ``bist`` and 464 in
``shift``, which add the scan paths. All lie within 9.5 ps of *A* at every
corner. Top run 16 of release 1.0.1 read 345.6, 263.1 and 219.3 ps, with
425 port registers within 7.9 ps.

=======  ===========  ===========================  =============================
Corner   *A*          Farthest port register       Run
=======  ===========  ===========================  =============================
SS       346.0 ps     +9.5 ps (``max_cycles_q``)   ECO run 1
TT       263.4 ps     +8.2 ps (``max_cycles_q``)   ECO run 1
FF       219.5 ps     +8.1 ps                      ECO run 1
=======  ===========  ===========================  =============================

*A* falls by 126 ps from SS to FF. A neighbour whose tree scales otherwise
must meet the windows of section 4.1 at each corner on its own.

4.3 Insertion and skew
----------------------

The top drives the four slice clock pins from a trunk and H-tree of its own,
and the slices' own trees sit behind their pins. The figures of the ECO top
and slice run 12 are given in the next table, the first two from the flat
timing check of both levels and the third from the top's clock check.

======================================  ==========  ==========
Figure                                  SS          FF
======================================  ==========  ==========
Insertion, every flop and macro pin     394.1 ps    255.4 ps
Skew across both levels                 39.3 ps     34.4 ps
Slice clock pins reached                216.0 to    142.3 to
                                        216.4 ps    142.5 ps
======================================  ==========  ==========

The top's own tree reads 381.9 ps of insertion and 27.0 ps of skew at SS in
the clock check of the ECO top, against 379.4 ps and 24.6 ps in top run 16.
Behind their own leaf buffer, the flops of ``MAX_CYCLES`` are the latest
port registers, 9.5 ps after *A* at SS. The limits are 600 ps of insertion and
100 ps of skew.

5 Reset and static pins
=======================

The pins that are not timed against ``clk`` are given in the next table.

=============  ====  ==============================================================
Pin            Dir   Use
=============  ====  ==============================================================
``rst_n``      in    Asynchronous, active low, at least 4 cycles with ``clk``
                     running. Two-stage synchronizer in the block. The pin wire is
                     bounded to one period and has no hold check.
``bist_en``    in    Static level. A rising edge starts the memory test. Two-stage
                     synchronizer. Held at 0 in ``func`` and at 1 in ``bist``.
``bist_done``  out   Static level, high when a test has finished
``bist_fail``  out   Static level, high when the last test found a fault
``scan_en``    in    0 in ``func`` and ``bist``, 1 to shift
``scan_in``    in    Held while the block runs at speed
=============  ====  ==============================================================

Reset returns every control register to its reset value, ends any window in
progress without further output, stops a memory test, and clears ``ERROR``,
the counters, the results and the memory test results, with ``bist_done``
and ``bist_fail``. Memory contents are kept, except the histogram, which is
cleared after reset. Detector lists loaded before the reset stay valid unless
a memory test has run since, so the matrix need not be loaded again.

The RTL carries concurrent assertions for simulation, which synthesis
drops. They are armed by two clock edges in reset and held off while the
block is in reset. The bench's reset run resets the block while idle, on
each stream, in mid-decode, in a pass and on the start edge of a pass, with
all of them on (Crescentmoon-OSD verification, section 11.2); release 1.0
could stop on the last of these (Crescentmoon-OSD release 1.0.1, section
1.1).

The block takes reset at the third edge that samples ``rst_n`` low, and no
port completes a transfer from then until reset has ended. The first
accesses after reset are given in the next table, with R1 the first edge
that samples ``rst_n`` high again.

=================================================  ============================
Access                                             Edge
=================================================  ============================
Register request in the first cycle after reset    Sampled at R3, acknowledged
                                                   in the cycle after
``STATUS`` shows ``INIT`` 1 and ``PHASE`` 7        R3 to R132
``bp_ready`` rises                                 R133
First beat of a window taken                       R134
=================================================  ============================

The histogram clear after reset, and after a memory test, writes words 0 to
127 in 128 cycles. The frozen RTL of slice run 11 and top run 15 cleared
256 words, and ``bp_ready`` then rose at R261. The edges of a reset are
listed in the interface document (Crescentmoon-OSD interface, section 6), and
the minimum length is derived in the specification (section 6).

6 Power
=======

The block has one supply domain, ``VDD`` and ``VSS``. Both rails are fed
from bumps on M9, each rail on its own 50 um grid. The bumps stand in
columns at x = 19.3 + 50\ *k* um from the block's lower left corner, with
``VDD`` at y = 18.6 + 50\ *j* um and ``VSS`` 25 um above each ``VDD`` bump,
28 of each. Each bump is a 16 um pad that lands on the M9 straps of its own
rail. The static IR drop is at most 3 % of the supply on each rail, shared
as 1 % inside the slice and 2 % in the top, because the drops of the two
levels add. The drop analysis takes the macro powers in the next table.

=====================  =====  ==========  =========
Macro                  Count  Each        Total
=====================  =====  ==========  =========
fakeregfile_64x64      32     1.5 mW      48.0 mW
fakeram7_2048x39       1      4.0 mW      4.0 mW
fakeram7_256x32        2      1.0 mW      2.0 mW
fakeram7_64x21         1      0.4 mW      0.4 mW
=====================  =====  ==========  =========

The sign-off runs measure power on the bench run ``+test=workload`` at the
typical corner, and the drop at that power. The slice is fed over its M6
supply pins. The top is fed at its bumps, and the sign-off drop analysis
loads each slice abstract as one load at the slice's centre, drawing the
slice's own measured power. The top's figure therefore rests on that model,
and the current paths inside a slice are covered only by the slice's own
analysis. The results are given in the next table.

==========  ==========  ===========  ===========  =======================================
Level       Power       Drop VDD     Drop VSS     Run
==========  ==========  ===========  ===========  =======================================
osd_slice   56.4 mW     0.55 %       0.64 %       Slice run 12
osd_top     247.6 mW    1.54 %       1.23 %       Top run 16, slices included
Sum         --          2.09 %       1.87 %       Limit 3 %
==========  ==========  ===========  ===========  =======================================

Power and drop are estimates, because the macros' power is only what the
drop analysis is given, and the activity comes from a simulation without
cell delays.

7 Scan
======

Scan is full scan with clock gating, in 24 chains of at most 1,500 flops,
each inside one slice or the top. The chains of the ECO top and slice run 12
are given in the next table, from the scan descriptions of the hand-off of
release 1.1. Chain 0 holds the 32 flops of ``MAX_CYCLES`` after
``u_regs.decodes_q[13]``, so it is 32 flops longer than in release 1.0.1,
and a tester program for 1.0.1 must shift it 32 more cycles.
Slice chain *k* of ``u_slice``\ *s* is chain
4 + 5\ *s* + *k* of the block.

=====  ===============  ======  ===============================
Chain  Level            Flops   Ports
=====  ===============  ======  ===============================
0      top              1,156   ``scan_in[0]``, ``scan_out[0]``
1      top              1,124   ``scan_in[1]``, ``scan_out[1]``
2      top              1,124   ``scan_in[2]``, ``scan_out[2]``
3      top              1,122   ``scan_in[3]``, ``scan_out[3]``
4      ``u_slice0``     1,318   ``scan_in[4]``, ``scan_out[4]``
5      ``u_slice0``     1,318   ``scan_in[5]``, ``scan_out[5]``
6      ``u_slice0``     1,318   ``scan_in[6]``, ``scan_out[6]``
7      ``u_slice0``     1,318   ``scan_in[7]``, ``scan_out[7]``
8      ``u_slice0``     1,317   ``scan_in[8]``, ``scan_out[8]``
9      ``u_slice1``     1,318   ``scan_in[9]``, ``scan_out[9]``
10     ``u_slice1``     1,318   ``scan_in[10]``, ``scan_out[10]``
11     ``u_slice1``     1,318   ``scan_in[11]``, ``scan_out[11]``
12     ``u_slice1``     1,318   ``scan_in[12]``, ``scan_out[12]``
13     ``u_slice1``     1,317   ``scan_in[13]``, ``scan_out[13]``
14     ``u_slice2``     1,318   ``scan_in[14]``, ``scan_out[14]``
15     ``u_slice2``     1,318   ``scan_in[15]``, ``scan_out[15]``
16     ``u_slice2``     1,318   ``scan_in[16]``, ``scan_out[16]``
17     ``u_slice2``     1,318   ``scan_in[17]``, ``scan_out[17]``
18     ``u_slice2``     1,317   ``scan_in[18]``, ``scan_out[18]``
19     ``u_slice3``     1,318   ``scan_in[19]``, ``scan_out[19]``
20     ``u_slice3``     1,318   ``scan_in[20]``, ``scan_out[20]``
21     ``u_slice3``     1,318   ``scan_in[21]``, ``scan_out[21]``
22     ``u_slice3``     1,318   ``scan_in[22]``, ``scan_out[22]``
23     ``u_slice3``     1,317   ``scan_in[23]``, ``scan_out[23]``
=====  ===============  ======  ===============================

The 30,850 flops of those runs are shifted at 100 MHz
with ``scan_en`` high, with 4 ns of each period outside the block on every
scan pin. Every clock gate takes ``scan_en`` as its
test enable, so every flop is clocked while shifting. Each stage inverts the
shifted bit, because the scan flops have only an inverted output. A bit
taken by the first stage at edge *c* leaves the chain after edge
*c* + *L* - 1 for a chain of *L* flops, inverted when *L* is odd. The capture
cycles, with ``scan_en`` low, use the functional paths, which are timed at
850 MHz in ``func``.

The order of each chain, its ports, its length and its number of inversions
are in the scan descriptions of the hand-off folder. The slice description
holds chains 0 to 4 of one copy and applies to each copy with its port
offset of 4 + 5\ *s*. No chain ends on a synchronizer flop.

8 Memory test
=============

The memory test checks all 36 macros at speed with a March C-, with two
mask elements on the 64x64 macros. The procedure is given in the next
table, with *E* the edge that takes the request and *F* the edge at which
``bist_done`` rises.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Request the test by a write of 1 to ``BIST_CTRL.START`` while ``BUSY``,
      ``INIT`` and ``BIST_BUSY`` are clear, or by a rising edge of ``bist_en``.
      A request during a window waits until the window has ended.
2     From *E* + 1, ``bp_ready`` is low and matrix writes are refused. At
      *E* + 3 the test starts, ``bist_done`` and ``bist_fail`` fall, and
      ``STATUS.BIST_BUSY`` is set.
3     At *F* = *E* + 20,487 (24.1 us at 850 MHz), ``bist_done`` rises and
      ``bist_fail`` is set if any macro failed. Both hold until the next test
      or reset.
4     Read ``BIST_SLICE`` and ``BIST_TOP`` for the failing macros.
5     Wait for ``bp_ready``, which rises at *F* + 133 after the histogram
      clear, and load the matrix again before the next window.
====  ==========================================================================

The result fields are given in the next table. Both registers are cleared
when a test starts.

======================  =====================================================
Field or pin            Content
======================  =====================================================
``BIST_SLICE``          Bit 8\ *s* + 2\ *c* + *b*: macro of row bank *b* and
                        column bank *c* in slice *s* failed
``BIST_TOP`` bits 3:0   Matrix, LLR, histogram and pivot table macro failed
``STATUS.BIST_BUSY``    The test is running
``STATUS.BIST_DONE``    A test has finished, and no test has started since
``STATUS.BIST_FAIL``    The last test found a fault in some macro
``bist_done``           Static level, as ``STATUS.BIST_DONE``
``bist_fail``           Static level, high when the last test found a fault
======================  =====================================================

The test writes and reads the stored words of the macros and never applies
the slice's offset words. The edges of a test are listed in the interface
document (Crescentmoon-OSD interface, section 5), and its method in the
memory test document (Crescentmoon-OSD memory test).

9 Peak window cycles
====================

``MAX_CYCLES`` (0x07, read-only, cleared on read) holds the largest cycle
count of any window whose last correction beat was taken since reset or
since the last read of the register, failed windows included
(Crescentmoon-OSD interface, section 4.3). Software that reads ``CYCLES``
only after a burst of windows can read ``MAX_CYCLES`` at the same time to
learn whether any window of the burst came near the 15,000-cycle limit. A
read returns the value before the edge at which it was first sampled and
clears the register at that edge, and a window that completes at that edge
is kept for the next read, so successive reads together see every window.
A write to 0x07 is acknowledged and has no effect. In release 1.0.1 the
address is unmapped and reads 0.
