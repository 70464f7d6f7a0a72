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

The slice outline follows from the first synthesis at ``WINDOW_DEPTH`` = 8
and from the utilization target of 54 % after the clock tree and repair. The
inputs to the sizing are given in the next table.

======================================  =========  ==========================
Quantity                                Value      Source
======================================  =========  ==========================
Cells after synthesis                   25,999     synthesis report
Registers                               6,115      synthesis report
Standard-cell area after synthesis      3,774 um2  synthesis report
Scan flop swap, SDFHx1 over DFFHQNx1    +446 um2   6,115 x 0.0729 um2
Growth to the routed design             +15 %      repair, tree, hold buffers
Eight fakeregfile_64x64                 1,873 um2  8 x 8.36 x 28.0
======================================  =========  ==========================

The core must hold (4,220 x 1.15 + 1,873) / 0.54 = 12,456 um2. The core is
129.600 x 96.120 (2,400 sites by 356 rows, 12,457 um2), and sits 0.216 (four
sites) and 0.270 (one row) inside a die of 130.032 x 96.660. The inset keeps
the rail ends off the die edge, because rails that touch it become supply
pins on M1 and M2. At ``WINDOW_DEPTH`` = 4 the same sum gives 11,460 um2, so
the outline holds for either depth.

1.2 Macros
----------

The two row banks of a column bank face a shared collar, with their pins on
it. Row bank 0 is mirrored (MY) and row bank 1 is not (R0), so the pinless
edges of neighbouring pairs abut. The four pairs form a 2 x 2 grid flush
with the west, south and north core edges. The places are given in the next
table, as lower-left corners in the core of the R0 slice.

=========================  ======  =======  ======  ==================
Macro                      Orient  x        y       Collar
=========================  ======  =======  ======  ==================
``u_collar0.u_bank0``      MY      0.216    0.270   8.576 to 25.856
``u_collar0.u_bank1``      R0      25.856   0.270
``u_collar1.u_bank0``      MY      34.216   0.270   42.576 to 59.856
``u_collar1.u_bank1``      R0      59.856   0.270
``u_collar2.u_bank0``      MY      0.216    68.390  as column bank 0
``u_collar2.u_bank1``      R0      25.856   68.390
``u_collar3.u_bank0``      MY      34.216   68.390  as column bank 1
``u_collar3.u_bank1``      R0      59.856   68.390
=========================  ======  =======  ======  ==================

The macro region is 4 x 8.36 + 2 x 17.28 = 68.0 wide, which leaves 61.6 for
the spine-side region. The collars are 17.28 (320 sites) wide rather than
13, because rows stop 1.0 short of a macro on each side and a row under
14.0 gets no tap. A collar row is then 15.28 long. The channel between the
two macro rows is 40.12 high and runs the full width, so collar logic that
does not fit between the macros spreads into it, next to its pins.

Rows stop 1.0 from a macro in x and two rows (0.54) in y. This strip keeps
the macro pins clear for access wires and for the hold buffers that the
macro inputs need at the fast corner. Taps are the kit's TAPCELL at a
25.0 distance with end caps, and the tap script stops the flow if any row
segment is left without a tap.

1.3 Pins
--------

All 393 signal pins are on M6 on the east edge, which faces the spine in the
R0 orientation. M6 is used because the matrix RAM's M1 to M4 blockage lines
the spine edge of the two east slices. Pins sit on the free M6 tracks
(pitch 0.064), where a free track is one at least 0.10 from an M6 strap
pair. The groups are given in the next table, from south to north.

===================================================  =====  ==================
Group                                                Pins   Place
===================================================  =====  ==================
``scan_*``, ``bist_*``, ``ctl_*``, ``rst_n``,        238    1.7 to 47.8,
``slice_id``, ``sc_*``, ``own_*``                           in this order
``clk``                                              1      48.336
``bc_*``                                             154    48.9 to 95.6
===================================================  =====  ==================

The broadcast bus stands alone in the north half because it fans out to all
four collars and the window. ``own_*`` ends next to the clock, so the owner
result and the broadcast meet the hub side of the spine edge in the middle.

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

The regfile rails are M4 bars across each macro, and the M5 straps that pass
over a macro connect to them. An M5 strap that lands on the 0.096 margin at a
macro edge gets no via, which the grid step reports and which leaves every
macro with full straps on both rails. The static drop is shared as 1 % in the
slice and 2 % in the top.

2 Top
=====

2.1 Size
--------

The top is two slice widths and the spine across, and two slice heights and
the south and west channels up. The next table gives the sums.

=====================  ======================================  =======
Dimension              Sum                                     Value
=====================  ======================================  =======
Core width             2 x 130.032 + 78.084 spine              338.148
Core height            8.114 + 96.660 + 10.232 + 96.660        211.680
Die                    core + 2 x 0.216 by core + 2 x 0.270    338.580 x 212.220
Aspect ratio           338.580 / 212.220                       1.60
=====================  ======================================  =======

The spine is 78.084 wide. It holds the matrix RAM (20.33) with a 3.0 gap to
the east slices, the 16.2 pin channel, the LLR and histogram RAMs (8.36) and
30.2 of logic on the west side. Synthesis gives the top 17,292 cells and 4,198 registers in
2,486 um2, so after placement the cells take 18 % of the 17,153 um2 that the
slices and memories leave free. The low density is kept for the wide buses
between the slices and the hub.

2.2 Macros
----------

The places of the slices and memories are given in the next table. The
slices are put on the M6 track grid so that their pins fall on the top's
tracks whether mirrored or not: an R0 or MY origin at 0 mod 0.064, an MX or
R180 origin at 2 x 0.016 - 96.660 mod 0.064. The memories are put on a
multiple of the M4 pitch (0.048), because their pins are M4 bars.

========================  ======  =======  =======  =======================
Instance                  Orient  x        y        Note
========================  ======  =======  =======  =======================
``u_slice0``              R0      0.216    8.384    Spine edge east
``u_slice1``              MY      208.332  8.384    Spine edge west
``u_slice2``              MX      0.216    115.276  Spine edge east
``u_slice3``              R180    208.332  115.276  Spine edge west
``u_ram_matrix.u_macro``  R0      185.002  45.312   3.0 west of the east
                                                    slices, pins west,
                                                    flush north
``u_ram_llr.u_macro``     MY      160.442  66.144   Pins east, on the pin
                                                    channel
``u_ram_hist.u_macro``    MY      160.442  112.176  Pins east, on the pin
                                                    channel
``u_ram_pivot.u_macro``   R0      150.248  0.288    South end, pins west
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
in the next table.

=====  ==========  =====  =======  =====  ======  ============================
Layer  Direction   Width  Spacing  Pitch  Offset  Use
=====  ==========  =====  =======  =====  ======  ============================
M1     horizontal  0.018           0.54   0       Rails
M2     horizontal  0.018           0.54   0       Rails
M5     vertical    0.120  0.072    5.40   0.300   Straps, memory taps
M7     vertical    0.544  0.480    10.80  2.000   Over the slices only
M8     horizontal  1.600  1.600    21.60  4.000   Straps
M9     vertical    1.600  23.400   50.00  24.200  Bump straps, supply pins
=====  ==========  =====  =======  =====  ======  ============================

M5 reaches M8 through stacked vias, which leaves M6 and M7 to signals in the
spine. Over each slice, M7 straps cross the slice's M6 supply pins. The cuts
between M6 and M7 are spread to a 0.078 pitch and those between M8 and M9 to
0.114, because the default via arrays break the V6 spacing rule and the
stream of the wires. The platform gives M8 and M9 no resistance, so the final
report sets 8.4e-3 and 8.9e-3 ohm/um on them.

Each rail has its bumps on a 50 grid: VDD on the M9 straps centred at
x = 25.2 + 50 k and VSS at x = 50.2 + 50 k, at y = 25, 75, 125 and 175. These
are the supply sources for the static drop of the top.

3 Clock tree plan
=================

The clock enters at the southwest corner and runs east in the south channel
to the spine, north up the spine's free column west of the LLR RAM, and east
into the 4.0 split between the LLR and histogram RAMs. The centre of the tree
lies at (169.3, 110.2), in the pin channel east of that split. From there a matched H-tree reaches the four
slice clock pins, each 39.0 across and 53.4 up or down. The distances are
given in the next table.

=============================  =========  =====================================
Segment                        Length     Path
=============================  =========  =====================================
Pin to spine                   167.6      (1.7, 0) to (169.3, 4) in the south
                                          channel
Spine to centre                106.2      up the spine to (169.3, 110.2)
Centre to each slice pin       92.5       to (130.2, 56.7), (208.3, 56.7),
                                          (130.2, 163.6) and (208.3, 163.6)
=============================  =========  =====================================

The plan gives the tree 250 ps to the slice pins with at most 10 ps between
them, at most 200 ps and 40 ps of skew inside a slice, and top sinks within
25 ps of the mean slice sink, so insertion stays under 600 ps and skew across
both levels under 100 ps. Macro clock pins are balanced with their collar
flops, not on a tree of their own: the flow takes them off the clock net
before the tree is built and hangs them on the register tree after it.

4 Scan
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
inversions and ordered cells.
