.. ============================================================================
.. runs.rst   Table of decided layout runs
.. ============================================================================

==========
Runs
==========

Every run below is at full size at ``WINDOW_DEPTH`` = 8. Slice runs 1 to 5
and top runs 1 to 3 stop after detailed placement with ideal clocks. The
later runs build the clock tree and route, and their slack is with the
propagated tree: the flow's figure at the stage reached, or the sign-off
figure of the timing and layout groups where that was run. Slack is at the
slow corner and hold at the fast corner. Overflow is the number of gcell
edges over capacity after global routing, and DRC the router's markers
after detailed routing. The records are in the placement and route files
beside this one.

========  ===  ==================  =======  =======  =======  ========  ====  =========
Level     Run  Stage               WNS ps   TNS ps   Hold ps  Overflow  DRC   Area um2
========  ===  ==================  =======  =======  =======  ========  ====  =========
Slice     1    Detailed placement  -40.9    -220.4   +4.1     not run   --    6,349
Slice     2    Detailed placement  -27.0    -98.7    +4.9     not run   --    6,351
Slice     3    Detailed placement  -53.5    -910.4   +3.3     10        --    6,327
Slice     4    Detailed placement  +57.8    0        +3.5     not run   --    6,305
Slice     5    Detailed placement  +57.8    0        +3.5     14        --    6,305
Slice     6    Clock tree          -64.3    --       --       not run   --    --
Slice     7    Clock tree          +71.6    0        +9.7     not run   --    6,574
Slice     8    Detailed route      +111.3   0        +10.0    14        2     6,426
Slice     9    Sign-off            +125.9   0        +6.9     7         0     6,468
Slice     10   Detailed route      +80.1    0        +9.1     11        0     6,481
Slice     11   Sign-off            +141.8   0        +6.0     18        0     6,544
Slice     12   Sign-off            +45.7    0        +7.2     0         0     7,112
Top       1    Detailed placement  +61.3    0        +12.0    not run   --    57,558
Top       2    Detailed placement  +33.7    0        +13.6    838       --    57,550
Top       3    Detailed placement  +92.8    0        +8.3     0         --    57,554
Top       4    Clock tree          +57.8    0        +10.0    not run   --    --
Top       5    Clock tree          +49.6    0        +10.1    not run   --    --
Top       8    Detailed route      +119.9   0        +11.9    0         254   --
Top       9    Sign-off            +82.4    0        -63.8    0         0     57,970
Top       10   Sign-off            +125.7   0        +10.0    0         0     57,960
Top       11   Sign-off            +128.9   0        +5.2     0         0     57,969
Top       12   Sign-off            +100.9   0        +9.9     0         0     57,932
Top       13   Sign-off            +89.9    0        +12.7    0         0     57,969
Top       14   Sign-off            +106.4   0        +10.0    0         0     57,932
Top       15   Sign-off            +113.5   0        +11.3    0         0     58,025
Top       16   Sign-off            +115.8   0        +11.5    0         0     61,425
ECO 1     1    Sign-off            +62.7    0        +11.4    --        0     61,454
Slice     13   Sign-off, 1 GHz     +44.8    0        +10.4    0         0     7,106
Top       17   Detailed route      +71.1    0        +10.1    0         0     61,562
Top       18   Sign-off, 1 GHz     +71.4    0        +9.5     0         0     61,486
Top       19   Sign-off, 1 GHz     +55.8    0        +6.7     1         0     61,523
========  ===  ==================  =======  =======  =======  ========  ====  =========

Area is that of the placed cells and macros, fill and taps left out, the
slices included at the top. Slice run 4 used a trial copy of the constraints
with ``slice_id`` timed as a static tie. Top runs 6 and 7 only tried the
length of the register tree's delay chain and are given in the route record.
Slice run 12 and top run 16, on the RTL with complement passes, are the
runs of record; slice run 11 and top run 15 were before the change. Top run 14 missed the
static drop limit once the slices counted with their own power. Run 15 is
fed at the bumps of the power plan, with the grid rebuilt for it, and meets
the limit, as the route record states. ECO run 1 is top run 16 with ECO 1,
routed incrementally, so it has no overflow figure of its own (the ECO
record, ``eco1.rst``).

Slice run 13 and top runs 17 and 18 are built at 1.000 ns from the RTL with
``MAX_CYCLES`` (Trial of both levels at 1 GHz). Their slack is that of the
1 GHz grade; at 850 MHz the sign-off of slice run 13 gives +186.5 ps and
that of top run 18 +161.6 ps, with the same hold. Top run 17 failed the
port-buffer check and was built again as top run 18 with timing repair that
keeps every buffer; its figures are the flow's. Slice run 13 and top run 18
are the layouts of record of release 2.0.

Top run 19 is top run 18's flow and constraints on the RTL in which the
ingress passes the syndrome beats unmasked (release 2.0.1), against slice
run 13. Its slack is that of the 1 GHz grade; at 850 MHz its sign-off gives
+143.4 ps, with the same hold. Global routing left one M6 gcell edge over
capacity by one track, and detailed routing ended with no violation. Its
timing repair on the routed database found nothing to repair (setup
+53.3 ps at the slow corner, hold +6.8 ps at the fast corner, by the flow's
figures). Slice run 13 and top run 19 are the layouts of record of release
2.0.1.

Pictures
========

The pictures of the routed levels, ``osd_slice-route.png`` (slice run 13)
and ``osd_top-route.png`` (top run 19), are drawn from each level's GDS by
``make pictures``, with M1 to M7 shown. The pictures of the placed levels,
``osd_slice-place.png`` and ``osd_top-place.png`` (the same runs), are drawn
by the same target from the placed DEF, with the registers coloured by module,
and so is the floorplan picture of the README (``doc/floorplan-top.png``).
``osd_top_eco1-region.png`` (ECO run 1 of release 1.1) shows the routed ECO
region of the ECO top from its GDS, with the new cells framed. It is kept
as drawn at that release.

Scan descriptions
=================

The stitching step of placement writes each level's scan description: for
every chain its scan input and output, length, number of inverting stages
and the ordered cells. Those of slice run 13 and top run 19 are kept in
``runs/scan/`` (``make scan-descriptions`` copies them from the build). The
ECO top's of release 1.1 is kept at that release's commit. The chains are
given in the next table. Every stage of a chain inverts, because the scan
flops have only an inverted output.

=========  ======  ================  ==========================  =====
Level      Chains  Scan inputs       Lengths                     Flops
=========  ======  ================  ==========================  =====
osd_slice  5       ``scan_in[0:4]``  1,318 four times, 1,317     6,589
osd_top    4       ``scan_in[0:3]``  1,132, 1,132, 1,132, 1,130  4,526
=========  ======  ================  ==========================  =====

The top's other 20 scan inputs feed the chains of its four slices.

RTL freeze
==========

The RTL is frozen at commit 50d28bc, after the full sign-off runs of both
levels had been read. The last changes before it were each called for by a
report: the correction beat register reset (four-state reset check), the
scatter row packing (mutant run on the RTL as synthesis reads it), the
``bp_ready`` hold-off after a memory test (four-state probe) and the
assertion arming (gate simulation from random starts). Any later RTL change
needs a reason from a report, a review or a failing test, given in its
commit. The complement passes, the histogram of two counts a word and the
egress of one beat a cycle (commits ec5e2c0 and 38ed76d) are such a change:
their reason is review finding R-12, the worst-case decode bound that the
frozen design did not meet. So is the removal of the ingress's row mask in
release 2.0.1: its reason is the bench step ``test_config_race``, which
failed on the RTL of release 2.0.
