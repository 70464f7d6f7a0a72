.. ============================================================================
.. eco.rst   ECO stage runs on the routed slice and top
.. ============================================================================

========================
ECO stage on both levels
========================

The ECO stage (``make eco-slice``, ``make eco-top``) takes the router's
database of a level after detailed routing and fill cells, extracts it with
the platform's rules, and times it at the slow and fast corners with the
flow's SDC. Where every corner meets setup, hold is at least 3 ps and no pin
is over its slew, load or fanout limit, the database is copied unchanged.
Otherwise the stage sizes and buffers in place, legalizes with every
unchanged cell locked, reroutes the nets whose pins changed by incremental
global and detailed routing, places the fill cells again, extracts once more
and writes the database that fill, the final report and the GDS then take.
The final stage of the Makefile now depends on the ECO report in place of
the placed DEF, and runs only the flow's finish steps. The report
(``build/<level>/eco/eco.rpt``) gives the slack before and after at both
corners, the pins over a limit, the cells added, resized and removed, and
the nets rerouted. The margins are derived in the floorplan document
(Crescentmoon-OSD floorplan and clocks, section 6).

All runs were made in a build folder of their own, at full size, with 8
threads. Runs 1 to 6 used the RTL of record, and their routers' databases
before any ECO change had the same checksums as those of slice run 11 and
top run 15. Runs 7 to 10 used the RTL of the complement-pass change (slice
30,152 cells) with the larger slice outline (134.73 by 99.36 um) then being
tried in the work tree. The runs marked "no route repair" left out the flow's repair
after global routing (``SKIP_INCREMENTAL_REPAIR=1``) and lowered the hold
margin of the repair after the clock tree to 0 ps (``HOLD_SLACK_MARGIN=0``),
in those runs only, so that the routed database kept real misses. Sign-off
here means the slack and electrical groups of the sign-off command, run on
copies of the two configurations that point at this build folder. The runs
are listed in the next table, with setup at the slow corner and hold at the
fast corner as the stage reads them, in ps.

===  =====  ================  ================  ====================  ==============
Run  Level  Flow settings     Before            Stage result          Sign-off after
===  =====  ================  ================  ====================  ==============
1    Slice  As of record      +135.4, +7.8      Passed through        Slice run 11
2    Slice  No route repair   +146.8, -5.6      1,163 cells added     PASS
3    Top    As of record      +111.2, +11.9     Passed through        Top run 15
4    Top    No route repair   +63.3, 2 slew     445 cells added,      not run
                                                setup +13.6
5    Top    No route repair   +63.3, 2 slew     3 cells added         FAIL, slew
6    Top    No route repair   +63.3, 22 slew    34 cells added        PASS
7    Both   As of record      +29.7, +5.6 and   Both passed through   not run
                              +110.0, +11.6
8    Slice  No route repair   +21.8, -4.5       976 cells added       PASS
9    Top    No route repair   +73.7, +2.8,      26 cells added        PASS, hold
                              18 slew                                 +0.9
10   Top    No route repair   +73.7, +2.8,      413 cells added       PASS
                              18 slew
===  =====  ================  ================  ====================  ==============

The script changed between runs, as the sections below give: after run 4
the design repair was confined to the nets over a limit, after run 5 the
limits were checked with the case values lifted, before run 8 the unchanged
cells that the repair shifts were put back, and after run 9 hold counted as
missed below 3 ps. Runs 7, 8 and 10 were made with the final script, and in
run 7 the figures are the slice's and then the top's.

1 Pass-through
==============

In runs 1, 3 and 7 the stage found nothing and copied the router's
database. The flow's own database and the stage's output compare equal byte
for byte, so the finish steps take the router's database as before. The
slice report of run 7 reads::

    slack before
      setup   slow     29.7 ps   fast    256.3 ps   TNS 0.0 ps, 0 endpoints failing
      hold    slow     25.9 ps   fast      5.6 ps   TNS 0.0 ps, 0 endpoints failing
      limits  slew 0, capacitance 0, fanout 0 pins over

    nothing to repair: every corner meets setup, hold is 3 ps or more, and no pin is over a limit

2 Slice hold repair
===================

Without the route repair and with no hold margin at the tree, the routed
slice of run 2 missed hold at the fast corner on three ends. Sign-off of
the unrepaired database, taken through the finish steps for this purpose
alone, failed in every mode::

    fail hold/func/FF: -0.004558 ns (at least 0), scan_in[0] to
        u_bist.u_march.captured[13]$_DFF_P_/SI; 3 of 13387 endpoints miss, by 0.007631 ns in all

The stage read the same ends::

    u_bist.u_march.captured[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  128.71  123.09   -5.62 (VIOLATED)
    in_pos[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  114.84  112.78   -2.06 (VIOLATED)
    in_pos[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  114.22  113.95   -0.28 (VIOLATED)

Hold repair padded every end under the 10 ps margin, not only those that
missed, and the worst end afterwards was
``u_window.gen_slot[4].stored[55]$_DFF_P_/SI`` at +10.12 ps. Run 8 did the
same on the slice of the complement-pass RTL, where 11 ends missed, the
worst ``u_window.gen_slot[7].stored[7]$_DFF_P_/SI`` at -4.49 ps, and the
worst end afterwards was ``u_ctrl.pending[90]$_SDFF_PP0_/SI`` at +13.49 ps.
The figures before and after are given in the next table.

==============================  =========  =========  =========  =========
Figure                          Run 2      Run 2      Run 8      Run 8
                                before     after      before     after
==============================  =========  =========  =========  =========
Setup, slow corner (stage)      +146.8     +146.8     +21.8      +21.7
Hold, slow corner (stage)       +6.3       +40.4      +0.3       +43.4
Hold, fast corner (stage)       -5.6       +10.1      -4.5       +13.5
Failing hold ends (stage)       3          0          11         0
Setup (sign-off)                +151.5     +151.3     not run    +31.8
Hold (sign-off)                 -4.6       +8.3       not run    +12.8
Cells added, resized            --         1,163, 17  --         976, 22
Nets rerouted                   --         2,355      --         1,990
Router markers, antenna nets    --         0, 0       --         0, 0
Hold buffers, share of cells    --         2.9 %      --         3.0 %
==============================  =========  =========  =========  =========

3 Top slew repair
=================

The routed top of runs 4 to 6 kept its hold (+1.8 ps) but broke the slew
limit on the scan nets to the slices, which meet it in run 15, where the
route repair ran.

Run 4 let the design repair run over the whole top. For two pins over the
limit it rebuffered 432 nets, and setup fell by 50 ps::

    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0037] Found 19 long wires.
    [INFO RSZ-0038] Inserted 445 buffers in 432 nets.

The new worst path took a ``BUFx2`` (``load_slew3569``, 80 ps) in the
scoring logic. The design repair now runs with every net but those over a
limit held by dont_touch. Run 5 then added 3 buffers and kept setup at
+63.3 ps, but sign-off still failed the slew limit at 10 pins::

    fail slew/func/SS: 10 pins over; worst u_slice2/scan_in[0] 0.4575 ns (at most 0.3017),
        u_slice2/scan_in[4] 0.4487 ns (at most 0.3032)

The flow's SDC holds ``scan_en``, ``scan_in`` and ``bist_en`` by case
analysis in the functional mode, and the stage's timer then checked no slew
on their nets, while sign-off checks the limits in every mode. The stage now
lifts the case values while it checks and repairs the limits, and sets them
again for timing. Run 6 found 22 pins over, the worst ``u_slice3/scan_en``
at 608.9 ps against 319.9 ps, and repaired them with 34 buffers and 9
resized cells on 52 rerouted nets, with no router marker. Sign-off of run 6
passed both groups at +81.8 ps of setup and +2.7 ps of hold.

4 Top hold floor
================

Run 9 repeated runs 4 to 6 on the top of the complement-pass RTL. The stage
repaired 18 pins over the slew limit with 26 buffers and left hold alone,
because it read +2.8 ps. Sign-off passed, but read hold at +0.9 ps::

    figures: period_ns=1.176 setup_slack_ns=0.088593 hold_slack_ns=0.000854

Across the databases compared, sign-off read hold up to 2.0 ps lower than
the stage, so a top that the stage passes at under 2 ps could fail. Hold now
counts as missed below 3 ps. Run 10 then repaired hold as well, to +14.3 ps
by the stage and +14.0 ps at sign-off, with 413 cells added, 88 resized and
930 nets rerouted, and setup stayed at +73.5 ps (+87.7 ps at sign-off).

5 Run times
===========

The run times on 8 threads are given in the next table. The stage alone was
timed with the router's database already built.

=====================================  =========
Step                                   Time
=====================================  =========
Stage, slice passed through            3.9 s
Stage, slice hold repair (run 2)       9.4 s
Stage, top passed through              3.9 s
Stage, top slew repair (run 6)         10.5 s
``make final-slice`` from synthesis    1 min 44 s
``make final-top`` with the slice      2 min 0 s
Sign-off slack and electrical, slice   2 min 37 s to 2 min 56 s
Sign-off slack and electrical, top     1 min 49 s to 2 min 20 s
=====================================  =========

6 Not checked
=============

No routed database missed setup, so the setup repair ran only on a scratch
copy of the slice of record whose SDC had 180 ps of setup uncertainty,
where two threshold swaps took the slow corner from -9.6 to +3.7 ps. The
router never stopped with DRT-1231, so the fallback that removes every
signal wire and routes again has not run. The stage times the functional
mode only, and the memory test and shift modes were checked by sign-off on
runs 2, 6, 8, 9 and 10 alone. The project checks (flat timing, clock tree,
scan shift, memory paths) and the sign-off groups for routing, antennas,
drop, DRC, LVS and equivalence were not run on any repaired database. Runs
2 to 6 were made with earlier versions of the script and were not repeated
with the final one.
