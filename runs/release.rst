.. ============================================================================
.. release.rst   Release record of Crescentmoon-OSD 1.0.1
.. ============================================================================

=================================
Release record, Crescentmoon-OSD
=================================

Release 1.0.1 is commit 28506b5. ``make signoff THREADS=7`` was run on a
fresh clone of that commit with an empty ``build/`` and an empty ``HOME``.
The lock check found its reference there and compared the limits. It
synthesized both levels, built the slice and then the top to GDS with their
views, ran the ECO stage of both levels, ran the sign-off command on the
slice and then on the top, ran the eleven project checks and built the
hand-off folder. The run took 89 minutes (5,330 s) and ended with exit
status 0. From its 24th minute the slice's release run, and later the
top's, ran beside it on the same layouts (section 5).

Release 1.0 was commit b00bcde. Its record is this file at commit 8ca1a75.
Release 1.0.1 changes one RTL assertion and the testbench (Crescentmoon-OSD
release 1.0.1, section 1.1).

1 Layouts
=========

The synthesized netlists and the final DEF, netlists, SPEF, abstracts and
Liberty views of both levels are byte for byte those of the clean run of
release 1.0, and so those of slice run 12 and top run 16, built from commit
93b1355 with the RTL of 38ed76d. The GDS of both levels, and the merged GDS
of the hand-off folder, differ from release 1.0's only in the date records
of the library and its cells: a comparison of every GDS record, those two
record types taken without their dates, found them equal (5,518,932
records at the slice, 9,949,682 at the top). The ECO stage found nothing
to repair at either level and passed both databases through unchanged. Its
report for the slice begins as follows.

.. code-block:: text

   slack before
     setup   slow     29.7 ps   fast    256.3 ps   TNS 0.0 ps, 0 endpoints failing
     hold    slow     25.9 ps   fast      5.6 ps   TNS 0.0 ps, 0 endpoints failing
     limits  slew 0, capacitance 0, fanout 0 pins over

   nothing to repair: every corner meets setup, hold is 3 ps or more, and no pin is over a limit

2 Sign-off of the clean run
===========================

Both levels gave SIGNOFF PASS, with 29 checks passed for the slice and 30
for the top, the lock, the top's levels check and the die-area goals
included. The record check found every figure in runs/signoff.csv and
within its tolerance of the recorded value. Of the 92 figures of the slice
report and 93 of the top's, all but the bench's simulation time equal those
of the clean run of release 1.0. The report lines are given below without their notes.

.. code-block:: text

   signoff 1.6d: osd_slice (block, asap7); logs in build/signoff/osd_slice
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  lvs          7 of 7 items passed, 110 s
   PASS  crossings    4 of 4 items passed, 136 s
   PASS  macros       7 of 7 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 184 s
   PASS  electrical   19 of 19 items passed, 185 s
   PASS  slack        54 of 54 items passed, 186 s
   PASS  corners      14 of 14 items passed, 186 s
   PASS  rtl          7 of 7 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 1244 s
   PASS  exceptions   3 of 3 items passed, 1377 s
   PASS  constrained  26 of 26 items passed, 1378 s
   PASS  clocks       15 of 15 items passed, 1378 s
   PASS  sdc          29 of 29 items passed, 1378 s
   PASS  routing      6 of 6 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  gatesim      24 of 24 items passed, 1777 s
   PASS  bench        15 of 15 items passed, 1783 s
   PASS  power        3 of 3 items passed, 1786 s
   PASS  ir           2 of 2 items passed, 1838 s
   PASS  mutants      2 of 2 items passed, 1919 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_decode_cycles=14263 synth_cells=30144 die_area_um2=13387 core_area_um2=13271 cell_area_um2=5238.9 wire_length_um=2.4973e+05 power_mw=56.373 period_ns=1.176 setup_slack_ns=0.045727 hold_slack_ns=0.007185 timed_endpoints=43545 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS osd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: osd_top (block, asap7); logs in build/signoff/osd_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  parasitics   3 of 3 items passed, 1080 s
   PASS  electrical   19 of 19 items passed, 1080 s
   PASS  slack        54 of 54 items passed, 1081 s
   PASS  corners      14 of 14 items passed, 1081 s
   PASS  crossings    5 of 5 items passed, 1089 s
   PASS  rtl          6 of 6 items passed, 1104 s
   PASS  bench        15 of 15 items passed, 1104 s
   PASS  macros       19 of 19 items passed, 1105 s
   PASS  constrained  26 of 26 items passed, 1225 s
   PASS  clocks       15 of 15 items passed, 1225 s
   PASS  exceptions   3 of 3 items passed, 1225 s
   PASS  sdc          29 of 29 items passed, 1226 s
   PASS  power        3 of 3 items passed, 1328 s
   PASS  coverage     3 of 3 items passed, 1388 s
   PASS  routing      6 of 6 items passed, 1416 s
   PASS  ir           2 of 2 items passed, 1570 s
   PASS  gatesim      24 of 24 items passed, 2085 s
   PASS  drc          3 of 3 items passed, 2754 s
   PASS  mutants      2 of 2 items passed, 3054 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_decode_cycles=14263 synth_cells=18868 die_area_um2=74704 core_area_um2=74425 cell_area_um2=3727.1 wire_length_um=2.6186e+05 power_mw=247.59 period_ns=1.176 setup_slack_ns=0.11578 hold_slack_ns=0.011536 timed_endpoints=30106 exceptions=11 excepted_endpoints=116 max_delays_ns=1.176
   SIGNOFF PASS osd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's mutant draw caught 30 of 30 mutants over all modules and 16 of
20 in control logic, and the top's 26 of 30 and 16 of 20, with the same
survivors as on release 1.0 (Crescentmoon-OSD verification, section 10).
Coverage of lines and branches was 100 % and 100 % at the slice and 99.4 %
and 99.4 % at the top. Both bench groups passed their 12 runs, the reset
run with the reset at a pass start included.

3 Project checks
================

Every project check passed. Their verdict lines are given below, in the
order of the run.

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
   osd_slice: 0 failed
   ci: 11 passed, 0 failed

4 Hand-off folder
=================

``make handoff`` wrote the SDC files of both levels (``write_mode_sdc: PASS
3 modes`` for each), the flat timing reports and the manifest below, which
it generates. Paths count from ``build/handoff``. Against the manifest of
release 1.0, every file has the same size and checksum except the merged
GDS, whose date records differ, and the six flat timing reports, which
carry the paths of their build folder and the tool's run times.

.. code-block:: text

   # Crescentmoon-OSD hand-off manifest, generated by make handoff at 2026-12-24 22:40 UTC. Do not edit.
   # Built from commit 28506b5. Paths are relative to this folder.
   # Scan: 24 chains, 4 in osd_top and 5 in each of 4 copies of osd_slice.
   #
   # file                        bytes     sha256                                                            level      view          commit   target
     gds/osd_top.gds             90143610  c907183e4648d5a7b6638976b712dd37dc9516c348b86b9cf5e455f4bb9bdcc5  osd_top    gds           28506b5  final-top
     lef/osd_slice.lef           60575     af4609e1824aab79b84772b1a0eb5c8117eb63a66ef82937668eb1edaa6494a7  osd_slice  abstract      28506b5  views-slice
     lef/osd_top.lef             37910     7065bdb22ec8dd1c6b0bb41d0f94b6ac637f9ca56870f83379c6457c9129bbd4  osd_top    abstract      28506b5  views-top
     lib/osd_slice_fast.lib      1065603   585d2c4bb023e62bc8e3de0b3d590cfc82bd833ecd7f0338a403f91da60a8cfb  osd_slice  liberty-fast  28506b5  views-slice
     lib/osd_slice_slow.lib      1044661   ea32b14db769324dd536396b890a396e0856dee14b39b3b39cb305d76a609d4f  osd_slice  liberty-slow  28506b5  views-slice
     lib/osd_slice_typical.lib   1031029   b611b5e3b419fba361c2bca4902d206e5c018ca210f71926ad43902a154bd23c  osd_slice  liberty-typ   28506b5  views-slice
     lib/osd_top_fast.lib        519633    fb290f4e583725a644d88d1a210d68b198ac60f38c9f81bf1b1a67e4f3e5a6ce  osd_top    liberty-fast  28506b5  views-top
     lib/osd_top_slow.lib        532020    123485efc6c1d6ff36a4412d15d048c4a6e1ea9865a44de2601363e4c5f61145  osd_top    liberty-slow  28506b5  views-top
     lib/osd_top_typical.lib     488630    8798b6172b33d30b5bbb0724e85167e6d1013804e9c100f6655d2672c19757aa  osd_top    liberty-typ   28506b5  views-top
     netlist/osd_slice.v         6427855   3b1a112acd4d26e8f93f5fb5d0905aafa27e2047eb9764ad8bdd9b8176c56b95  osd_slice  netlist       28506b5  final-slice
     netlist/osd_top.v           5583389   ffeb17560c9039560b6fe30f80c1a9619bcb7a41b47c71d12dc1a4a8b265706b  osd_top    netlist       28506b5  final-top
     scan/osd_slice_scan.json    346709    cd6b87427b8c6a9b17aa3209601c024c7294a17f27f5bcea6d62ff94b75664e3  osd_slice  scan          28506b5  final-slice
     scan/osd_top_scan.json      203525    522e0bc36e7183b2ba33e1d525822e13464acd96d7892b6d2c3359b20d1d9436  osd_top    scan          28506b5  final-top
     sdc/osd_slice_bist.sdc      166629    8085d520270f0ca169e85e131db0ddb1d51f1ee649faaf8250721d039ca07ccd  osd_slice  sdc-bist      28506b5  handoff
     sdc/osd_slice_budget.sdc    163327    0ce9bbff76aa42f5817a49139fb5a32115c75781fda2d4ddee23ca9f01a05f03  osd_slice  sdc-budget    28506b5  handoff
     sdc/osd_slice_func.sdc      166629    aea4a02b7fd06a033d8680b56485fd8d7f5fddcc1fe5908931822cb00c18fe6c  osd_slice  sdc-func      28506b5  handoff
     sdc/osd_slice_shift.sdc     167012    8d3ed790c064ddbac925d254da0e4ec16ed3c2c6973be8646cff14d36de15ca6  osd_slice  sdc-shift     28506b5  handoff
     sdc/osd_top_bist.sdc        80390     32550d52dee6eaebcc66dd1106c25f022c5f7db3fcf83d90fa5524406426557e  osd_top    sdc-bist      28506b5  handoff
     sdc/osd_top_func.sdc        80390     f3013c5c53c92fde1fbd2145917933bb3ddd64ead48c751e8837d6a6ff4b3993  osd_top    sdc-func      28506b5  handoff
     sdc/osd_top_shift.sdc       92445     de33d96a9f408671bbf8a52727f2d064ca93dcfc7a5edd050ccf96a2a14f3a4e  osd_top    sdc-shift     28506b5  handoff
     spef/osd_slice.spef         43273628  960ec1275a3a96ee6627d114b4309f567221c03cdd1c4a1f38a187fe90351675  osd_slice  spef          28506b5  final-slice
     spef/osd_top.spef           35298813  26956da8ab029c4361cad186367b394eb0ee85a30cd7db11686b178f2a11ae2c  osd_top    spef          28506b5  final-top
     timing/flat_bist_fast.rpt   19775     b15d9c2bc2c5f8937b756840d1f52ccd8825fe253bc92b8cd41bb3d5df5411b3  both       flat-timing   28506b5  handoff
     timing/flat_bist_slow.rpt   22063     eda3f322dad14f664f774b70e2fe600da7116c97871961e67d2fa846d2409ae9  both       flat-timing   28506b5  handoff
     timing/flat_func_fast.rpt   19775     5970c766daad3693e674f334b9dcc76924153557fcff661ce74db00164850f8a  both       flat-timing   28506b5  handoff
     timing/flat_func_slow.rpt   22063     84427e02a1d80e79e5c59f7784dd484da954ffdaecd0bfe193201eeb1ed188b4  both       flat-timing   28506b5  handoff
     timing/flat_shift_fast.rpt  18788     61fefed073cf0931da45b4e62a2f0b2f69eb048052b1d3b998652f6471565578  both       flat-timing   28506b5  handoff
     timing/flat_shift_slow.rpt  18792     ca40c80aa04b553959994112d3c3b36c968ba7d1bbcb9960bfe27f18389847d3  both       flat-timing   28506b5  handoff
     timing/flat_timing.txt      740       4c380c76705a95ffb375eefb63216adf459079e64fa6dfbe41421b4e5fd80097  both       flat-summary  28506b5  handoff

5 Release bars
==============

The release bars were then applied on the same clone and layouts, with
``signoff run signoff/<level>.toml --release`` and an output folder of its
own for each level (``osd_slice.release`` and ``osd_top.release``). Under
them nothing may be open and the extra benches do not count.

Both levels passed, the lock, levels and goals included, with the figures
of the clean run::

   SIGNOFF PASS osd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and the verdict PASS. The slice's run
took 33 minutes, beside the clean run, and the top's 51, started once the
slice's release run had passed; the top's levels check read that run's
report.

6 DRC draws
===========

The sign-off deck checks a draw of the die's windows, about a fifth of
them. The sign-off draw ran again in the clean run, and its marker list
at each level is line for line that of release 1.0, with no judged marker.
The further draws of seeds 2 and 3 were run on the
layouts of release 1.0 and were not run again, since the layouts of 1.0.1
are the same (section 1). Their markers are given in the next table, from
the record of release 1.0. A marker in the judged rules fails the check.
The stock markers lie in rules that the kit's own blocks break too, and are
counted but not judged.

=====  ============  ==========  ==============  =============  =======
Level  Draw          Windows     Judged markers  Stock markers  Verdict
=====  ============  ==========  ==============  =============  =======
slice  sign-off      36 of 140   0               15,707         PASS
slice  ``--seed 2``  36 of 140   0               17,514         PASS
slice  ``--seed 3``  36 of 140   0               17,041         PASS
top    sign-off      154 of 770  0               127,096        PASS
top    ``--seed 2``  154 of 770  0               128,078        PASS
top    ``--seed 3``  154 of 770  0               129,236        PASS
=====  ============  ==========  ==============  =============  =======

The draws may share windows, and the deck's reports do not give the places
of the windows, so the number of distinct windows checked over the three
draws was not counted. No draw found a judged marker.
