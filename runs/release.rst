.. ============================================================================
.. release.rst   Release record of Crescentmoon-OSD 1.1
.. ============================================================================

=================================
Release record, Crescentmoon-OSD
=================================

Release 1.1 is commit 8952edf: release 1.0.1 with ECO 1 (Crescentmoon-OSD
release 1.1, section 1.1). It was built and judged by ``make signoff
THREADS=12`` from a fresh clone of that commit, with an empty ``build/``
and an empty ``HOME``. The target built the slice, the top of release
1.0.1 and the ECO top to GDS with their views, ran the three sign-off
configurations, the eleven project checks of release 1.0.1 and the seven
top checks on the ECO top, and built the hand-off folder of release 1.1.
Every sign-off configuration gave SIGNOFF PASS and every check passed. The
target ended with exit status 0 after 6,243 s.

Release 1.0.1 was commit 28506b5, and its record is this file at commit
312031e. Runs of the commit before the release commit, which had the same
design, layouts and scripts and a bench with three fewer cases, are listed
in section 6.

1 Layouts
=========

The synthesized netlists and the final DEF, netlists, SPEF and views of the
slice and of the top of release 1.0.1 are byte for byte those of release
1.0.1's clean run (slice run 12 and top run 16). The ECO top's synthesized
netlist, final DEF, netlist, SPEF, scan description, timing views and
abstract are byte for byte those of ECO run 1 (ECO 1 run record). The GDS
files of both levels differ from those of the development build only in
the time stamps of the library and cell headers, record by record. The ECO
stage's report gives the same figures as ECO run 1.

.. code-block:: text

   ECO region: 145.25 to 163.25 um by 42.19 to 60.19 um, 1138 fill cells removed (94.9 um2), new cells 28.5 um2
   scan: chain 0 runs u_regs.decodes_q\[13\]$_SDFFE_PP0P_ -> 32 new flops -> u_regs.decodes_q\[4\]$_SDFFE_PP0P_
   register read path after   setup slow +57.4 ps, hold fast +25.7 ps
   MAX_CYCLES inputs  after   setup slow +77.4 ps, hold fast +53.8 ps
     cells added             206
     fill cells removed     1138
     nets rerouted           322
     router markers            0

The repair stage found nothing to repair on the ECO top and passed it
through.

2 Sign-off
==========

The slice gave SIGNOFF PASS with 29 checks passed, the top of release 1.0.1
with 30 and the ECO configuration with 31, each with the lock and the
record check, which found every figure within its tolerance of
runs/signoff.csv. The ECO configuration's frozen check and its goals on the
ECO's size passed. Its figures equal those of ECO run 1, and those of the
slice and of the top equal those of the clean run of release 1.0.1. The
figures and verdict lines follow, in the order of the run.

.. code-block:: text

   figures: bench_decode_cycles=14263 synth_cells=30144 die_area_um2=13387 core_area_um2=13271 cell_area_um2=5238.9 wire_length_um=2.4973e+05 power_mw=56.373 period_ns=1.176 setup_slack_ns=0.045727 hold_slack_ns=0.007185 timed_endpoints=43545 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS osd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_decode_cycles=14263 synth_cells=18868 die_area_um2=74704 core_area_um2=74425 cell_area_um2=3727.1 wire_length_um=2.6186e+05 power_mw=247.59 period_ns=1.176 setup_slack_ns=0.11578 hold_slack_ns=0.011536 timed_endpoints=30106 exceptions=11 excepted_endpoints=116 max_delays_ns=1.176
   SIGNOFF PASS osd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_decode_cycles=14263 synth_cells=18982 die_area_um2=74704 core_area_um2=74425 cell_area_um2=3756 wire_length_um=2.6494e+05 power_mw=247.65 period_ns=1.176 setup_slack_ns=0.062747 hold_slack_ns=0.011407 timed_endpoints=30298 exceptions=11 excepted_endpoints=116 max_delays_ns=1.176
   SIGNOFF PASS osd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO configuration's checks that took time finished in the order and
at the times below, in seconds from the start of its run.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  electrical   19 of 19 items passed, 110 s
   PASS  slack        54 of 54 items passed, 117 s
   PASS  frozen       7 of 7 items passed, 124 s
   PASS  corners      14 of 14 items passed, 128 s
   PASS  crossings    5 of 5 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  clocks       15 of 15 items passed, 385 s
   PASS  constrained  26 of 26 items passed, 388 s
   PASS  exceptions   3 of 3 items passed, 389 s
   PASS  sdc          29 of 29 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 594 s
   PASS  rtl          6 of 6 items passed, 843 s
   PASS  macros       19 of 19 items passed, 990 s
   PASS  routing      6 of 6 items passed, 1001 s
   PASS  coverage     3 of 3 items passed, 1094 s
   PASS  bench        15 of 15 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1815 s
   PASS  power        3 of 3 items passed, 1841 s
   PASS  ir           2 of 2 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 2403 s
   PASS  mutants      2 of 2 items passed, 2596 s

3 Project checks
================

Every project check passed, the eleven of release 1.0.1 first and then the
seven top checks on the ECO top (``make eco1-checks``). Their verdict lines
are given below, in the order of the run.

.. code-block:: text

   sim_scan_shift: PASS 5 of 5 chains of osd_slice deliver their pattern in the described order (6589 flops, 256 bits a chain)
   sim_scan_shift: PASS 24 of 24 chains of osd_top deliver their pattern in the described order (30850 flops, 256 bits a chain)
   sim_reset_x: PASS 0 unknown or early outputs over 432 cycles after reset
   sim_bist_netlist: PASS 36 of 36 faulty macros named alone on osd_top.v with the slice netlist
   check_clocks: PASS osd_slice: insertion 198.1 ps, skew 22.2 ps, hold buffers 3.4%, SLVT 1.6%, 6 mode and corner sessions
   check_clocks: PASS osd_top: insertion 379.4 ps, skew 24.6 ps, hold buffers 0.9%, SLVT 8.2%, 6 mode and corner sessions
   check_macro_paths: PASS osd_slice: 0 inputs behind extra multiplexers, 0 logic loads on read data, worst slack 93.4 ps over 1648 pins at SS in func
   check_macro_paths: PASS osd_top: 0 inputs behind extra multiplexers, 0 logic loads on read data, worst slack 83.3 ps over 289 pins at SS in func
   check_flat_timing: PASS setup 30.0 ps, hold 7.6 ps, insertion 394.1 ps, skew 39.3 ps over 6 mode and corner sessions (parasitics osd_slice.spef, osd_top.spef)
   bump_sources: signoff/osd_top.bumps.toml matches the layout
   PASS  osd_slice  total utilization 53.6% of the core (5239 um2 cells, 1873 um2 macros) within 53 to 55% at final
   ci: 11 passed, 0 failed

   sim_scan_shift: PASS 24 of 24 chains of osd_top deliver their pattern in the described order (30882 flops, 256 bits a chain)
   sim_reset_x: PASS 0 unknown or early outputs over 432 cycles after reset
   sim_bist_netlist: PASS 36 of 36 faulty macros named alone on osd_top.v with the slice netlist
   check_clocks: PASS osd_top: insertion 381.9 ps, skew 27.0 ps, hold buffers 0.9%, SLVT 8.3%, 6 mode and corner sessions
   check_macro_paths: PASS osd_top: 0 inputs behind extra multiplexers, 0 logic loads on read data, worst slack 83.3 ps over 289 pins at SS in func
   check_flat_timing: PASS setup 30.0 ps, hold 7.6 ps, insertion 394.1 ps, skew 39.3 ps over 6 mode and corner sessions (parasitics osd_slice.spef, osd_top.spef)
   bump_sources: signoff/osd_top.bumps.toml matches the layout
   ci: 7 passed, 0 failed
   python3 scripts/write_mode_sdc.py osd_slice --def /work/rel6/build/osd_slice/final/osd_slice.def --spef /work/rel6/build/osd_slice/final/osd_slice.spef --budget \
   python3 scripts/write_mode_sdc.py osd_top --def /work/rel6/build/osd_top_eco1/final/osd_top.def --spef /work/rel6/build/osd_top_eco1/final/osd_top.spef --block-lef /work/rel6/build/osd_slice/views/osd_slice.lef --block-lib slow=/work/rel6/build/osd_slice/views/osd_slice_slow.lib --block-lib fast=/work/rel6/build/osd_slice/views/osd_slice_fast.lib \

The reset simulation of the ECO top runs on the patched RTL. The scan shift
of the ECO top counts 32 more flops, those of chain 0. With the scan
description of release 1.0.1 in place of the ECO's own, the same
simulation of the ECO netlist fails (chain 0 delivers its pattern after
1,156 cycles, 148 of 256 bits wrong), as review finding B-2 foresaw.

4 Hand-off folder
=================

``make eco1-handoff`` wrote the SDC files of both levels (``write_mode_sdc:
PASS 3 modes`` for each), the flat timing reports and the manifest, which
it generates. Its head is given below. Against the manifest of release
1.0.1, the slice's files and the top's abstract LEF have the same size and
checksum, and the top's GDS, Liberty views, netlist, scan description, SDC
files, SPEF and the flat timing files differ, being the ECO top's.

.. code-block:: text

   # Crescentmoon-OSD hand-off manifest, generated by make handoff at 2026-12-25 12:04 UTC. Do not edit.
   # Built from commit 8952edf. Paths are relative to this folder.
   # Release 1.1.
   # The top carries ECO 1, MAX_CYCLES, with these patches against the released RTL and bench:
   #   eco/rtl.patch  sha256 9736327aa279ba16329eaf65496870203d8d28e0f98556edaa12560c8d415e1f
   #   eco/tb.patch  sha256 ec06b92ab138a1374ccc7aa8e6185dc52fb1608e785b75ad83acbcdbb6f3e20f
   # Scan: 24 chains, 4 in osd_top and 5 in each of 4 copies of osd_slice.
   #
   # file                        bytes     sha256                                                            level      view          commit   target
     gds/osd_top.gds             90777958  d677d937cf238946e2c00392f38b41c37b69376d0963132db3458aa7cde1ae52  osd_top    gds           8952edf  eco1
     lef/osd_top.lef             37910     7065bdb22ec8dd1c6b0bb41d0f94b6ac637f9ca56870f83379c6457c9129bbd4  osd_top    abstract      8952edf  eco1
     netlist/osd_top.v           5607811   8621df7d7ac0d87d331f6e7e7ec2521a88e4a62b0a4e9944f5d0000093a123c0  osd_top    netlist       8952edf  eco1
     scan/osd_top_scan.json      205051    026e5ad70b730a0aa3caa2ce69cd60cc1977c826aa73b3aacea020c1b7c8b645  osd_top    scan          8952edf  eco1

The folder holds 29 files.

5 Release bars
==============

``signoff run --release`` ran on the build of the clean run for all three
configurations, each with its own ``--out``: the slice with 3 threads once
its sign-off run in ``make signoff`` had ended, the top of release 1.0.1
with 3 threads once its own had ended, and the ECO configuration with 8
threads after the target. All three gave SIGNOFF PASS: the slice with 29
checks, the top of release 1.0.1 with 30 and the ECO configuration with 31,
its frozen check, the goals on the ECO's size, the levels check on the
slice and the record check included. The ECO configuration's run took 59
minutes, and its figures equal those of ECO run 1 recorded in
runs/signoff.csv. Its last lines follow.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  slack        54 of 54 items passed, 161 s
   PASS  bench        15 of 15 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 3283 s
   PASS  mutants      2 of 2 items passed, 3548 s
   figures: bench_decode_cycles=14263 synth_cells=18982 die_area_um2=74704 core_area_um2=74425 cell_area_um2=3756 wire_length_um=2.6494e+05 power_mw=247.65 period_ns=1.176 setup_slack_ns=0.062747 hold_slack_ns=0.011407 timed_endpoints=30298 exceptions=11 excepted_endpoints=116 max_delays_ns=1.176
   SIGNOFF PASS osd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS osd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS osd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6 Earlier runs
==============

Commit 1cf7792 had the design, layouts and scripts of the release commit,
and a bench without the three cases that commit 8952edf added
(Crescentmoon-OSD verification, section 12). It was built and judged by
three clean runs of ``make signoff``, each from a fresh clone with an empty
``build/`` and ``HOME``.

* Run A (12 threads) gave SIGNOFF PASS for the slice and the top of release
  1.0.1, passed every project check and built the hand-off, and its run of
  the ECO configuration stopped with tracebacks when the machine's disk
  filled with builds of earlier sessions (exit status 2 after 4,547 s).
  ``signoff run --release`` on its build then gave SIGNOFF PASS for all
  three configurations.
* Run B (8 threads) gave SIGNOFF PASS for the slice and was stopped by hand
  during the top's run, to leave the machine to the runs under the release
  bars.
* Run C (12 threads, with the disk free) gave SIGNOFF PASS for all three
  configurations, passed every project check and built the hand-off, with
  exit status 0 after 5,418 s. Its layouts, figures and check lines are
  those of the release commit's run above. Its manifest lists the same
  files with the same checksums, except the top's GDS (time stamps), the
  flat timing reports (build paths and run times) and the checksum of
  ``eco/tb.patch``.
