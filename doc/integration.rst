.. ============================================================================
.. integration.rst   Hand-off and chip integration notes
.. ============================================================================

====================================
Crescentmoon-OSD integration notes
====================================

Crescentmoon-OSD is delivered as one hard block, ``osd_top``, in ASAP7. It
holds four placed copies of the hardened slice ``osd_slice`` and 36 SRAM
macros, and runs on one clock, ``clk``, at 1 GHz or 850 MHz by speed grade.
The die carries two of these blocks, one for each code block, each with the
BP array to its west and the clock generator at its southwest corner. The
ports and registers are specified in the interface document
(Crescentmoon-OSD interface), and the layout in the floorplan document
(Crescentmoon-OSD floorplan and clocks).

These notes are for release 2.0.1. One layout of each level is built with the
constraints of the 1 GHz grade and signed off against the limits of both
grades (Crescentmoon-OSD specification, section 8.1). The constraints and
the flat timing reports of the hand-off come once for each grade, and every
other view is one file that serves both. The layouts are slice run 13 and
top run 19, and every figure below names the run that gave it. Release
2.0.1 is commit 9449d1b, whose clean build rebuilt both layouts byte for
byte and passed sign-off at both grades (Release record, Crescentmoon-OSD).
Figures that rest on the typical-only SRAM views are estimates.

``MAX_CYCLES`` (0x07) is part of the RTL and of the top netlist, so the
block has no ECO top, and the register behaves as in release 1.1 (section
9). The hand-off of release 2.0 is rebuilt by ``make signoff`` in a clean
clone of its release commit, 59acaaf, and that of release 1.1, at 850 MHz
with its ECO top, in a clean clone of 8952edf.

Speed grades
============

The two grades differ only in the clock period of ``func`` and ``bist`` and
in the figures that follow from it. Function, ports, registers, cycle
counts, outlines and pins are the same. The grades are compared in the next
table, where ``<level>`` is ``osd_top`` or ``osd_slice`` and ``<mode>`` is
``func``, ``bist`` or ``shift``.

======================================  ======================================  ======================================
Item                                    1 GHz                                   850 MHz
======================================  ======================================  ======================================
Sign-off configurations                 ``osd_slice_1ghz``, ``osd_top_1ghz``    ``osd_slice``, ``osd_top``
``GRADE`` of the source constraints     ``1ghz`` (the default)                  ``850mhz``
Period in ``func`` and ``bist``         1.000 ns                                1.176 ns
Period in ``shift``                     10 ns                                   10 ns
BP stream, each way (45.1 %)            451.0 ps                                530.4 ps
Correction stream, each way (40.0 %)    400.0 ps                                470.4 ps
Register port, each way (50.2 %)        502.0 ps                                590.4 ps
Bound on static and reset pins          1,000 ps                                1,176 ps
Constraints in the hand-off             ``sdc/<level>_1ghz_<mode>.sdc``         ``sdc/<level>_850mhz_<mode>.sdc``
Slice budget in the hand-off            ``sdc/osd_slice_1ghz_budget.sdc``       ``sdc/osd_slice_850mhz_budget.sdc``
Flat timing in the hand-off             ``timing/flat_1ghz_*.rpt`` and          ``timing/flat_850mhz_*.rpt`` and
                                        ``timing/flat_timing_1ghz.txt``         ``timing/flat_timing_850mhz.txt``
======================================  ======================================  ======================================

The port budgets are shares of the period, counted from the mean clock
arrival at the block's port registers (section 4.1). In ``shift`` the
functional ports keep the 850 MHz figures at both grades, and the scan pins
have 4 ns. The bound on static and reset pins is one period from ``rst_n``
and ``bist_en`` and to ``bist_done``, ``bist_fail`` and ``scan_out``, in the
modes where each is timed. Setup and hold uncertainty (35 and 8 ps), the
5 % derates and the clock-tree limits of section 4 are the same at both
grades. The slice's own budgets are given in section 2.

1 Hand-off folder
=================

``make handoff`` collects the views of both routed levels into one folder,
``build/handoff``, which the ``HANDOFF`` variable moves, and ``make
signoff`` ends with it. The ``RELEASE`` variable names the release in the
manifest (``make handoff RELEASE=2.0.1``). The folder holds a generated
``MANIFEST.txt`` that gives the size, SHA-256, level, view, grade, commit
and make target of every file. Its header names the release, the two grades
with their periods and the scan chains. A file of one grade carries the
grade in its name and in the grade column, and a file that serves both
grades is marked ``both``. The target fails if a required file of either
grade is missing or a file has no known view. The commit is taken from
``git describe --dirty``, so a folder built from a tree with uncommitted
changes says so in every row.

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
sdc       ``<level>_<grade>_<mode>.sdc`` for both         Block constraints of each grade and mode,
          levels, both grades and the three modes,        for flat runs and for the chip's budgets
          and ``osd_slice_<grade>_budget.sdc``
scan      ``osd_top_scan.json`` and                       Pattern generation and the chip's scan
          ``osd_slice_scan.json``                         connection (section 7)
timing    ``flat_<grade>_<mode>_<corner>.rpt`` for both   Reference for the chip's own flat runs
          grades and three modes at the slow and fast
          corners, and the summary
          ``flat_timing_<grade>.txt`` of each grade
========  ==============================================  ==========================================

ASAP7 has one set of extraction rules, so each SPEF serves both corners. The
abstract and timing views of each level are written from its final database
on its extracted parasitics, one corner a session, from the layout's SDC
(the 1 GHz grade in ``func``) without its ``set_driving_cell`` lines. With
several corners in one session the fast view took the slow clock-to-output,
and the driving cell would be counted into every arc. The top's timing views
leave out the path exceptions that name ``-through`` or ``-to`` pins, so
they can be tighter than the top's own constraints.

A timing view holds the arcs of its level, which do not depend on the
period, and the minimum period of ``clk``. The minimum periods of slice run
13 and top run 19 are given in the next table. They lie below 1,000 ps at
every corner, so one view serves both grades.

==========  ==========  ==========  ==========
Level       Slow        Fast        Typical
==========  ==========  ==========  ==========
osd_slice   968.2 ps    545.1 ps    683.5 ps
osd_top     922.2 ps    524.2 ps    657.4 ps
==========  ==========  ==========  ==========

The SDC files of the folder are written by the timer on the routed layout
from the source constraints (``flow/<level>/<level>.sdc`` with ``MODE`` set
to ``func``, ``bist`` or ``shift`` and ``GRADE`` to ``850mhz`` or
``1ghz``), one file for each level, grade and mode. They hold one reference
pin for the port budgets, the port register nearest the mean clock arrival
at both corners, in place of the procedure that finds it in the source. In
the trial hand-off of slice run 11 and top run 15, at 850 MHz, they gave the
slack of the source constraints within 2 ps at either corner. That
comparison has not been repeated on slice run 13 and top run 19.
``osd_slice_<grade>_budget.sdc`` holds only the slice's clock, port delays
and port environment from the functional file of its grade.

The flat timing reports time both levels as one netlist, each slice copy
with its own parasitics, in each mode at both corners and at both grades. A
miss there fails the project check of its own in ``make signoff``, so
``make handoff`` only reports it, but it fails if any grade, mode and corner
leaves no complete report. The flat timing check of slice run 13 and top
run 19 gave the summary in the next table. Hold, insertion and skew do not
depend on the period, and were the same at both grades.

=====  ======  =========  ==========  =======  =========  =======
Mode   Corner  Setup ps   Setup ps    Hold ps  Insertion  Skew ps
               (1 GHz)    (850 MHz)            ps
=====  ======  =========  ==========  =======  =========  =======
func   slow    +31.8      +127.3      +30.4    395.3      45.9
func   fast    +220.8     +308.5      +10.3    259.1      39.5
bist   slow    +31.8      +127.3      +30.4    395.3      45.9
bist   fast    +220.8     +308.5      +10.3    259.1      39.5
shift  slow    +718.1     +894.1      +30.4    395.3      45.9
shift  fast    +868.7     +1,044.7    +10.3    259.1      39.5
=====  ======  =========  ==========  =======  =========  =======

At the slow corner in ``func`` and ``bist``, the worst setup path ends
inside ``u_slice3`` at 1 GHz, at the window's popcount of a row bank
(``u_window.bank_count``), and runs from ``reg_addr[4]`` into
``u_regs.max_cycles_q`` at 850 MHz. In ``shift`` it runs at both grades from
the memory test's done flop to ``bist_done``, under the bound of one
period.

2 Slice abstract and budgets
============================

The top uses one abstract of the slice for all four copies. The slice
figures are given in the next table.

=================================  ===============================================
Item                               Value
=================================  ===============================================
Outline                            134.730 by 99.360 um, slice run 13
Routing layers                     M1 to M6
Supply pins                        ``VDD`` and ``VSS`` on the M6 straps
Signal pins                        382 on M6, on the east (spine) edge in R0,
                                   slice run 13
Clock pin                          ``clk`` at y = 49.232 um on the spine edge
Placement                          R0, MY, MX and R180 on the M6 track grid
Views                              Routed slice, one Liberty view a corner
=================================  ===============================================

The slice ports follow the specification (Crescentmoon-OSD specification,
section 4), with ``bc_comp``, ``own_len`` and ``own_comp`` for the
complement passes. The outline of 13,387 um2 lies within the slice's
die-area goal of 13,500 um2, at both grades.

Every slice port is registered on both sides, so the top and the slice each
see a single wire and its repeaters across the boundary. The budgets are
shares of the period, counted from the slice's own mean clock arrival at its
port registers. They are given in the next table for ``func`` and ``bist``.

================================  ======  =============  =============  =========
Ports                             Share   Outside,       Outside,       Minimum
                                          1 GHz          850 MHz
================================  ======  =============  =============  =========
All but ``slice_id``, each way    60 %    600 ps         706 ps         0
``slice_id`` (tied at the top)    10 %    100 ps         118 ps         0
================================  ======  =============  =============  =========

The slice keeps the rest of the period, 400 ps at 1 GHz and 470 ps at 850
MHz for the ports, and 900 and 1,058 ps for ``slice_id``. In ``shift`` the
same shares apply to the 10 ns period. The top's share is its
clock-to-output and the repeated wire from the spine centre to the slice
pin, about 300 ps at SS with the four-slice fanout of ``bc_col``. The slice
keeps a buffer and the wire to its port flops, about 150 ps. The mean
arrival at the slice's port registers, from the slice clock pin in the
sign-off of slice run 13, is given in the next table.

======  ===============  ==============  ===========================
Corner  Mean arrival     Port registers  Farthest from the mean
======  ===============  ==============  ===========================
SS      168.5 ps         1,735           11.0 ps
TT      125.9 ps         1,735           8.3 ps
FF      103.2 ps         1,735           7.0 ps
======  ===============  ==============  ===========================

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
of top run 19 is 343.278 by 217.620 um (74,704 um2), within the die-area
goal of 76,000 um2 at both grades.

4 Clock
=======

``clk`` runs at 1 GHz (1.000 ns) or 850 MHz (1.176 ns) by grade in the
``func`` and ``bist`` modes, and at 100 MHz in ``shift``. The layout was
built at 1 GHz with 35 ps of setup and 8 ps of hold uncertainty and 5 %
derates, at SS (0.63 V, 100 C) for setup and at SS and FF for hold. Its own
tree starts at the pin and reaches every flop and macro clock pin within
600 ps, with at most 100 ps of skew across both levels. The tree is the
same at both grades, and so are the clock figures below.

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
``clk``, *B* the port's budget at the grade in use (Speed grades), *D* the
neighbour's delay from its clock pin to the port (for a launch) or from the
port to its register (for a capture), and *s* and *h* its setup and hold
times.

=================  =============================  ===============================
Direction          Setup                          Hold (minimum delay 0)
=================  =============================  ===============================
Into the block     *C* + *D*\ max <= *A* + *B*    *C* + *D*\ min >= *A*
Out of the block   *C* >= *A* - *B* +             *C* <= *A* + *D*\ min - *h*
                   *D*\ max + *s*
=================  =============================  ===============================

A neighbour that launches into the block must therefore be clocked within
*A* - *D*\ min <= *C* <= *A* + *B* - *D*\ max. Each budget is 70 to 88 ps
shorter at 1 GHz than at 850 MHz, and the launch window of a neighbour
shrinks by as much. The scan pins have 4 ns, in ``shift`` only. The
neighbour's own uncertainty comes on top of these relations.

4.2 Latency to build
--------------------

The chip's tree must therefore bring the neighbours' port registers to about
*A*, as measured on the routed top. *A* does not depend on the grade,
because both grades time the one tree. The port registers include the 32
flops of ``MAX_CYCLES``, because the ports reach their next value
(Crescentmoon-OSD specification, section 9.2). The sign-off of top run 19
measured *A* as given in the next table, with the farthest of the 457 port
registers.

=======  ===========  ===========================  =============================
Corner   *A*          Farthest port register       Run
=======  ===========  ===========================  =============================
SS       339.5 ps     3.8 ps from the mean         Top run 19
TT       259.5 ps     4.2 ps from the mean         Top run 19
FF       217.2 ps     4.9 ps from the mean         Top run 19
=======  ===========  ===========================  =============================

*A* is smaller at FF than at SS. A neighbour whose tree scales otherwise
must meet the windows of section 4.1 at each corner on its own.

4.3 Insertion and skew
----------------------

The top drives the four slice clock pins from a trunk and H-tree of its own,
and the slices' own trees sit behind their pins. The figures of slice run 13
and top run 19 are given in the next table, the first two from the flat
timing check of both levels and the third from the top's clock check.

======================================  ==========  ==========
Figure                                  SS          FF
======================================  ==========  ==========
Insertion, every flop and macro pin     395.3 ps    259.1 ps
Skew across both levels                 45.9 ps     39.5 ps
Slice clock pins reached                213.0 to    140.5 to
                                        218.9 ps    144.6 ps
======================================  ==========  ==========

The top's own tree reads 374.1 ps of insertion and 24.7 ps of skew at SS in
the clock check of top run 19, and the slice's own tree 194.3 ps and
24.7 ps in the clock check of slice run 13. The limits are 600 ps of
insertion and 100 ps of skew.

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
the counters, ``MAX_CYCLES``, the results and the memory test results, with
``bist_done`` and ``bist_fail``. Memory contents are kept, except the
histogram, which is cleared after reset. Detector lists loaded before the
reset stay valid unless a memory test has run since, so the matrix need not
be loaded again.

The RTL carries concurrent assertions for simulation, which synthesis
drops. They are armed by two clock edges in reset and held off while the
block is in reset. The bench's reset run resets the block while idle, on
each stream, in mid-decode, in a pass and on the start edge of a pass, with
all of them on (Crescentmoon-OSD project checks, section 11.2).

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
127 in 128 cycles. The edges of a reset are listed in the interface
document (Crescentmoon-OSD interface, section 6), and the minimum length is
derived in the specification (section 6).

6 Power
=======

The block has one supply domain, ``VDD`` and ``VSS``. Both rails are fed
from bumps on M9, each rail on its own 50 um grid. The bumps stand in
columns at x = 19.3 + 50\ *k* um from the block's lower left corner, with
``VDD`` at y = 18.6 + 50\ *j* um and ``VSS`` 25 um above each ``VDD`` bump,
28 of each. Each bump is a 16 um pad that lands on the M9 straps of its own
rail. The static IR drop is at most 3 % of the supply on each rail, shared
as 1 % inside the slice and 2 % in the top, because the drops of the two
levels add. The drop analysis takes the macro powers in the next table. The
1 GHz figures are those of 850 MHz scaled by 1,000 / 850.

=====================  =====  =========  =========  ==========  ==========
Macro                  Count  Each,      Each,      Total,      Total,
                              1 GHz      850 MHz    1 GHz       850 MHz
=====================  =====  =========  =========  ==========  ==========
fakeregfile_64x64      32     1.77 mW    1.5 mW     56.64 mW    48.0 mW
fakeram7_2048x39       1      4.71 mW    4.0 mW     4.71 mW     4.0 mW
fakeram7_256x32        2      1.18 mW    1.0 mW     2.36 mW     2.0 mW
fakeram7_64x21         1      0.48 mW    0.4 mW     0.48 mW     0.4 mW
=====================  =====  =========  =========  ==========  ==========

The sign-off runs measure power on the bench run ``+test=workload`` at the
typical corner, clocked at the period of their grade, and the drop at that
power. The slice is fed over its M6 supply pins. The top is fed at its
bumps, and the sign-off drop analysis loads each slice abstract as one load
at the slice's centre, drawing the power that the slice's own run of the
same grade measured. The top's figure therefore rests on that model, and
the current paths inside a slice are covered only by the slice's own
analysis. The results are given in the next table.

=======  ==========  ==========  ===========  ===========  =======================================
Grade    Level       Power       Drop VDD     Drop VSS     Run
=======  ==========  ==========  ===========  ===========  =======================================
1 GHz    osd_slice   66.2 mW     0.79 %       0.82 %       Slice run 13
1 GHz    osd_top     290.7 mW    1.80 %       1.44 %       Top run 19, slices included
1 GHz    Sum         --          2.59 %       2.26 %       Limit 3 %
850 MHz  osd_slice   56.4 mW     0.67 %       0.70 %       Slice run 13
850 MHz  osd_top     247.7 mW    1.54 %       1.23 %       Top run 19, slices included
850 MHz  Sum         --          2.21 %       1.92 %       Limit 3 %
=======  ==========  ==========  ===========  ===========  =======================================

Power and drop are estimates, because the macros' power is only what the
drop analysis is given, and the activity comes from a simulation without
cell delays.

7 Scan
======

Scan is full scan with clock gating, in 24 chains of at most 1,500 flops,
each inside one slice or the top. The chains of slice run 13 and top run 19
are given in the next table, from their scan descriptions. Slice chain *k*
of ``u_slice``\ *s* is chain 4 + 5\ *s* + *k* of the block. The chains are
stitched by placement in every layout, so the order of the top's chains
differs from that of release 2.0, and test patterns must be generated from
these descriptions.

=====  ===============  ======  ===============================
Chain  Level            Flops   Ports
=====  ===============  ======  ===============================
0      top              1,132   ``scan_in[0]``, ``scan_out[0]``
1      top              1,132   ``scan_in[1]``, ``scan_out[1]``
2      top              1,132   ``scan_in[2]``, ``scan_out[2]``
3      top              1,130   ``scan_in[3]``, ``scan_out[3]``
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

The 30,882 flops of those runs are shifted at 100 MHz with ``scan_en`` high,
with 4 ns of each period outside the block on every scan pin, at both
grades. The 32 flops of ``MAX_CYCLES`` are ordinary scan flops in top chains
0 and 1. Every clock gate takes ``scan_en`` as its test enable, so every
flop is clocked while shifting. Each stage inverts the shifted bit, because
the scan flops have only an inverted output. A bit taken by the first stage
at edge *c* leaves the chain after edge *c* + *L* - 1 for a chain of *L*
flops, inverted when *L* is odd. The capture cycles, with ``scan_en`` low,
use the functional paths, which are timed at the period of the grade in
``func``.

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
2     From *E* + 1 ``bp_ready`` is low, and matrix writes acknowledged from
      *E* + 3 are refused. At *E* + 3 the test starts, ``bist_done`` and
      ``bist_fail`` fall, and ``STATUS.BIST_BUSY`` is set.
3     At *F* = *E* + 20,487 (20.5 us at 1 GHz, 24.1 us at 850 MHz),
      ``bist_done`` rises and ``bist_fail`` is set if any macro failed. Both
      hold until the next test or reset.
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
A write to 0x07 is acknowledged and has no effect. The register, its
address and its edges are those of release 1.1, and the cycle counts do not
depend on the grade.
