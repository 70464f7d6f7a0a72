.. ============================================================================
.. osd_top-route.rst   Top clock tree, routing and GDS
.. ============================================================================

========================
Top clock tree and route
========================

All runs take the top from detailed placement through the clock tree,
routing, fill and GDS, with the four slices read through the views of the
routed slice. Runs 4 to 9 used the netlist of the placement record, and
runs 10 to 12 the netlist of the current RTL, built by ``make final-top``
against slice run 11. Arrivals are at the slow corner with the late derate.
A slice register's arrival is the arrival at its slice pin plus its arrival
inside the slice, 145 to 165 ps (mean 153 ps) at the slow corner.

1 Slices clocked early by the stock tree
========================================

Run 4 left the slice clock pins on the clock net and let the tree builder
balance them against the top's registers::

    [INFO CTS-0901]  Latency 147.0 - 284.0 ps, skew 137.0 ps

The slice pins were reached at 154 to 166 ps and the top's registers at 277
to 297 ps. With the slice's own tree behind the pins, the slice registers
came about 30 to 60 ps after the top's, and the four pins were 12 ps apart.

From run 5 on, the flow builds the trunk and the H-tree to the slice pins
itself, as a chain of ``BUFx12f`` cells along the planned path, and the tree
builder grows only the top's register tree. That tree hangs on a root at the
centre behind a chain of delay buffers, whose length sets the top's
arrival. The results are given in the next table.

===  ===========  ==========  ===============  ===============  ============
Run  Delay cells  Gate tap    Slice pins       Top registers    Slice mean
===  ===========  ==========  ===============  ===============  ============
5    2            root net    238.7 to 239.3   337 to 479       392
6    8            2 before    213.0 to 213.6   452 to 483       366
7    5            1 before    213.0 to 213.6   402 to 416       366
8    3            1 before    213.0 to 213.6   358 to 372       366
===  ===========  ==========  ===============  ===============  ============

In run 5 the two clock gates sat on the register tree, and the 629
registers behind one of them came 140 ps after the rest. From run 6 the
gates tap the delay chain ahead of the root, which puts the gated and free
registers within 20 ps of each other. Run 8 was kept. Its mean top register
lies 4 ps (slow) and 11 ps (fast) ahead of the mean slice register, and the
four slice pins lie within 0.6 ps.

2 V7 cuts at the slice edge
===========================

Detailed routing of run 8 left 254 markers::

    168 violation type: Cut Spacing      (V7, net VDD)
     84 violation type: Cut Short        (V7, net VDD)
      1 violation type: Width Table      (M5, net clk)
      1 violation type: Min Area         (M5, net clk)

The V7 markers lay in a row at y = 114.7 to 115.2 under ``u_slice3``, on
every M7 strap of its grid. The M8 VDD strap there (114.67 to 116.27)
crossed the south edge of the slice at 115.28. The core grid placed stacked
M5 to M8 vias on its half of the strap and the slice grid placed M7 to M8
vias on the other half, at the same places, because the slice's M7 straps
fall on the core M5 straps in that slice. The M8 offset was moved so that
no M8 strap comes within 0.6 of a slice edge. The two clock markers were the
double-width clock pin, as in the slice, and the pin now has the common
width. Run 9 routed with no marker.

3 Sign-off of run 9
===================

Sign-off of the timing and layout groups failed three checks::

    fail port_buffers: 6 ports meet logic with no buffer or pad between:
        bist_en, scan_in[0], scan_in[10], scan_in[12], scan_in[13] and 1 more
    fail hold/shift/SS: -0.063849 ns (at least 0),
        scan_in[0] to u_sync_reset.first_stage$_DFF_P_/SI
    fail drop/VDD: 10.087 % (at most 2), 70.6 mV at u_ram_pivot.u_macro

The flow runs in the functional mode, where case analysis holds the scan
inputs and ``bist_en``. The flow's port buffering skips such inputs, and its
hold repair never saw the shift paths. Inputs left bare now get a
``BUFx2`` at their pin after global placement, and after the clock tree the
case values on ``scan_en`` and ``scan_in`` are lifted for one hold repair,
with the scan inputs at the mean clock arrival. That repair added 38 buffers
at the top.

The drop sat at the pivot RAM on the south edge. The M8 offset of run 9 put
the first M8 pair 10.5 above the RAM, so the RAM was fed through 11 of M5.
Run 10 moved the M8 offset to 1.0, which brings a pair across the RAM, and
dropped 1.75 % on VDD and 3.0 % on VSS. The core grid makes no vias from M5
to M8 over a memory, so run 11 gave each memory M5 pairs of its own that
rise to M8, which left 2.45 % on VSS. Run 12 halved the M8 pitch to 10.8,
which puts VSS straps along both long edges of the pivot RAM and keeps the
0.6 clearance at every slice edge.

4 DRC of the merged GDS
=======================

The DRC group of sign-off on run 12 failed on the power grid::

    fail rule/V6.S.1-2-3: 28647 of 'Min. spacing between V6 : 45nm' at (146.54, 111.81)
    fail rule/M6.W.2: 417 of 'Max. vertical width of M6 : 640nm' at (140.92, 109.27)
    fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple
        of its minimum width' at (168.17, 111.89)

Every marker lay in a stacked via from an M5 strap to an M8 strap. Under a
1.6 um M8 strap the default stack put its V6 cuts 0.034 apart, 24 rows by 2,
on M6 pads 1.6 um tall. Run 13 kept the M6 pads at the minimum width, which
leaves one cut a layer, and met the rules but dropped 7.19 % on VDD at the
pivot RAM. Run 14 keeps the cuts 0.078 apart in six rows at most, which
gives M6 pads 0.42 um tall, and the memory grids have their M5 pairs at a
1.35 um pitch, twice as many stacks over each memory. DRC and LVS then
passed on 150 of the die's 748 windows.

5 Drop with the slices' own power
=================================

Up to run 13 the drop analysis took the slices' power from their timing
views alone (21.7 mW for the whole top). For run 14 a sign-off run of the
slice was at hand, and each slice counted with its 56.4 mW (247 mW in
all)::

    fail drop/VDD: 4.4616 % (at most 2), 31.2 mV at u_slice3 (273.348, 164.869)
    fail drop/VSS: 3.3111 % (at most 2), 23.2 mV at u_slice0 (65.146, 55.067)

The currents of that analysis are largest on the M8 straps next to each M9
strap (5 mA a strap), and M8 has 0.40 ohm a square in sign-off, so most of
the drop is lateral conduction over the 25 um between M9 straps of one rail.
The same analysis, run alone on trial floorplans, gave the figures in the
next table.

================================================  ========  ========
Grid over the slices                              VDD       VSS
================================================  ========  ========
M7 at 10.8, M8 1.6 wide at 10.8 (run 14)          31.2 mV   23.2 mV
M7 at 5.4, M8 1.6 wide                            27.1 mV   not run
M7 at 5.4, M8 2.0 wide (the widest allowed)       24.6 mV   18.3 mV
================================================  ========  ========

No trial reached the top's 2 % share (14 mV), so the grid of run 14 was
kept at first.

6 Drop at the bumps
===================

Runs up to 14 fed each supply over the full length of its M9 straps, the
top's supply pins. The power plan feeds the top at bump sites, so from run
15 the analysis is fed at the bumps: 28 of each rail, 16 um pads, each rail
on a 50 um grid. On the grid of run 14 that raised the drop to 36.1 mV on
VDD and 29.4 mV on VSS in a trial analysis of the placed top.

The sign-off analysis draws each slice's current from the slice's centre.
Its worst node in run 14, ``u_slice3`` at (273.348, 164.869), is that
centre, and the slice's supply pins are tied to it at the middle of each
M6 pin. The current then runs sideways along the M6 pins to the nearest
M7 strap of its rail (2.8 um away for VDD), and on M8 from the bump columns
to the slice's centre line. Trials with one layer's resistance set near
zero located the drop (VDD, bump feed):

================================================  ========
Resistance set near zero                          VDD
================================================  ========
None (grid of run 14)                             36.1 mV
M6                                                22.0 mV
M8                                                18.4 mV
M8 and M9                                         15.7 mV
M7, V7, M8, V8 and M9                             13.1 mV
================================================  ========

Each step of the next table adds to the one above it, on the placed top
with bump feed.

================================================  ========  ========
Grid                                              VDD       VSS
================================================  ========  ========
Run 14, fed over the M9 straps                    31.2 mV   23.2 mV
Run 14, fed at bumps in staggered columns         36.1 mV   29.4 mV
M7 at 5.4, a pair astride each slice centre line  28.4 mV   22.2 mV
M8 2.0 wide at 6.0 (1.0 spacing)                  18.5 mV   14.7 mV
M9 mesh as M8, columns of both rails at 15.2      9.3 mV    8.2 mV
M8 cut at the slice edges, V8 six by six          10.1 mV   9.7 mV
Columns at 19.3, 4 um from both centre lines      8.9 mV    9.9 mV
================================================  ========  ========

The first column position put the west slices' centre line on a column and
the east slices' 8.1 um from one. At 19.3 both lie 4 um from a column. Row
phases of 8.6, 18.6 and 28.6 um moved the worst figure by about 2 mV and
18.6 was kept. The last row uses the feed points that sign-off reads
(``signoff/osd_top.bumps.toml``).

Run 15 builds the top with this grid. Its router left no marker, and its
sign-off gives 8.9 mV (1.27 %) on VDD and 9.9 mV (1.41 %) on VSS::

    VDD at the 512 points of power.sources; VSS at the 544 points of power.sources
    Percentage drop  : 1.27 %
    Percentage drop  : 1.41 %

7 Results
=========

The runs are compared in the next table.

===  ==================================  ======  ======  =======  ========  ====
Run  Change                              WNS ps  TNS ps  Hold ps  Overflow  DRC
===  ==================================  ======  ======  =======  ========  ====
4    Stock tree, slices as sinks         +57.8   0       +10.0    not run   --
5    Own trunk and H-tree, 2 delays      +49.6   0       +10.1    not run   --
8    3 delays                            +119.9  0       +11.9    0         254
9    M8 offset, clock pin width          +82.4   0       -63.8    0         0
10   Current RTL, port buffers, shift    +125.7  0       +10.0    0         0
     hold, M8 across the pivot RAM
11   Memory M5 grids                     +128.9  0       +5.2     0         0
12   M8 pitch 10.8                       +100.9  0       +9.9     0         0
13   Single-cut M5 to M8 stacks          +89.9   0       +12.7    0         0
14   Six-row stacks, memory M5 at 1.35   +106.4  0       +10.0    0         0
15   Bump feed, M8 and M9 meshes, M7 on  +113.5  0       +11.3    0         0
     the slice centre lines
===  ==================================  ======  ======  =======  ========  ====

Runs 4 and 5 give the flow's slack at the clock tree stage, run 8 its slack
after routing, and runs 9 to 15 the sign-off figures of the timing and
layout groups. Run 15 is the record. Its sign-off passed the timing and
layout groups with setup +113.5 ps (func, SS), hold +11.3 ps (FF), no TNS in
any mode, and a drop of 1.27 % on VDD and 1.41 % on VSS at the bumps, with
the slices at their own power. Run 14 missed the drop limit (4.46 % and
3.31 %, fed over the M9 straps).

The project checks on run 15 read the following. The flat timing of both
levels gives setup +106.1 ps and hold +11.4 ps, with 383.9 ps of insertion
and 45.9 ps of skew over every register and macro clock pin (slow corner).
The top's own tree has 377.1 ps of insertion and 39.0 ps of skew, hold
buffers take 0.6 % of the cell area and SLVT cells are 8.3 %. Every top
memory pin keeps at least 96.9 ps of slack, all 24 scan chains shift their
pattern through the routed netlists of both levels, the memory test names
each of the 36 faulty macros alone, and the committed bump feed points
match the routed M9 straps.

The drop of the pivot RAM in each run is given in the next table.

===  ==========================================  ========  ========
Run  Grid near the pivot RAM                     VDD       VSS
===  ==========================================  ========  ========
9    First M8 pair 10.5 above the RAM            10.09 %   4.13 %
10   M8 pair across the RAM                      1.75 %    3.00 %
11   M5 pairs of the memory grid rise to M8      1.59 %    2.45 %
12   M8 at 10.8 pitch, VSS along both edges      1.13 %    1.64 %
13   Single-cut stacks                           7.19 %    4.58 %
===  ==========================================  ========  ========

Runs 9 to 13 count the slices by their timing views. In run 14 the worst
places lie at the slices, not at the pivot RAM.

Not checked: the DRC deck's other 598 windows and the memories' own
layout, which the kit does not have. The slices are timed at the top through
their Liberty views, and the flat run of both levels is a project check.

8 Run 16, complement passes
===========================

Run 16 is the top of the changed RTL (commit 38ed76d), re-planned around the
slice of slice run 12: die 343.278 x 217.620 (74,704 um2), spine 73.386, bump
columns at 21.581 + 50 k. It is the run of record. Global routing ended
with no overflow, detailed routing with no marker, and the ECO stage passed
the database through. Its figures are given in the next table.

======================  ==============  ==============
Figure                  Run 15          Run 16
======================  ==============  ==============
Cells, synthesized      17,200          18,868
Die                     71,853 um2      74,704 um2
Setup, func SS          +113.5 ps       +115.8 ps
Hold, func FF           +11.3 ps        +11.5 ps
Power                   247.2 mW        247.6 mW
Drop VDD / VSS          1.27 / 1.41 %   1.54 / 1.23 %
Flat setup / hold       +106.1 / +11.4  +30.0 / +7.6 ps
Flat insertion, skew    383.9, 45.9 ps  394.1, 39.3 ps
======================  ==============  ==============

The worst setup path of the top at SS is the register request ``reg_req``
into ``u_regs.write_data[22]``: the port budget of 590 ps after the
370 ps clock arrival of the port registers, then a NAND and three buffers of
the write-enable fanout, 115.8 ps spare. The worst hold path at FF is a
scan shift from ``u_ingress.b_key_q[3]`` into ``u_ingress.c_key_q[1]``,
11.5 ps, with no logic between the flops. The setup path is limited by
the input budget of the register port and the fanout of the write enable
behind it; a register copy of the enable for each half of the register
file would be tried first if the budget grew. The hold path is limited by
the 8 ps hold uncertainty on a flop-to-flop shift path, and needs nothing.

The flat timing across both levels (project check, both netlists with their
SPEF) reads setup +30.0 ps at SS, on the popcount path of slice 3's window
(the slice's worst path, 15.7 ps less than in the slice's own sign-off; the
difference was not broken down), and hold +7.6 ps at FF, from
``u_slice2/in_sc_valid`` into a scatter list flop of the slice control. Both
are limited inside the slice; the popcount split named in the slice record
would be tried first.

The drop analysis loads each slice as one load of 56.4 mW at its centre, as
before, and the worst place is the centre of slice 2 (VDD). The sign-off run
failed only the record, whose figures had moved, and the levels check,
because the slice's own run had not yet passed with its record. Both are
settled in the clean run.
