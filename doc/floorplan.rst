.. ============================================================================
.. floorplan.rst   Floorplan, power grid and clock plan of both levels
.. ============================================================================

=====================================
Crescentmoon-OSD floorplan and clocks
=====================================

Crescentmoon-OSD is laid out as a top level, ``osd_top``, that holds four
copies of one hardened slice, ``osd_slice``, around a vertical spine. Each
slice keeps its eight column-bank macros in the outer part of its outline
and its window, find-first and control logic beside the spine, where all of
its pins are. The spine holds the top logic and the four top memories. All
figures below are in um unless a unit is given. Figures from placement rest
on the platform's typical-only SRAM views and are estimates.

1 Slice
=======

1.1 Size
--------

The slice outline follows from the synthesis of the slice with complement
passes at ``WINDOW_DEPTH`` = 8 and from the utilization target of 54 % once
routed, within one point. The inputs to the sizing are given in the next
table.

======================================  =========  ==========================
Quantity                                Value      Source
======================================  =========  ==========================
Cells after synthesis                   30,152     synthesis report
Registers                               6,589      synthesis report
Standard-cell area after synthesis      4,302 um2  synthesis report
Standard-cell area, trial placement     4,993 um2  placed slice, scan swapped
Growth from placement to routing        +5.3 %     slice run 11 (4,437 to
                                                   4,671 um2)
Eight fakeregfile_64x64                 1,873 um2  8 x 8.36 x 28.0
======================================  =========  ==========================

The core must hold (4,993 x 1.053 + 1,873) / 0.54 = 13,205 um2. The core is
134.298 x 98.820 (2,487 sites by 366 rows, 13,271 um2), and sits 0.216 (four
sites) and 0.270 (one row) inside a die of 134.730 x 99.360 (13,387 um2,
within the die-area goal of 13,500). The inset keeps the rail ends off the
die edge, because rails that touch it become supply pins on M1 and M2. The
routed slice of run 13 holds 5,234 um2 of cells and 1,873 um2 of macros,
53.5 % of the core, and the project's floorplan check holds the routed slice
to 53 to 55 %. The width keeps each slice centre line 4 from a bump column
once the spine is set (section 2.1), and the height gives the channel between
the macro rows 2.7 more than before.

1.2 Macros
----------

The two row banks of a column bank face a shared collar, with their pins on
it. Row bank 0 is mirrored (MY) and row bank 1 is not (R0), so the pinless
edges of neighbouring pairs abut. The four pairs form a 2 x 2 grid flush
with the west core edge and lie within 0.04 of the south and north core
edges. Each row of macros is moved inward to a multiple of the M4 pitch
(0.048), because the regfile pins are M4 bars that must lie on M4 tracks to
be reached by the router. The places are given in the next table, as
lower-left corners in the R0 slice.

=========================  ======  =======  ======  ==================
Macro                      Orient  x        y       Collar
=========================  ======  =======  ======  ==================
``u_collar0.u_bank0``      MY      0.216    0.288   8.576 to 25.856
``u_collar0.u_bank1``      R0      25.856   0.288
``u_collar1.u_bank0``      MY      34.216   0.288   42.576 to 59.856
``u_collar1.u_bank1``      R0      59.856   0.288
``u_collar2.u_bank0``      MY      0.216    71.088  as column bank 0
``u_collar2.u_bank1``      R0      25.856   71.088
``u_collar3.u_bank0``      MY      34.216   71.088  as column bank 1
``u_collar3.u_bank1``      R0      59.856   71.088
=========================  ======  =======  ======  ==================

The macro region is 4 x 8.36 + 2 x 17.28 = 68.0 wide, which leaves 66.3 for
the spine-side region. The collars are 17.28 (320 sites) wide rather than
13, because rows stop 1.0 short of a macro on each side and a row under
14.0 gets no tap. A collar row is then 15.28 long. The channel between the
two macro rows is 42.80 high and runs the full width, so collar logic that
does not fit between the macros spreads into it, next to its pins.

Rows stop 1.0 from a macro in x and two rows (0.54) in y. This strip keeps
the macro pins clear for access wires and for the hold buffers that the
macro inputs need at the fast corner. Taps are the kit's TAPCELL at a
25.0 distance with end caps, and the tap script stops the flow if any row
segment is left without a tap.

1.3 Pins
--------

All 382 signal pins of slice run 13 are on M6 on the east edge, which faces the spine in the
R0 orientation. M6 is used because the matrix RAM's M1 to M4 blockage lines
the spine edge of the two east slices. Pins sit on the free M6 tracks
(pitch 0.064), where a free track is one at least 0.10 from an M6 strap
pair. The groups are given in the next table, from south to north.

===================================================  =====  ==================
Group                                                Pins   Place
===================================================  =====  ==================
``scan_*``, ``bist_*``, ``ctl_*``, ``rst_n``,        232    1.7 to 49.1,
``slice_id``, ``sc_*``, ``own_*``                           in this order
``clk``                                              1      49.232
``bc_*``                                             149    50.3 to 97.7
===================================================  =====  ==================

The clock pin has the width of the other pins (0.032), since a double-width
pin is not in the M6 width table. The broadcast bus stands alone in the
north half because it fans out to all four collars and the window.
``own_*`` ends next to the clock, so the owner result and the broadcast
meet the hub side of the spine edge in the middle.

1.4 Power grid
--------------

The slice grid is built on M1 to M6 and its M6 straps are the supply pins,
as the locked slice limits require (top layer M6, top supply layer M6). The
straps are given in the next table.

=====  ==========  =====  =======  =====  ======  ==========================
Layer  Direction   Width  Spacing  Pitch  Offset  Use
=====  ==========  =====  =======  =====  ======  ==========================
M1     horizontal  0.018           0.54   0       Rails
M2     horizontal  0.018           0.54   0       Rails
M5     vertical    0.120  0.072    5.40   0.300   Straps, macro taps
M6     horizontal  0.288  0.096    5.40   0.513   Straps, supply pins
=====  ==========  =====  =======  =====  ======  ==========================

The regfile rails are M4 bars across each macro. Each macro has a grid of
its own, with M5 strap pairs at a pitch of 1.8 (width 0.120, spacing 0.072,
offset 0.600) that tap the M4 bars and rise to the M6 straps above the macro.
With only the core straps, one or two pairs a macro, ``u_collar1.u_bank1``
and ``u_collar3.u_bank1`` dropped 1.46 % on VSS. The macro grid has no halo, so the
core straps still reach the rails of the rows beside the macro. The static
drop is shared as 1 % in the slice and 2 % in the top.

2 Top
=====

2.1 Size
--------

The top is two slice widths and the spine across, and two slice heights and
the south and west channels up. The next table gives the sums.

=====================  ======================================  =======
Dimension              Sum                                     Value
=====================  ======================================  =======
Core width             2 x 134.730 + 73.386 spine              342.846
Core height            8.114 + 99.360 + 10.208 + 99.360 +      217.080
                       0.038
Die                    core + 2 x 0.216 by core + 2 x 0.270    343.278 x 217.620
Aspect ratio           343.278 / 217.620                       1.58
=====================  ======================================  =======

The spine is 73.386 wide, so that the slice centre lines lie 208.116 apart
and each is 4 from a column of the 50 bump grid. It holds the matrix RAM
(20.33) with a 3.0 gap to the east slices, the 16.2 pin channel, the LLR and
histogram RAMs (8.36) and 25.5 of logic on the west side. The top's die of
74,704 um2 is within its die-area goal of 76,000. Synthesis gives the top
18,876 cells and 4,494 registers, and after placement its cells take 19 % of
the 16,720 um2 that the slices and memories leave free (top run 16). The low
density is kept for the wide buses between the slices and the hub.

2.2 Macros
----------

The places of the slices and memories are given in the next table. The
slices are put on the M6 track grid so that their pins fall on the top's
tracks whether mirrored or not: an R0 or MY origin at 0 mod 0.064, an MX or
R180 origin at 2 x 0.016 - 99.360 mod 0.064. The memories are put on a
multiple of the M4 pitch (0.048), because their pins are M4 bars.

========================  ======  =======  =======  =======================
Instance                  Orient  x        y        Note
========================  ======  =======  =======  =======================
``u_slice0``              R0      0.216    8.384    Spine edge east
``u_slice1``              MY      208.332  8.384    Spine edge west
``u_slice2``              MX      0.216    117.952  Spine edge east
``u_slice3``              R180    208.332  117.952  Spine edge west
``u_ram_matrix.u_macro``  R0      185.002  50.736   3.0 west of the east
                                                    slices, pins west,
                                                    flush north
``u_ram_llr.u_macro``     MY      160.442  68.832   Pins east, on the pin
                                                    channel
``u_ram_hist.u_macro``    MY      160.442  114.864  Pins east, on the pin
                                                    channel
``u_ram_pivot.u_macro``   R0      154.946  0.288    South end, pins west
========================  ======  =======  =======  =======================

The matrix RAM blocks M1 to M4, and the east slices have all their pins on
the edge that it faces. Against the slices, the pins could leave only on M6,
and global routing overflowed at that edge. The 3.0 gap leaves M2 and M4
free where the pins leave the slice. The LLR and histogram RAMs face the
matrix RAM across the 16.2 pin channel, so the sort, which reads all three,
sits between their pins. They are split
by 4.0 at the height of the west channel, where the BP stream crosses the
spine. Rows in the pin channel are 14.2 long after the keep-outs. Row pieces
under 14.0, such as those in the 3.0 gap, are removed, because they would
get no tap. The hub, score, registers, egress and test sequencer are placed
by the placer in the 30.2 west of the LLR and histogram RAMs, next to the
slice pins and the south pins.

2.3 Channels
------------

The channels are given in the next table. No channel is wider than 12.0.

==============  =====================================  ======  ===============
Channel         Between                                Width   Carries
==============  =====================================  ======  ===============
South           Core edge and ``u_slice0``,            8.114   Clock trunk
                ``u_slice1``
West            ``u_slice0`` and ``u_slice2``          10.232  BP stream
LLR split       ``u_ram_llr`` and ``u_ram_hist``       4.032   BP stream into
                                                               the pin channel
Matrix gap      ``u_ram_matrix`` and the east slices   3.000   East slice pins
==============  =====================================  ======  ===============

2.4 Pins
--------

The 67 ``bp_*`` pins are on M4 on the west edge inside the west channel
(106.0 to 114.3). ``clk`` is on M5 on the south edge at x = 1.74, at the
southwest corner. The other 146 pins (``rst_n``, ``bist_*``, ``reg_*``,
``corr_*``, ``scan_*``) are on M5 on the south edge under the spine, on
tracks clear of the M5 straps and of the pivot RAM.

2.5 Power grid
--------------

Signals route on M2 to M7, and M8 and M9 carry power only, as the locked
top limits require (top layer M7, top supply layer M9). The straps are given
in the next table. Offsets are those of the first centre line, from the core
edge, and for M7 from the origin of each slice.

=====  ==========  =====  =======  =====  ======  ============================
Layer  Direction   Width  Spacing  Pitch  Offset  Use
=====  ==========  =====  =======  =====  ======  ============================
M1     horizontal  0.018           0.54   0       Rails
M2     horizontal  0.018           0.54   0       Rails
M5     vertical    0.120  0.072    5.40   0.300   Straps, memory taps
M7     vertical    0.544  0.480    5.40   5.104   Over the slices only
M8     horizontal  2.000  1.000    6.00   1.000   Mesh
M9     vertical    2.000  1.000    6.00   1.000   Mesh, bump landing, pins
=====  ==========  =====  =======  =====  ======  ============================

M5 reaches M8 through stacked vias, which leaves M6 and M7 to signals in the
spine. The stacks keep their cuts at a 0.078 pitch in six rows at most,
because the default stack under an M8 strap had V6 cuts 0.034 apart and M6
pads as tall as the strap. Stacks of single cuts met the rules as well, but
their resistance left the pivot RAM 7 % down on VDD. Over each slice, M7
straps cross the slice's M6 supply pins. The cuts between M6 and M7 are
spread to a 0.078 pitch and those between M8 and M9 to 0.114, six by six at
a crossing, because the default via arrays break the V6 spacing rule and the
stream of the wires. The platform gives M8 and M9 no resistance, so the
final report sets 8.4e-3 and 8.9e-3 ohm/um on them.

Every M8 strap is cut back over a slice where it comes within 0.6 of the
slice's north or south edge, with the vias on the cut part
(``pdn_trim.tcl``). An M8 strap across such an edge took stacked vias of the
core grid and M7 vias of the slice grid at the same places, and their V7
cuts collided (252 router markers). Three straps are cut.

The core grid makes no vias from M5 to M8 over a memory. Each memory
therefore has a grid of its own, with M5 pairs at a 1.35 pitch (offset 0.600)
that tap its M4 rails and rise straight to the M8 straps above. It has no
halo, so the core straps still reach the rails of the rows beside it.
Without it, the pivot RAM was fed through 11 of M5 from beyond its edge and
dropped 3.0 % on VSS.

The bumps stand in columns at x = 21.581 + 50 k. Along a column, VDD bumps
lie at y = 18.6 + 50 j and VSS bumps 25 above them, so each rail has its
own 50 grid. There are 28 bumps of each rail. A bump is a 16 pad that lands
on the M9 straps of its rail beneath it. These pads are the supply sources
of the top's static drop analysis, given to sign-off as feed points along
those straps (``signoff/osd_top.bumps.toml``, written by
``scripts/bump_sources.py`` from the plan and the routed M9 straps).

The drop analysis draws each slice's current, 56.4 mW from the slice's own
sign-off run, from the slice's centre line. That current reaches the line
on M8 from the nearest bump column, because M8 is the only top layer that
runs east and west. The grid is built around this path. The bump columns
pass 4 from the centre lines of the west and east slices (x = 67.581 and
275.697), M8 and M9 are meshes of the widest straps at the least spacing, and
M7 places a VSS and VDD pair astride each slice's centre line, so that the
slice's M6 pins carry its current less than 0.6 sideways. With the M9
straps fed over their full length, the former grid (M8 1.6 at 10.8, M9 at
50 per rail, M7 at 10.8) dropped 4.46 % on VDD and 3.31 % on VSS. Fed at the
bumps it dropped 5.2 % and 4.2 % in a trial analysis on the placed top.

3 Clock trees
=============

One clock, ``clk``, serves both levels. The tree of each slice is built
with the slice, and the top drives the four slice clock pins from a trunk
and H-tree of its own, so that the registers of both levels are clocked
alike. The budgets are given in the next table.

=================================  ============================================
Item                               Budget
=================================  ============================================
Top pin to each slice clock pin    250 ps, at most 10 ps between the four pins
Slice pin to slice sinks           200 ps, at most 40 ps of skew
Top sinks                          within 25 ps of the mean slice sink
Whole tree, both levels            600 ps of insertion, 100 ps of skew
=================================  ============================================

3.1 Slice
---------

The tree builder grows one tree from the clock pin at mid-height on the
spine edge, with SLVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) on M4 and
above. The 29 clock gates are sinks of that tree, and their gated branches
are balanced against the free-running registers.

Memory clock pins are taken off the clock net before the tree is built,
because the builder would put them on a tree of their own, clocked well
ahead of the registers. After the tree is built each macro gets one
``BUFx12f`` that drives its ``rclk`` and ``wclk``. The buffer hangs on the
parent net of the nearest leaf buffer of the free-running tree, so the
macro is clocked with the collar flops around it. A leaf behind a clock gate
is never used, because its gate would stop the macro clock. The two pins
load 50 fF together, so hanging them on a leaf net itself made the macro
20 ps later than its flops.

The root net from the clock pin keeps the default routing rule. The
double-width rule that the tree gives its upper nets broke the width table
where the wire met the M6 pin.

3.2 Top
-------

The trunk and the H-tree to the slices are placed by the flow as a chain of
``BUFx12f`` cells, one every 45 along the path in the next table. The tree
builder then grows only the top's register tree below them.

=============================  =========  =====================================
Segment                        Length     Path
=============================  =========  =====================================
Pin to riser                   144        (1.7, 4) to (145.6, 4) in the south
                                          channel
Riser to centre                130        north at x = 145.6, west of the LLR
                                          RAM, then east through the split to
                                          (169.3, 110.2)
Centre to each slice pin       92.5       13.7 east or west to an arm at
                                          x = 155.6 or 183.0, 53.4 north or
                                          south, and 25.3 to the pin
=============================  =========  =====================================

The arm of the east slices stops in the pin channel west of the matrix RAM,
because the 3.0 gap beside the east slices has no rows. The west arm is its
mirror about the centre, so all four branches have the same length and the
same cells.

The top's own registers hang on a root buffer at the centre, behind three
``BUFx4`` delay buffers. The delay holds the top's registers back to the
arrival of the slice registers, which sit behind the slice's own tree. The
two clock gates tap the delay chain one stage earlier, which makes up for
the gate and the deeper tree behind it. The four memories are hung on the
register tree as in the slice.

3.3 Arrivals
------------

The clock arrivals of the routed levels are given in the next table, with
extracted parasitics and the late derate. A slice register's arrival at the
top is the arrival at its slice pin plus the arrival inside the slice.

=================================  =============  =============
Sinks                              Slow corner    Fast corner
=================================  =============  =============
Slice registers, from slice pin    145 to 165 ps  88 to 107 ps
Slice memories, from slice pin     148 to 157 ps  96 to 105 ps
Slice clock pins                   190 to 193 ps  130 to 132 ps
Slice registers, from top pin      335 to 358 ps  219 to 239 ps
Slice registers, mean              344 ps         229 ps
Top registers                      317 to 350 ps  204 to 229 ps
Top registers, mean                338 ps         218 ps
Top memories                       328 to 342 ps  211 to 225 ps
=================================  =============  =============

The table adds the two levels' own arrivals. By that sum the top's
registers come 6 ps (slow) and 11 ps (fast) ahead of the mean slice
register. The flat timing run of both levels, which is the check of record,
reads 383 ps of insertion and 46 ps of skew at the slow corner, and 249 ps
and 37 ps at the fast corner, over every register and macro clock pin.

4 Routing
=========

The slice routes signals on M2 to M6 and the top on M2 to M7, with clock
nets on M4 and above at both levels. The tree builder gives the upper clock
nets a double-width rule, and the leaf nets and the clock pin's own net keep
the default rule. Each level is routed by the flow's global and detailed
router, filled, and streamed to GDS with the kit's cell layouts. The
regfile and fakeram macros have no layout. The top's GDS takes the routed
slice GDS as the layout of its four ``osd_slice`` instances.

5 Scan
======

Every flop is swapped for its scan twin after the floorplan (DFFHQN to SDFH
and DFFLQN to SDFL of the same drive). Any other register kind stops the
flow. After a first wirelength-driven placement, the flops are ordered on a
serpentine over horizontal bands about two flop spacings high and cut into
equal chains: 5 in the slice and 4 in the top, each inside its own level.
The chain figures are given in the next table.

=======  ======  ======  =======  =============================================
Level    Flops   Chains  Length   Ports
=======  ======  ======  =======  =============================================
Slice    6,115   5       1,223    ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 4
Top      4,198   4       1,050    ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 3
=======  ======  ======  =======  =============================================

Each SDFH and SDFL output is QN, so every stage inverts the shifted bit. No
chain ends on a synchronizer flop. ``scan_en`` drives one BUFx8 a chain and
one BUFx4 for each run of 32 neighbouring flops, and the clock gates keep
their SE on ``scan_en``. The stitching writes the scan description
(``build/<level>/scan/<level>_scan.json``) with each chain's ports, length,
inversions and ordered cells. Each ``scan_out`` is driven by a ``BUFx2`` at
its pin, so that the wire from the last flop is repaired as any other net.

The flow buffers every input that switches in its mode. Inputs held by case
analysis in the functional mode, the scan inputs and ``bist_en`` at the top,
get a ``BUFx2`` at their pin after global placement. The flow also times the
functional mode alone, in which ``scan_en`` held low turns the scan paths
off. After the clock tree the case values on ``scan_en`` and ``scan_in``
are lifted for one hold repair, with the scan inputs arriving at the mean
clock arrival, so that the shift mode gets its hold buffers too.

6 Timing closure
================

The routed database of each level passes an ECO stage before fill and the
final report. The stage repairs only where the extracted design misses a
limit: setup slack below 0 at either corner, with the 35 ps setup
uncertainty and the 5 % derate already counted, hold slack below a floor of
3 ps at either corner, on top of the 8 ps hold uncertainty, or a pin over
its slew, load or fanout limit in any mode. Where it repairs, it aims for
0 ps of setup slack and 10 ps of hold slack (``ECO_SETUP_MARGIN``,
``ECO_HOLD_MARGIN`` and ``ECO_HOLD_FLOOR`` in the Makefile). The floor is
there because sign-off read hold up to 2.0 ps lower than the stage on the
same database, and a top at +2.9 ps by the stage's count came to +0.9 ps at
sign-off. The hold margin is the one that the flow's own repair uses after
the clock tree, so a repaired end stands where the flow would have left it,
and it also leaves room for timing across both levels, which can read a
slice register's hold a few ps lower than the slice alone. No setup margin
is added, because sign-off read setup 2.3 to 18.5 ps better than the stage
on every database compared. The hold margin costs cells, since every end
under 10 ps is padded once the stage acts. In slice run 8 of the ECO record,
11 ends that missed by up to 4.5 ps took 976 hold buffers, and the slice's
hold buffers then came to 3.0 % of its standard-cell area (3.5 % in the
slice of record by the same count), well under the 8 % limit. The next
table compares the stage's figures with sign-off on the same databases,
setup at the slow corner and hold at the fast corner, in ps. The runs
without the flow's route repair also had no hold margin at the clock tree.

=================================================  ======  ========  ======  ========
Database                                           Stage   Sign-off  Stage   Sign-off
                                                   setup   setup     hold    hold
=================================================  ======  ========  ======  ========
Slice of record (slice run 11), passed through     +135.4  +141.8    +7.8    +6.0
Slice without route repair, before the stage       +146.8  +151.5    -5.6    -4.6
Same slice after the stage                         +146.8  +151.3    +10.1   +8.3
Top of record (top run 15), passed through         +111.2  +113.5    +11.9   +11.3
Top without route repair, after the stage          +63.3   +81.8     +1.8    +2.7
Slice of the complement-pass RTL, after the stage  +21.7   +31.8     +13.5   +12.8
Top of the complement-pass RTL, slew repaired      +73.6   +88.6     +2.9    +0.9
Same top with the hold floor                       +73.5   +87.7     +14.3   +14.0
=================================================  ======  ========  ======  ========
