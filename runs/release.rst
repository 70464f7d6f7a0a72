.. ============================================================================
.. release.rst   Release record of Crescentmoon-OSD 1.0
.. ============================================================================

=================================
Release record, Crescentmoon-OSD
=================================

Release 1.0 is commit b00bcde. ``make signoff THREADS=7`` was run on a fresh
clone of that commit with an empty ``build/`` and an empty ``HOME``. The
lock check found its reference there and compared the limits. It
synthesized both levels, built the slice and then the top to GDS with their
views, ran the ECO stage of both levels, ran the sign-off command on the
slice and then on the top, ran the eleven project checks and built the
hand-off folder. The run took 88 minutes and ended with exit status 0. From
its ninth minute the further DRC draws of section 6, and later the slice's
release run, ran beside it on the same layouts.

1 Layouts
=========

The final DEF of both levels is byte for byte the one of slice run 12 and
top run 16, built from commit 93b1355 with the RTL of 38ed76d. The commits
since then changed the testbench, the case files and documents only. A
clean ``make signoff`` of commit e22cd00 on the same machine, run the same
day, gave the same hand-off files, checksum for checksum, except the merged
GDS and the flat timing reports, which carry their build time and paths.
The ECO stage found nothing to repair at either level and passed both
databases through unchanged. Its report for the slice begins as follows.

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
included. The report lines are given below without their notes.

.. code-block:: text

   signoff 1.6d: osd_slice (block, asap7); logs in build/signoff/osd_slice
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 112 s
   PASS  macros       7 of 7 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    4 of 4 items passed, 1098 s
   PASS  electrical   19 of 19 items passed, 1183 s
   PASS  parasitics   3 of 3 items passed, 1184 s
   PASS  corners      14 of 14 items passed, 1185 s
   PASS  slack        54 of 54 items passed, 1185 s
   PASS  routing      6 of 6 items passed, 1266 s
   PASS  rtl          7 of 7 items passed, 1422 s
   PASS  coverage     3 of 3 items passed, 1492 s
   PASS  bench        15 of 15 items passed, 1500 s
   PASS  exceptions   3 of 3 items passed, 1592 s
   PASS  constrained  26 of 26 items passed, 1593 s
   PASS  clocks       15 of 15 items passed, 1593 s
   PASS  sdc          29 of 29 items passed, 1594 s
   PASS  power        3 of 3 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 1680 s
   PASS  ir           2 of 2 items passed, 1741 s
   PASS  gatesim      24 of 24 items passed, 1756 s
   PASS  mutants      2 of 2 items passed, 2046 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_decode_cycles=14263 synth_cells=30144 die_area_um2=13387 core_area_um2=13271 cell_area_um2=5238.9 wire_length_um=2.4973e+05 power_mw=56.373 period_ns=1.176 setup_slack_ns=0.045727 hold_slack_ns=0.007185 timed_endpoints=43545 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS osd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: osd_top (block, asap7); logs in build/signoff/osd_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  electrical   19 of 19 items passed, 262 s
   PASS  slack        54 of 54 items passed, 264 s
   PASS  crossings    5 of 5 items passed, 271 s
   PASS  corners      14 of 14 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 467 s
   PASS  routing      6 of 6 items passed, 653 s
   PASS  rtl          6 of 6 items passed, 885 s
   PASS  exceptions   3 of 3 items passed, 1161 s
   PASS  clocks       15 of 15 items passed, 1161 s
   PASS  constrained  26 of 26 items passed, 1161 s
   PASS  sdc          29 of 29 items passed, 1161 s
   PASS  bench        15 of 15 items passed, 1622 s
   PASS  power        3 of 3 items passed, 1678 s
   PASS  coverage     3 of 3 items passed, 1692 s
   PASS  macros       19 of 19 items passed, 1749 s
   PASS  ir           2 of 2 items passed, 1794 s
   PASS  gatesim      24 of 24 items passed, 1903 s
   PASS  drc          3 of 3 items passed, 2754 s
   PASS  mutants      2 of 2 items passed, 2928 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_decode_cycles=14263 synth_cells=18868 die_area_um2=74704 core_area_um2=74425 cell_area_um2=3727.1 wire_length_um=2.6186e+05 power_mw=247.59 period_ns=1.176 setup_slack_ns=0.11578 hold_slack_ns=0.011536 timed_endpoints=30106 exceptions=11 excepted_endpoints=116 max_delays_ns=1.176
   SIGNOFF PASS osd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's mutant draw caught 30 of 30 mutants over all modules and 16 of
20 in control logic, and the top's 26 of 30 and 16 of 20. The three
survivors of the new logic in the draws of slice run 12 and top run 16
(slice 10 and 97, top 94) are caught, by windows 9 and 10 of
``complement.hex`` and the monitor's idle-bank check (Crescentmoon-OSD
verification, section 10).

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
it generates. Paths count from ``build/handoff``.

.. code-block:: text

   # Crescentmoon-OSD hand-off manifest, generated by make handoff at 2026-12-24 16:55 UTC. Do not edit.
   # Built from commit b00bcde. Paths are relative to this folder.
   # Scan: 24 chains, 4 in osd_top and 5 in each of 4 copies of osd_slice.
   #
   # file                        bytes     sha256                                                            level      view          commit   target
     gds/osd_top.gds             90143610  c2ef5852f23359eb7cb88d4eeaa12260b9a96358866f6d2dd8d860cb476f76b1  osd_top    gds           b00bcde  final-top
     lef/osd_slice.lef           60575     af4609e1824aab79b84772b1a0eb5c8117eb63a66ef82937668eb1edaa6494a7  osd_slice  abstract      b00bcde  views-slice
     lef/osd_top.lef             37910     7065bdb22ec8dd1c6b0bb41d0f94b6ac637f9ca56870f83379c6457c9129bbd4  osd_top    abstract      b00bcde  views-top
     lib/osd_slice_fast.lib      1065603   585d2c4bb023e62bc8e3de0b3d590cfc82bd833ecd7f0338a403f91da60a8cfb  osd_slice  liberty-fast  b00bcde  views-slice
     lib/osd_slice_slow.lib      1044661   ea32b14db769324dd536396b890a396e0856dee14b39b3b39cb305d76a609d4f  osd_slice  liberty-slow  b00bcde  views-slice
     lib/osd_slice_typical.lib   1031029   b611b5e3b419fba361c2bca4902d206e5c018ca210f71926ad43902a154bd23c  osd_slice  liberty-typ   b00bcde  views-slice
     lib/osd_top_fast.lib        519633    fb290f4e583725a644d88d1a210d68b198ac60f38c9f81bf1b1a67e4f3e5a6ce  osd_top    liberty-fast  b00bcde  views-top
     lib/osd_top_slow.lib        532020    123485efc6c1d6ff36a4412d15d048c4a6e1ea9865a44de2601363e4c5f61145  osd_top    liberty-slow  b00bcde  views-top
     lib/osd_top_typical.lib     488630    8798b6172b33d30b5bbb0724e85167e6d1013804e9c100f6655d2672c19757aa  osd_top    liberty-typ   b00bcde  views-top
     netlist/osd_slice.v         6427855   3b1a112acd4d26e8f93f5fb5d0905aafa27e2047eb9764ad8bdd9b8176c56b95  osd_slice  netlist       b00bcde  final-slice
     netlist/osd_top.v           5583389   ffeb17560c9039560b6fe30f80c1a9619bcb7a41b47c71d12dc1a4a8b265706b  osd_top    netlist       b00bcde  final-top
     scan/osd_slice_scan.json    346709    cd6b87427b8c6a9b17aa3209601c024c7294a17f27f5bcea6d62ff94b75664e3  osd_slice  scan          b00bcde  final-slice
     scan/osd_top_scan.json      203525    522e0bc36e7183b2ba33e1d525822e13464acd96d7892b6d2c3359b20d1d9436  osd_top    scan          b00bcde  final-top
     sdc/osd_slice_bist.sdc      166629    8085d520270f0ca169e85e131db0ddb1d51f1ee649faaf8250721d039ca07ccd  osd_slice  sdc-bist      b00bcde  handoff
     sdc/osd_slice_budget.sdc    163327    0ce9bbff76aa42f5817a49139fb5a32115c75781fda2d4ddee23ca9f01a05f03  osd_slice  sdc-budget    b00bcde  handoff
     sdc/osd_slice_func.sdc      166629    aea4a02b7fd06a033d8680b56485fd8d7f5fddcc1fe5908931822cb00c18fe6c  osd_slice  sdc-func      b00bcde  handoff
     sdc/osd_slice_shift.sdc     167012    8d3ed790c064ddbac925d254da0e4ec16ed3c2c6973be8646cff14d36de15ca6  osd_slice  sdc-shift     b00bcde  handoff
     sdc/osd_top_bist.sdc        80390     32550d52dee6eaebcc66dd1106c25f022c5f7db3fcf83d90fa5524406426557e  osd_top    sdc-bist      b00bcde  handoff
     sdc/osd_top_func.sdc        80390     f3013c5c53c92fde1fbd2145917933bb3ddd64ead48c751e8837d6a6ff4b3993  osd_top    sdc-func      b00bcde  handoff
     sdc/osd_top_shift.sdc       92445     de33d96a9f408671bbf8a52727f2d064ca93dcfc7a5edd050ccf96a2a14f3a4e  osd_top    sdc-shift     b00bcde  handoff
     spef/osd_slice.spef         43273628  960ec1275a3a96ee6627d114b4309f567221c03cdd1c4a1f38a187fe90351675  osd_slice  spef          b00bcde  final-slice
     spef/osd_top.spef           35298813  26956da8ab029c4361cad186367b394eb0ee85a30cd7db11686b178f2a11ae2c  osd_top    spef          b00bcde  final-top
     timing/flat_bist_fast.rpt   19771     f4fd68fb7e0053f60dd33d14a7922a4591f7663409c47ce0469dc275adc82203  both       flat-timing   b00bcde  handoff
     timing/flat_bist_slow.rpt   22059     ee76b40d4f464127e0920e288087900225595b57b0a19df87d66044cc4839fd7  both       flat-timing   b00bcde  handoff
     timing/flat_func_fast.rpt   19771     f5c91b2d0519d82abc58ce0aa0efda2c01803adc64b34f5bf6ac7fe92104025e  both       flat-timing   b00bcde  handoff
     timing/flat_func_slow.rpt   22059     b79e9bb231268898bbbc3c35b9a802e3142f0b607c227b5d9d9ba757c09b9de2  both       flat-timing   b00bcde  handoff
     timing/flat_shift_fast.rpt  18784     043714cffd616bd7591f89fd24e02d379a1136504509e86007f392b57f1fbbd6  both       flat-timing   b00bcde  handoff
     timing/flat_shift_slow.rpt  18788     cc8c662446facd7c0ddeb80f4f7e2b39a51f43fb00ed3422530ba7d3b0e9f5d7  both       flat-timing   b00bcde  handoff
     timing/flat_timing.txt      740       4c380c76705a95ffb375eefb63216adf459079e64fa6dfbe41421b4e5fd80097  both       flat-summary  b00bcde  handoff

5 Release bars
==============

The release bars were then applied on the same clone and layouts, with
``signoff run signoff/<level>.toml --release`` and an output folder of its
own for each level (``osd_slice.release`` and ``osd_top.release``). Under
them nothing may be open and the extra benches do not count. Both levels
passed, the lock, levels and goals included, with the figures of the clean
run::

   SIGNOFF PASS osd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS osd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and the verdict PASS. The slice's run
took 56 minutes and the top's 55, beside the other runs of this record.

6 Further DRC draws
===================

The sign-off deck checks a draw of the die's windows, about a fifth of
them. Two further draws were run on the release layouts with
``signoff run signoff/<level>.toml --only drc --seed N``, each with its own
output folder. The markers of each draw are given in the next table. A
marker in the judged rules fails the check. The stock markers lie in rules
that the kit's own blocks break too, and are counted but not judged.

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
draws was not counted. No draw found a judged marker. At four threads each
further draw took about 8 minutes at the slice and 34 at the top.
