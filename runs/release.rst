.. ============================================================================
.. release.rst   Release record of Crescentmoon-OSD 2.0.1
.. ============================================================================

=================================
Release record, Crescentmoon-OSD
=================================

Release 2.0.1 is commit 9449d1b: release 2.0 with the ingress passing the
syndrome beats unmasked, the slice as in release 2.0 (slice run 13) and the
top built again from the changed RTL (top run 19), judged at two speed
grades, 850 MHz and 1 GHz (Crescentmoon-OSD release 2.0.1). It was built
and judged by ``make signoff THREADS=12 SIGNOFF_THREADS=7 RELEASE=2.0.1``
from a fresh clone of that commit, with an empty ``build/`` and an empty
``HOME``. The target synthesized both levels, built the slice to GDS with
its views and the top to GDS against them with its own views (3 minutes in
all), ran the four sign-off configurations (the slice's two side by side,
then the top's two, 7 threads each), ran the 16 project checks and built
the hand-off folder of release 2.0.1. Every sign-off configuration gave
SIGNOFF PASS and every project check passed. The target ended with exit
status 0 after 6,559 s (the slice's pair of runs took 42 minutes and the
top's 62).

Release 2.0 was commit 59acaaf, and its record is this file at commit
1249e08.

1 Change and layouts
====================

The one RTL change of the release removes the ingress's mask of the
syndrome beats, which took ``ROWS`` from the cycle before the edge that
takes a beat. On the RTL of release 2.0, the bench step
``test_config_race`` of ``+test=regs`` failed under ``osd_top`` with BENCH
FAIL (46 errors, the first "correction beat 0 is 0098 at edge 18040,
expected 02c1"), while the other eleven runs passed. With the change all
twelve runs pass (Crescentmoon-OSD project checks, section 13).

The slice's layout does not depend on that RTL, and the build reproduced
slice run 13: its scan description, netlists, DEF, SPEF, LEF and Liberty
views equal those of release 2.0. The top was built again by the flow of
top run 18 as top run 19 (runs/runs.rst). No ECO was made: the layout's
timing repair on the routed top found nothing to repair.

The synthesized netlists and the final DEF, netlists, SPEF, SDC, scan
descriptions, abstract LEF and the Liberty views of the three corners of
both levels are byte for byte those of the development build of slice run
13 and top run 19, on which ``signoff run --record`` wrote the top's
figures of runs/signoff.csv. The GDS files of both levels have the same
number of records as those of that build (5,542,086 for the slice and
10,163,493 for the top), and differ from them only in the time stamps of
the library header (one record) and of the cell headers (223 records in
the slice and 293 in the top), record by record.

2 Sign-off
==========

The slice gave SIGNOFF PASS with 29 checks passed under both ``osd_slice``
and ``osd_slice_1ghz``, and the top with 30 under both ``osd_top`` and
``osd_top_1ghz``, each with the lock and the record check, which found every
figure within its tolerance of runs/signoff.csv. The top's levels check
passed on the slice's run of the same build. The figures and verdict lines
follow, in the order of the run. The whole reports, notes and mutant
survivors included, are in runs/signoff/, one file for each configuration.

.. code-block:: text

   figures: bench_decode_cycles=14263 synth_cells=30141 die_area_um2=13387 core_area_um2=13271 cell_area_um2=5233.8 wire_length_um=2.493e+05 power_mw=56.4 period_ns=1.176 setup_slack_ns=0.18652 hold_slack_ns=0.010381 timed_endpoints=43545 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS osd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_decode_cycles=14263 synth_cells=30141 die_area_um2=13387 core_area_um2=13271 cell_area_um2=5233.8 wire_length_um=2.493e+05 power_mw=66.187 period_ns=1 setup_slack_ns=0.044798 hold_slack_ns=0.010381 timed_endpoints=43545 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS osd_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_decode_cycles=14263 synth_cells=19665 die_area_um2=74704 core_area_um2=74425 cell_area_um2=3824.5 wire_length_um=2.7329e+05 power_mw=247.72 period_ns=1.176 setup_slack_ns=0.14342 hold_slack_ns=0.006745 timed_endpoints=30298 exceptions=11 excepted_endpoints=116 max_delays_ns=1.176
   SIGNOFF PASS osd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_decode_cycles=14263 synth_cells=19665 die_area_um2=74704 core_area_um2=74425 cell_area_um2=3824.5 wire_length_um=2.7329e+05 power_mw=290.74 period_ns=1 setup_slack_ns=0.05577 hold_slack_ns=0.006745 timed_endpoints=30298 exceptions=11 excepted_endpoints=116 max_delays_ns=1
   SIGNOFF PASS osd_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The report files give the figures that the lines above leave out. The
static drop at the top, fed at the bumps, was 1.54 % at 850 MHz and 1.80 %
at 1 GHz, and that of the slice 0.70 % and 0.82 %. Coverage was 100 % of
lines and branches in the slice and 99.4 % of both in the top. The mutant
draws caught 30 of 30 and 16 of 20 in control in the slice, and 26 of 30
and 16 of 20 in the top, with the survivors of release 2.0.

The checks of ``osd_top_1ghz`` finished in the order and at the times
below, in seconds from the start of its run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  crossings    5 of 5 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  rtl          6 of 6 items passed, 1438 s
   PASS  routing      6 of 6 items passed, 1546 s
   PASS  power        3 of 3 items passed, 2206 s
   PASS  bench        15 of 15 items passed, 2340 s
   PASS  coverage     3 of 3 items passed, 2363 s
   PASS  ir           2 of 2 items passed, 2401 s
   PASS  parasitics   3 of 3 items passed, 2405 s
   PASS  electrical   19 of 19 items passed, 2405 s
   PASS  corners      14 of 14 items passed, 2406 s
   PASS  slack        54 of 54 items passed, 2407 s
   PASS  gatesim      24 of 24 items passed, 2549 s
   PASS  constrained  26 of 26 items passed, 2581 s
   PASS  clocks       15 of 15 items passed, 2581 s
   PASS  exceptions   3 of 3 items passed, 2581 s
   PASS  sdc          29 of 29 items passed, 2582 s
   PASS  macros       19 of 19 items passed, 2587 s
   PASS  drc          3 of 3 items passed, 3415 s
   PASS  mutants      2 of 2 items passed, 3604 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

3 Project checks
================

All 16 project checks passed (``ci: 16 passed, 0 failed``), the timing
ones at both grades. Their verdict lines are given below, in the order of
the run. The figures equal those of ``make checks`` on the development
build of slice run 13 and top run 19.

.. code-block:: text

   sim_scan_shift: PASS 5 of 5 chains of osd_slice deliver their pattern in the described order (6589 flops, 256 bits a chain)
   sim_scan_shift: PASS 24 of 24 chains of osd_top deliver their pattern in the described order (30882 flops, 256 bits a chain)
   sim_reset_x: PASS 0 unknown or early outputs over 432 cycles after reset
   sim_bist_netlist: PASS 36 of 36 faulty macros named alone on osd_top.v with the slice netlist
   check_clocks: PASS osd_slice at 850mhz: insertion 194.3 ps, skew 24.7 ps, hold buffers 3.4%, SLVT 4.2%, 6 mode and corner sessions
   check_clocks: PASS osd_slice at 1ghz: insertion 194.3 ps, skew 24.7 ps, hold buffers 3.4%, SLVT 4.2%, 6 mode and corner sessions
   check_clocks: PASS osd_top at 850mhz: insertion 374.1 ps, skew 24.7 ps, hold buffers 0.8%, SLVT 8.0%, 6 mode and corner sessions
   check_clocks: PASS osd_top at 1ghz: insertion 374.1 ps, skew 24.7 ps, hold buffers 0.8%, SLVT 8.0%, 6 mode and corner sessions
   check_macro_paths: PASS osd_slice at 850mhz: 0 inputs behind extra multiplexers, 0 logic loads on read data, worst slack 85.0 ps over 1648 pins at SS in func
   check_macro_paths: PASS osd_slice at 1ghz: 0 inputs behind extra multiplexers, 0 logic loads on read data, worst slack 85.0 ps over 1648 pins at SS in func
   check_macro_paths: PASS osd_top at 850mhz: 0 inputs behind extra multiplexers, 0 logic loads on read data, worst slack 92.7 ps over 289 pins at SS in func
   check_macro_paths: PASS osd_top at 1ghz: 0 inputs behind extra multiplexers, 0 logic loads on read data, worst slack 92.7 ps over 289 pins at SS in func
   check_flat_timing: PASS at 850mhz: setup 127.3 ps, hold 10.3 ps, insertion 395.3 ps, skew 45.9 ps over 6 mode and corner sessions (parasitics osd_slice.spef, osd_top.spef)
   check_flat_timing: PASS at 1ghz: setup 31.8 ps, hold 10.3 ps, insertion 395.3 ps, skew 45.9 ps over 6 mode and corner sessions (parasitics osd_slice.spef, osd_top.spef)
   bump_sources: signoff/osd_top.bumps.toml matches the layout
   PASS  osd_slice  total utilization 53.5% of the core (5234 um2 cells, 1873 um2 macros) within 53 to 55% at final
   ci: 16 passed, 0 failed

4 Hand-off folder
=================

``make handoff RELEASE=2.0.1`` wrote the SDC files of both levels at both
grades (``write_mode_sdc: PASS 3 modes`` for each level and grade), the
flat timing reports of both grades and the manifest, which it generates,
with 43 files. Its head is given below. No hand-off was built on the
development build for comparison.

.. code-block:: text

   # Crescentmoon-OSD hand-off manifest, generated by make handoff at 2026-12-26 15:58 UTC. Do not edit.
   # Built from commit 9449d1b. Paths are relative to this folder.
   # Release 2.0.1.
   # Grades: 850mhz (1.176 ns), 1ghz (1.000 ns), from one layout of each level. Files of grade 'both' serve every grade.
   # Scan: 24 chains, 4 in osd_top and 5 in each of 4 copies of osd_slice.

5 Release bars
==============

``signoff run --release`` ran on the build of the clean run for all four
configurations, each with its own ``--out`` and its own empty ``HOME``:
the slice's two with 2 threads each once their runs in ``make signoff``
had ended (while the top's pair ran), and the top's two with 5 threads each
after the target. All four gave SIGNOFF PASS, with the record check, whose
figures matched runs/signoff.csv, and for the top the levels check on the
slice and the goals. The report of each run marks it as a release run.

============================  =======  ==========  =========  ===========
Configuration                 Checks   Threads     Time, s    Exit status
============================  =======  ==========  =========  ===========
``osd_slice``                 29       2           5,853      0
``osd_slice_1ghz``            29       2           5,877      0
``osd_top``                   30       5           4,340      0
``osd_top_1ghz``              30       5           4,569      0
============================  =======  ==========  =========  ===========

The last lines of the top's two runs follow.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4136 s
   PASS  mutants      2 of 2 items passed, 4333 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS osd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 4249 s
   PASS  mutants      2 of 2 items passed, 4562 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS osd_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6 Done
======

The clean ``make signoff`` of release commit 9449d1b gave SIGNOFF PASS
under ``osd_slice``, ``osd_top``, ``osd_slice_1ghz`` and ``osd_top_1ghz``
from one layout of each level, every project check passed at both grades,
the runs under the release bars passed under all four configurations, and
``signoff/pending`` and ``tb/pending`` are empty. Both speed grades of
release 2.0.1 are signed off.
