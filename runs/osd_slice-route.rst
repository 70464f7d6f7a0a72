.. ============================================================================
.. osd_slice-route.rst   Slice clock tree, routing and views
.. ============================================================================

==========================
Slice clock tree and route
==========================

All runs take the slice at ``WINDOW_DEPTH`` = 8 from detailed placement
through the clock tree, global and detailed routing, fill and GDS. Runs 6 to
10 used the netlist of the placement record (25,999 cells), and run 11 the
netlist of the current RTL (26,207 cells), built by ``make final-slice``.
Slack is at the slow corner and hold at the fast corner, both with the
propagated tree. The regfile views are typical only, so every figure that
touches a macro pin is an estimate.

1 Regfile pins off the M4 tracks
================================

Run 6, the first through the make target, stopped at pin access before
global routing::

    [ERROR DRT-0073] No access point for u_collar0.u_bank0.u_ram.u_macro/rdata_out[0]
    (fakeregfile_64x64). 1664 pins have none

The regfile pins are M4 bars at 0.108 + 0.096 k from the macro origin, and
the M4 tracks lie at 0.012 + 0.048 k. The macro rows stood at y = 0.270 and
68.390, which put every pin between two tracks. Each row of macros is now
moved inward to a multiple of 0.048 (0.288 and 68.352), and all 1,664 pins
have access points.

2 Memory clock pins
===================

The memory clock pins are taken off the clock net before the tree is built.
Run 7 hung them back on the nearest leaf net of the register tree. Each
regfile clock pin loads 25 fF, so the two pins of a macro slowed their leaf
buffer, and one macro (``u_collar1.u_bank0``) was put on a leaf behind a
clock gate, which would have stopped its clock::

    u_collar1.u_bank0.u_ram.u_macro/rclk on clknet_leaf_1__06637_, 4.7 um
    network latency u_collar2.u_bank0.u_ram.u_macro/rclk   265.7

Each macro now gets a ``BUFx12f`` of its own on the parent net of the
nearest leaf buffer, and only leaves whose path to the clock pin passes no
clock gate are used. The same run moved the tree from LVT to SLVT buffers,
because the tree's own latency was 202 to 213 ps against the 200 ps budget.
The arrivals at the slow corner with placement parasitics are compared in
the next table.

=============================  ==============  ==============
Figure                         Run 7           Run 8
=============================  ==============  ==============
Earliest register              179 ps          176 ps
Latest register                not measured    192 ps
Latest regfile clock pin       266 ps          189 ps
Tree, as the builder reports   202 to 213 ps   167 to 183 ps
Hold buffers                   2,889           1,371
=============================  ==============  ==============

3 Clock pin width
=================

Detailed routing of run 8 left two markers, both on the clock pin::

    violation type: Width Table   srcs: net:clk
        bbox = (129.6320, 48.3040) - (130.0320, 48.3680) on Layer M6
    violation type: Min Area      srcs: net:clk

The clock pin was drawn at twice the width of the other pins (0.064), which
the M6 width table does not allow, and the tree had given its root net the
double-width rule. The pin now has the common width of 0.032, and the root
net keeps the default rule. Run 9 routed with no marker.

4 Sign-off of run 9
===================

Sign-off of the timing and layout groups passed slack in every mode and
corner, and failed two checks:

* The netlist could not be read for power, because the scan stitch gave the
  enable buffers and their nets the same names::

      ERROR: Cannot add cell `\scan_enable_leaf_0_0' because a signal with the
      same name was already created

  The nets are now named ``scan_enable_<chain>`` and
  ``scan_enable_<chain>_<leaf>``.

* The static drop on VSS was 1.46 %, over the slice's 1 % share, at
  ``u_collar1.u_bank1`` and ``u_collar3.u_bank1``::

      fail drop/VSS: 1.462 % (at most 1), 10.2 mV at u_collar3.u_bank1.u_ram.u_macro

  Every macro was tapped by one or two core strap pairs at the 5.4 pitch,
  and the other six macros stood at 6.2 to 7.0 mV. Each macro now has a
  grid of its own with M5 pairs at a 1.8 pitch up to the M6 straps, and no
  halo, since a halo cut the core straps back from the rails of the
  neighbouring rows. Run 10 read 0.39 % on VDD and 0.42 % on VSS.

The same run showed that a ``scan_out`` port buffer placed next to the last
flop of its chain and kept from repair left a 110 um wire unrepaired (slack
-64 ps in run 6). The buffer now stands at the pin.

5 Results
=========

The runs are compared in the next table.

===  ===================================  ======  ======  ======= ========  ====
Run  Change                               WNS ps  TNS ps  Hold ps Overflow  DRC
===  ===================================  ======  ======  ======= ========  ====
6    First tree, stock settings           -64.3   --      --      not run   --
7    Macros on M4 tracks, own tree hooks  +71.6   0       +9.7    not run   --
8    SLVT tree, a buffer a macro          +111.3  0       +10.0   14        2
9    Single-width clock pin               +125.9  0       +6.9    7         0
10   Net names, macro power grid          +80.1   0       +9.1    11        0
11   Current RTL, ``make final-slice``    +141.8  0       +6.0    18        0
===  ===================================  ======  ======  ======= ========  ====

Runs 6 to 8 give the flow's slack at the clock tree stage, runs 9 and 10
its slack after routing, and run 11 the sign-off figures. Run 11 is the
record. Its sign-off of the timing and layout groups passed every check:
setup +141.8 ps (func, SS), hold +6.0 ps (func, FF), no TNS in any mode,
static drop 0.67 % on VDD and 0.71 % on VSS, 56.4 mW. The project checks
read 183.6 ps of insertion and 20.4 ps of skew, hold buffers at 3.7 % of
cell area, 5.2 % SLVT cells, and at least 96.9 ps of slack at every regfile
pin.

Global routing ended with 7 to 18 gcell edges over capacity, and detailed
routing closed them in every run.

The DRC and LVS groups of sign-off also passed on the GDS of run 11. The
regfile macros have no layout and were taken as their LEF pins, and the DRC
deck ran on 36 of the die's 140 windows. The timing views were written from
run 11, one corner a session, with its extracted parasitics.

Not checked: the DRC deck's other 104 windows, and the macros' own layout,
which the kit does not have.

6 Run 12, complement passes
===========================

Run 12 is the slice with complement passes (RTL at commit 38ed76d) in the
outline of 134.730 x 99.360 that the floorplan document derives, built by
``make final-slice`` with the ECO stage. It is the run of record. Global
routing ended with no gcell edge over capacity, detailed routing with no
marker, and the ECO stage found nothing to repair and passed the database
through. Its figures are given in the next table, beside run 11.

======================  ==============  ==============
Figure                  Run 11          Run 12
======================  ==============  ==============
Cells, synthesized      26,199          30,144
Cell area, routed       4,671 um2       5,239 um2
Utilization, routed     52.5 %          53.6 %
Die                     12,569 um2      13,387 um2
Overflow at global      18 edges        0
route
Setup, func SS          +141.8 ps       +45.7 ps
Hold, func FF           +6.0 ps         +7.2 ps
Power                   56.4 mW         56.4 mW
Drop VDD / VSS          0.67 / 0.71 %   0.55 / 0.64 %
======================  ==============  ==============

The worst setup path at SS runs from a head-column flop of the window
(``u_window.gen_slot[0].stored[66]``) through the new registered popcount
of one row bank to ``u_window.bank_count[0][11]``: 13 full adders in RVT
after 191 ps of clock, arriving at 1,229 ps against 1,275 ps required. The
popcount is limited by its single cycle; a split into two registered halves
or LVT adders would be tried next. The worst hold path at FF is the
broadcast input ``bc_col[63]`` into ``in_col[63]``: 7.2 ps, with one hold
buffer behind the port buffer, set by the 8 ps hold uncertainty and the
slice's budgeted input delay.

Run 11 reached detailed routing with 18 gcell edges over, 15 of them on M6
at x 41 to 42.8 um, over the abutting macro pair of collars 0 and 1 where M6
is the only horizontal layer. Run 12 has 2.7 um more channel between the
macro rows and none over. Whether the taller channel alone removed the
overflow was not tried apart. Hold repair inserted 2,229 buffers (3.4 % of
the cell area, under the 8 % target).

The sign-off run of run 12 passed every group except the record, whose
figures had moved with the change and were then recorded. The DRC deck ran
on 36 of the die's 140 windows.
