.. ============================================================================
.. integration.rst   Hand-off and chip integration notes
.. ============================================================================

====================================
Crescentmoon-OSD integration notes
====================================

Crescentmoon-OSD is delivered as one hard block, ``osd_top``, of
338.580 by 212.220 um in ASAP7, which holds four placed copies of the
hardened slice ``osd_slice`` and 36 SRAM macros. It runs on one clock,
``clk``, at 850 MHz. The die carries two of these blocks, one for each code
block, each with the BP array to its west and the clock generator at its
southwest corner. The ports and registers are specified in the interface
document (Crescentmoon-OSD interface), and the layout in the floorplan
document (Crescentmoon-OSD floorplan and clocks).

Both levels pass sign-off, built from a clean checkout (Sign-off from a
clean checkout, in the run records). Figures marked as estimates rest on the
typical-only SRAM views.

1 Hand-off views
================

The views are built by make from a clean checkout, in the folders given in
the next table. ASAP7 has one set of extraction rules, so each SPEF serves
both corners.

==================  ========  =================  ==============================================
View                Level     Target             File
==================  ========  =================  ==============================================
GDS                 top       ``final-top``      ``build/osd_top/final/osd_top.gds``, slice
                                                 GDS merged
Netlist             top       ``final-top``      ``build/osd_top/final/osd_top.v``, slices as
                                                 instances of ``osd_slice``
Netlist             slice     ``final-slice``    ``build/osd_slice/final/osd_slice.v``
SPEF                top       ``final-top``      ``build/osd_top/final/osd_top.spef``
SPEF                slice     ``final-slice``    ``build/osd_slice/final/osd_slice.spef``
DEF                 both      ``final-*``        ``build/<level>/final/<level>.def``
Abstract LEF        slice     ``views-slice``    ``build/osd_slice/views/osd_slice.lef``
Liberty             slice     ``views-slice``    ``build/osd_slice/views/osd_slice_slow.lib``,
                                                 ``_fast.lib``, ``_typical.lib``
SDC of the layout   both      ``final-*``        ``build/<level>/final/<level>.sdc``
                                                 (``func``)
SDC by mode         both      source             ``flow/<level>/<level>.sdc`` with ``MODE``
                                                 set to ``func``, ``bist`` or ``shift``
Scan description    both      ``final-*``        ``build/<level>/final/<level>_scan.json``
Abstract LEF        top       ``views-top``      ``build/osd_top/views/osd_top.lef``
Liberty             top       ``views-top``      ``build/osd_top/views/osd_top_slow.lib``,
                                                 ``_fast.lib``, ``_typical.lib``
==================  ========  =================  ==============================================

The per-mode constraints are one Tcl file a level, which reads ``MODE`` from
a Tcl variable or the environment. The abstract and timing views of both
levels are written from the final database, one corner a session, from the
layout's SDC without its ``set_driving_cell`` lines. The top's timing views
leave out the path exceptions that name ``-through`` or ``-to`` pins, so
they can be tighter than the top's own constraints.

2 Slice abstract
================

The top uses one abstract of the slice for all four copies. The slice
figures are given in the next table.

=================================  ===============================================
Item                               Value
=================================  ===============================================
Outline                            130.032 by 96.660 um
Routing layers                     M1 to M6
Supply pins                        ``VDD`` and ``VSS`` on the M6 straps
Signal pins                        393 on M6, on the east (spine) edge in R0
Clock pin                          ``clk`` at y = 48.336 um on the spine edge
Placement                          R0, MY, MX and R180 on the M6 track grid
Port budgets                       706 ps (60 % of the period) outside, each
                                   way; ``slice_id`` 118 ps; minimum 0
Views                              Routed slice, one Liberty view a corner
=================================  ===============================================

The slice budgets count from the slice's own mean clock arrival at its port
registers. Every slice port is registered on both sides, so the top and the
slice each see a single wire and its repeaters across the boundary. The
regfile macros have a typical view only, so the slice's timing views are
estimates at the slow and fast corners.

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
The integrator must keep chip-level signal wires off M8 and M9 over the
block.

4 Clock
=======

``clk`` runs at 850 MHz (1.176 ns) in the ``func`` and ``bist`` modes and at
100 MHz in ``shift``. The block was closed with 35 ps of setup and 8 ps of
hold uncertainty and 5 % derates, at SS (0.63 V, 100 C) for setup and at
SS and FF for hold. Its own tree starts at the pin and reaches every flop
and macro clock pin within 600 ps, with at most 100 ps of skew across both
levels.

The port budgets count from *A*, the mean clock arrival at the block's port
registers at the corner in question, measured from the ``clk`` pin. The
registers of the neighbours that launch into ``bp_*``, ``reg_*`` and
``corr_ready``, and that capture ``bp_ready``, ``reg_ack``, ``reg_rdata``,
``corr_valid`` and ``corr_data``, must be clocked within the window that the
budgets assume. The relations are given in the next table, where *C* is the
neighbour register's clock arrival, measured from the same point of the
chip's tree as ``clk``, *B* the port's budget, *D* the neighbour's delay from
its clock pin to the port (for a launch) or from the port to its register
(for a capture), and *s* and *h* its setup and hold times.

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

*A* is reported at each corner by the sign-off run of the routed top, which
times the ports against it. That run has not been made, so *A* is not yet
measured at either corner. The clock budget puts the top sinks within 25 ps of the
mean slice sink, which with 250 ps to the slice pins and the routed slice's
insertion of 167 to 187 ps gives an estimate of about 430 ps at SS. The
figures that are still to be measured on the routed top are *A* at SS and
FF, the spread of the port registers about it, and the insertion and skew
across both levels.

5 Reset and static pins
=======================

The pins that are not timed against ``clk`` are given in the next table.

=============  ====  ==============================================================
Pin            Dir   Use
=============  ====  ==============================================================
``rst_n``      in    Asynchronous, active low, at least 4 cycles with ``clk``
                     running. Two-stage synchronizer in the block; the pin wire is
                     bounded to one period and has no hold check.
``bist_en``    in    Static level. A rising edge starts the memory test. Two-stage
                     synchronizer; held at 0 in ``func`` and at 1 in ``bist``.
``bist_done``  out   Static level, high when a test has finished
``bist_fail``  out   Static level, high when the last test found a fault
``scan_en``    in    0 in ``func`` and ``bist``, 1 to shift
``scan_in``    in    Held while the block runs at speed
=============  ====  ==============================================================

The block takes reset at the third clock edge that samples ``rst_n`` low,
and runs again from the third edge that samples it high. ``bp_ready`` rises
after the 261st edge counted from the first that samples ``rst_n`` high,
once the histogram has been cleared.
Each reset edge is listed in the interface document (Crescentmoon-OSD
interface, section 6).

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
typical corner, and the drop at that power, as given in the next table.
The slice is fed over its M6 supply pins, and the top at its bumps with
each slice drawing its own measured power.

==========  ==========  ===========  ===========  ==========================
Level       Power       Drop VDD     Drop VSS     Run
==========  ==========  ===========  ===========  ==========================
osd_slice   56.4 mW     0.67 %       0.71 %       Slice run 11
osd_top     247.2 mW    1.27 %       1.41 %       Top run 15, slices included
Sum         --          1.94 %       2.12 %       Limit 3 %
==========  ==========  ===========  ===========  ==========================

7 Scan
======

Scan is full scan with clock gating, in 24 chains of at most 1,500 flops,
each inside one slice or the top. The chains are given in the next table.

==============  ===================================  =====  ========
Chains          Ports                                Flops  Level
==============  ===================================  =====  ========
0 to 3          ``scan_in[k]``, ``scan_out[k]``      1,050  top
4 + 5\ *s* to   ``scan_in[4 + 5s + k]``,             1,223  slice *s*
8 + 5\ *s*      ``scan_out[4 + 5s + k]``
==============  ===================================  =====  ========

The 28,658 flops are shifted at 100 MHz with ``scan_en`` high, with 4 ns of
each period outside the block on every scan pin. Every clock gate takes
``scan_en`` as its test enable, so every flop is clocked while shifting.
Each stage inverts the shifted bit. The order of each chain, its ports, its
length and its number of inversions are in the scan description written by
the stitching step (``<level>_scan.json``, table of section 1). The slice
description holds chains 0 to 4 of one copy, and applies to each copy with
its port offset of 4 + 5\ *s*. No chain ends on a synchronizer flop.

8 Memory test
=============

The memory test checks all 36 macros at speed and is started by a rising
edge of ``bist_en`` or through the register port, while the block is idle.
It ends 20,487 edges after the request is taken, with ``bist_done`` high and
``bist_fail`` high if any macro failed. The failing macros are read from
``BIST_SLICE`` and ``BIST_TOP``. The test overwrites every macro, so the
detector lists must be loaded again after it. Its timing is given in the
interface document (Crescentmoon-OSD interface, section 5) and its method
in the memory test document (Crescentmoon-OSD memory test).
