.. ============================================================================
.. signoff-clean.rst   make signoff from a clean checkout
.. ============================================================================

==============================
Sign-off from a clean checkout
==============================

``make signoff THREADS=8`` was run on a fresh clone of commit d85aa83 with
an empty ``build/``. It synthesized both levels, built the slice to GDS with
its views, built the top to GDS against them with its own views, ran the
sign-off command on the slice and then on the top, and ran the ten project
checks on both routed levels. The run took 68 minutes, beside a CI run on
another clone.

Both levels gave SIGNOFF PASS, with 27 checks passed for the slice and 29
for the top. The clone stood outside the project tree, so the lock check
had nothing to compare there. It passed in the top's run on the working
tree. Every project check passed, with the figures of the runs of record
(slice run 11, top run 15): flat setup +106.1 ps and hold +11.4 ps, 383.9 ps
of insertion and 45.9 ps of skew, and all 24 chains and all 36 faulty
macros found. The top's drop was 1.27 % on VDD and 1.41 % on VSS at the
bumps. The report lines of both levels are given below, without the notes
(the top's notes are in ``runs/signoff/osd_top.txt`` at commit 85f3d53;
that file now holds the report of release 2.0.1), and without the lock line,
which had nothing to compare.

.. code-block:: text

   signoff 1.6d: osd_slice (block, asap7); logs in build/signoff/osd_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  lvs          7 of 7 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   19 of 19 items passed, 182 s
   PASS  slack        54 of 54 items passed, 182 s
   PASS  corners      14 of 14 items passed, 182 s
   PASS  routing      6 of 6 items passed, 193 s
   PASS  macros       7 of 7 items passed, 206 s
   PASS  crossings    4 of 4 items passed, 213 s
   PASS  bench        15 of 15 items passed, 966 s
   PASS  rtl          7 of 7 items passed, 981 s
   PASS  exceptions   3 of 3 items passed, 991 s
   PASS  constrained  26 of 26 items passed, 991 s
   PASS  clocks       15 of 15 items passed, 992 s
   PASS  sdc          29 of 29 items passed, 992 s
   PASS  coverage     3 of 3 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1016 s
   PASS  gatesim      24 of 24 items passed, 1084 s
   PASS  power        3 of 3 items passed, 1101 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  mutants      2 of 2 items passed, 1388 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_decode_cycles=9151 synth_cells=26199 die_area_um2=12569 core_area_um2=12457 cell_area_um2=4671.2 wire_length_um=2.232e+05 power_mw=56.403 period_ns=1.176 setup_slack_ns=0.14177 hold_slack_ns=0.006025 timed_endpoints=40695 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS osd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. code-block:: text

   signoff 1.6d: osd_top (block, asap7); logs in build/signoff/osd_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  crossings    5 of 5 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 312 s
   PASS  electrical   19 of 19 items passed, 315 s
   PASS  slack        54 of 54 items passed, 318 s
   PASS  corners      14 of 14 items passed, 324 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  rtl          6 of 6 items passed, 826 s
   PASS  power        3 of 3 items passed, 1002 s
   PASS  coverage     3 of 3 items passed, 1098 s
   PASS  bench        15 of 15 items passed, 1101 s
   PASS  routing      6 of 6 items passed, 1131 s
   PASS  macros       19 of 19 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1254 s
   PASS  clocks       15 of 15 items passed, 1267 s
   PASS  constrained  26 of 26 items passed, 1267 s
   PASS  exceptions   3 of 3 items passed, 1267 s
   PASS  sdc          29 of 29 items passed, 1267 s
   PASS  gatesim      24 of 24 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 2214 s
   PASS  mutants      2 of 2 items passed, 2355 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_decode_cycles=9151 synth_cells=17200 die_area_um2=71853 core_area_um2=71579 cell_area_um2=3499.7 wire_length_um=2.5767e+05 power_mw=247.2 period_ns=1.176 setup_slack_ns=0.11352 hold_slack_ns=0.011328 timed_endpoints=28315 exceptions=11 excepted_endpoints=116 max_delays_ns=1.176
   SIGNOFF PASS osd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project checks printed::

   ci: 10 passed, 0 failed

The release bars were then run on the working tree at commit 2e3b30e with
the same layouts (``signoff run ... --release``). Both levels passed, the
lock check included::

   SIGNOFF PASS osd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS osd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

An earlier clean run, on commit 64b35cd, had passed the slice and every
finished check of the top but the static drop, which was then open, and
ended with the session before the top's mutants and the project checks had
run.
